module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 160;      // past the 64-cycle sweep and the pipeline
  localparam int WAIT_LIMIT = 200;       // cycles a transfer may wait for ready
  localparam int SHOWN = 10;             // unknown outputs printed before going quiet

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  logic [7:0] intake_valid = '0;
  logic [23:0] intake_warp = '0;
  logic [23:0] intake_src_valid = '0;
  logic [191:0] intake_src = '0;
  logic [7:0] intake_dst_valid = '0;
  logic [63:0] intake_dst = '0;
  logic [15:0] intake_dst_size = '0;
  logic [7:0] intake_long = '0;
  logic [7:0] intake_ready;

  logic [7:0] alloc_valid = '0;
  logic [23:0] alloc_warp = '0;
  logic [7:0] alloc_ready;
  logic [7:0] alloc_token_valid;
  logic [55:0] alloc_token;
  logic [7:0] issue_done_valid;
  logic [23:0] issue_done_warp;

  logic [3:0] ret_valid = '0;
  logic [11:0] ret_slice = '0;
  logic [27:0] ret_token = '0;

  logic [63:0] warp_ready;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [5:0] scan_out;

  gyrfalcon_sb dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .intake_valid      (intake_valid),
    .intake_warp       (intake_warp),
    .intake_src_valid  (intake_src_valid),
    .intake_src        (intake_src),
    .intake_dst_valid  (intake_dst_valid),
    .intake_dst        (intake_dst),
    .intake_dst_size   (intake_dst_size),
    .intake_long       (intake_long),
    .intake_ready      (intake_ready),
    .alloc_valid       (alloc_valid),
    .alloc_warp        (alloc_warp),
    .alloc_ready       (alloc_ready),
    .alloc_token_valid (alloc_token_valid),
    .alloc_token       (alloc_token),
    .issue_done_valid  (issue_done_valid),
    .issue_done_warp   (issue_done_warp),
    .ret_valid         (ret_valid),
    .ret_slice         (ret_slice),
    .ret_token         (ret_token),
    .warp_ready        (warp_ready),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'd2),
    .ahb_hburst        (3'd0),
    .ahb_hprot         (4'd0),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (6'd0),
    .scan_out          (scan_out)
  );

  // CLOCKS
  always #0.556 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  // CHECKS
  // Outputs are sampled on the falling edge, half a cycle after the
  // registers that drive them.
  logic core_live = 1'b0;
  logic ahb_live = 1'b0;
  int core_cycles = 0;
  int ahb_cycles = 0;
  int unknown = 0;
  int stalls = 0;
  int transfers = 0;

  task automatic report_unknown(string name, string value);
    unknown++;
    if (unknown <= SHOWN) begin
      $display("%t unknown %s = %s", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_live) begin
      core_cycles++;
      if ($isunknown(intake_ready)) report_unknown("intake_ready", $sformatf("%b", intake_ready));
      if ($isunknown(alloc_ready)) report_unknown("alloc_ready", $sformatf("%b", alloc_ready));
      if ($isunknown(alloc_token_valid)) report_unknown("alloc_token_valid", $sformatf("%b", alloc_token_valid));
      if ($isunknown(issue_done_valid)) report_unknown("issue_done_valid", $sformatf("%b", issue_done_valid));
      if ($isunknown(warp_ready)) report_unknown("warp_ready", $sformatf("%b", warp_ready));
    end
  end

  always @(negedge hclk) begin
    if (ahb_live) begin
      ahb_cycles++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // CORE TRANSFERS
  localparam int INTAKE = 0;
  localparam int ALLOC = 1;
  localparam int TOKEN = 2;

  function automatic logic handshake(input int slice, input int kind);
    case (kind)
      INTAKE: return intake_ready[slice];
      ALLOC: return alloc_ready[slice];
      default: return alloc_token_valid[slice];
    endcase
  endfunction

  task automatic wait_for(input int slice, input int kind);
    int cycles = 0;
    while (handshake(slice, kind) !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles == WAIT_LIMIT) begin
      stalls++;
      $display("%t slice %0d: %s stayed low for %0d cycles", $realtime, slice,
               kind == INTAKE ? "intake_ready" : kind == ALLOC ? "alloc_ready" : "alloc_token_valid", WAIT_LIMIT);
    end
  endtask

  task automatic intake(input int slice, input int warp, input logic [7:0] source, input logic long_op);
    @(negedge core_clk);
    intake_warp[3*slice +: 3] = 3'(warp);
    intake_src_valid[3*slice +: 3] = {2'b00, source != 8'd0};
    intake_src[24*slice +: 24] = {16'd0, source};
    intake_dst_valid[slice] = 1'b1;
    intake_dst[8*slice +: 8] = 8'h10 + 8'(4 * warp);
    intake_dst_size[2*slice +: 2] = 2'd0;
    intake_long[slice] = long_op;
    intake_valid[slice] = 1'b1;
    wait_for(slice, INTAKE);
    @(negedge core_clk);
    intake_valid[slice] = 1'b0;
    transfers++;
  endtask

  task automatic issue(input int slice, input int warp);
    int cycles = 0;
    while (warp_ready[8*slice + warp] !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles == WAIT_LIMIT) begin
      stalls++;
      $display("%t slice %0d: warp %0d never ready", $realtime, slice, warp);
    end
    alloc_warp[3*slice +: 3] = 3'(warp);
    alloc_valid[slice] = 1'b1;
    wait_for(slice, ALLOC);
    @(negedge core_clk);
    alloc_valid[slice] = 1'b0;
    transfers++;
  endtask

  task automatic take_token(input int slice, output logic [6:0] token);
    wait_for(slice, TOKEN);
    token = alloc_token[7*slice +: 7];
  endtask

  // Each slice returns on a port of its own, so that concurrent calls never share one.
  task automatic return_token(input int slice, input logic [6:0] token);
    int port = slice % 4;
    @(negedge core_clk);
    ret_valid[port] = 1'b1;
    ret_slice[3*port +: 3] = 3'(slice);
    ret_token[7*port +: 7] = token;
    @(negedge core_clk);
    ret_valid[port] = 1'b0;
    transfers++;
  endtask

  task automatic slice_traffic(input int slice);
    logic [6:0] token;
    intake(slice, 1, 8'd0, 1'b1);
    issue(slice, 1);
    take_token(slice, token);
    intake(slice, 1, 8'h10 + 8'd4, 1'b0);
    repeat (8) @(negedge core_clk);
    return_token(slice, token);
    issue(slice, 1);
  endtask

  // AHB TRANSFERS
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge hclk);
      cycles++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge hclk);
      cycles++;
    end
    if (cycles == WAIT_LIMIT) begin
      stalls++;
      $display("%t AHB transfer to 0x%03h never ended", $realtime, address);
    end
    transfers++;
  endtask

  // SEQUENCE
  // Resets overlap, and hresetn is released in step with hclk.
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_live = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_live = 1'b1;

    repeat (IDLE_CYCLES) @(negedge core_clk);
    fork
      slice_traffic(0);
      slice_traffic(5);
      begin
        ahb(1'b0, 12'h000, '0);
        ahb(1'b0, 12'h00C, '0);
        ahb(1'b0, 12'h008, '0);
        ahb(1'b1, 12'h004, 32'h5);
        ahb(1'b0, 12'h100, '0);
        ahb(1'b0, 12'h004, '0);
      end
    join
    repeat (IDLE_CYCLES) @(negedge core_clk);

    if (unknown == 0 && stalls == 0 && core_cycles > 0 && ahb_cycles > 0) begin
      $display("PASS four-state: %0d core_clk and %0d hclk cycles, %0d transfers, no unknown control output",
               core_cycles, ahb_cycles, transfers);
    end else begin
      $display("FAIL four-state: %0d unknown control outputs and %0d stalled transfers in %0d core_clk and %0d hclk cycles",
               unknown, stalls, core_cycles, ahb_cycles);
    end
    $finish;
  end

endmodule
