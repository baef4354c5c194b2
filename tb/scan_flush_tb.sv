module scan_flush_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1024
);
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string trace_file;
  int trace;

  scan_flush_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT
  // Each 10 ns cycle samples the outputs and sets the inputs at 2 ns, and
  // clocks at 5 ns, so the sample is the state after that many shifts.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "usage: +pattern=FILE +trace=FILE");
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2;
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      #3;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
