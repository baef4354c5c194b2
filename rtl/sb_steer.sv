// Spine registers between one slice and its scheduler pins.
module sb_steer (
  input  logic        clk,
  input  logic        rst_n,

  // SCHEDULER PINS
  input  logic        intake_valid,
  input  logic [2:0]  intake_warp,
  input  logic [2:0]  intake_src_valid,
  input  logic [23:0] intake_src,
  input  logic        intake_dst_valid,
  input  logic [7:0]  intake_dst,
  input  logic [1:0]  intake_dst_size,
  input  logic        intake_long,
  output logic        intake_ready,
  input  logic        alloc_valid,
  input  logic [2:0]  alloc_warp,
  output logic        alloc_ready,
  output logic        alloc_token_valid,
  output logic [6:0]  alloc_token,
  output logic        issue_done_valid,
  output logic [2:0]  issue_done_warp,
  output logic [7:0]  warp_ready,

  // SLICE PORTS
  output logic        slice_intake_valid,
  output logic [2:0]  slice_intake_warp,
  output logic [2:0]  slice_intake_src_valid,
  output logic [23:0] slice_intake_src,
  output logic        slice_intake_dst_valid,
  output logic [7:0]  slice_intake_dst,
  output logic [1:0]  slice_intake_dst_size,
  output logic        slice_intake_long,
  input  logic        slice_intake_ready,
  output logic        slice_alloc_valid,
  output logic [2:0]  slice_alloc_warp,
  input  logic        slice_alloc_ready,
  input  logic        slice_alloc_token_valid,
  input  logic [6:0]  slice_alloc_token,
  input  logic        slice_issue_done_valid,
  input  logic [2:0]  slice_issue_done_warp,
  input  logic [7:0]  slice_warp_ready,

  // STALL EVENTS
  output logic        intake_stall,
  output logic        alloc_stall
);

  logic [7:0] issue_now;
  logic [7:0] issue_done;
  logic [7:0][2:0] issue_open;   // issued, not yet done at the slice
  logic [7:0]      issue_held;

  // ACCEPTED TRANSFERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_intake_valid <= 1'b0;
      slice_alloc_valid <= 1'b0;
      intake_stall <= 1'b0;
      alloc_stall <= 1'b0;
    end else begin
      slice_intake_valid <= intake_valid & intake_ready;
      slice_alloc_valid <= alloc_valid & alloc_ready;
      intake_stall <= intake_valid & ~intake_ready;
      alloc_stall <= alloc_valid & ~alloc_ready;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    slice_intake_warp <= intake_warp;
    slice_intake_src_valid <= intake_src_valid;
    slice_intake_src <= intake_src;
    slice_intake_dst_valid <= intake_dst_valid;
    slice_intake_dst <= intake_dst;
    slice_intake_dst_size <= intake_dst_size;
    slice_intake_long <= intake_long;
    slice_alloc_warp <= alloc_warp;
    alloc_token <= slice_alloc_token;
    issue_done_warp <= slice_issue_done_warp;
  end

  // READY HOLD AFTER AN ISSUE
  // The bit stays 0 from the cycle after an issue until the slice reports that issue done, because
  // until then the slice still shows the old head. The report can come late when the slice's
  // allocation stage holds, so no fixed count is used. Issues are counted per warp, since a
  // scheduler that breaks rule 2 can issue again before the first report.
  assign issue_now = {8{alloc_valid & alloc_ready}} & (8'd1 << alloc_warp);
  assign issue_done = {8{slice_issue_done_valid}} & (8'd1 << slice_issue_done_warp);

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      if (!rst_n) begin
        issue_open[w] <= 3'd0;
      end else begin
        issue_open[w] <= issue_open[w] + 3'(issue_now[w]) - 3'(issue_done[w]);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      issue_held[w] = issue_now[w] | (issue_open[w] != 3'(issue_done[w]));
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_ready <= 1'b0;
      alloc_ready <= 1'b0;
      alloc_token_valid <= 1'b0;
      issue_done_valid <= 1'b0;
      warp_ready <= 8'd0;
    end else begin
      intake_ready <= slice_intake_ready;
      alloc_ready <= slice_alloc_ready;
      alloc_token_valid <= slice_alloc_token_valid;
      issue_done_valid <= slice_issue_done_valid;
      warp_ready <= slice_warp_ready & ~issue_held;
    end
  end

endmodule
