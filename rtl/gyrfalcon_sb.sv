// Long-latency register dependency tracker of one streaming multiprocessor.
module gyrfalcon_sb (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // INTAKE
  input  logic [7:0]   intake_valid,
  input  logic [23:0]  intake_warp,
  input  logic [23:0]  intake_src_valid,
  input  logic [191:0] intake_src,
  input  logic [7:0]   intake_dst_valid,
  input  logic [63:0]  intake_dst,
  input  logic [15:0]  intake_dst_size,
  input  logic [7:0]   intake_long,
  output logic [7:0]   intake_ready,

  // ALLOCATION
  input  logic [7:0]   alloc_valid,
  input  logic [23:0]  alloc_warp,
  output logic [7:0]   alloc_ready,
  output logic [7:0]   alloc_token_valid,
  output logic [55:0]  alloc_token,
  output logic [7:0]   issue_done_valid,
  output logic [23:0]  issue_done_warp,

  // RETURNS
  input  logic [3:0]   ret_valid,
  input  logic [11:0]  ret_slice,
  input  logic [27:0]  ret_token,

  // READY VECTOR
  output logic [63:0]  warp_ready,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int TOKENS = 80;   // sb_slice default

  logic                  core_rst_sync_n;
  logic [31:0]           ret_hit;
  logic [7:0][3:0]       slice_ret_valid_q;
  logic [27:0]           ret_token_q;
  logic [7:0]            intake_stall;
  logic [7:0]            alloc_stall;
  logic [7:0]            slice_ret_error;
  logic [7:0]            slice_rule_error;
  logic [7:0][6:0]       slice_clear_depth;
  logic [7:0][3:0]       slice_scan_in;
  logic [7:0][3:0]       slice_scan_out;
  logic                  count_enable;
  logic                  count_clear;
  logic                  snap_req;
  logic                  snap_ack;
  logic                  core_reset_active;
  logic                  ret_error_seen;
  logic                  rule_error_seen;
  logic [7:0][3:0][31:0] held_count;
  logic [7:0][6:0]       held_high;

  // CORE RESET
  sb_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // RETURN BROADCAST
  // Returns are decoded ahead of the spine-centre register, so the long wires
  // to the slices start at a flop with no logic after it.
  for (genvar s = 0; s < 8; s++) begin : gen_ret_decode
    for (genvar i = 0; i < 4; i++) begin : gen_ret
      assign ret_hit[4*s+i] = ret_valid[i] & (ret_slice[3*i +: 3] == 3'(s));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      slice_ret_valid_q <= '0;
    end else begin
      slice_ret_valid_q <= ret_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    ret_token_q <= ret_token;
  end

  // SLICES
  for (genvar s = 0; s < 8; s++) begin : gen_slice
    logic        slice_intake_valid;
    logic [2:0]  slice_intake_warp;
    logic [2:0]  slice_intake_src_valid;
    logic [23:0] slice_intake_src;
    logic        slice_intake_dst_valid;
    logic [7:0]  slice_intake_dst;
    logic [1:0]  slice_intake_dst_size;
    logic        slice_intake_long;
    logic        slice_intake_ready;
    logic        slice_alloc_valid;
    logic [2:0]  slice_alloc_warp;
    logic        slice_alloc_ready;
    logic        slice_alloc_token_valid;
    logic [6:0]  slice_alloc_token;
    logic        slice_issue_done_valid;
    logic [2:0]  slice_issue_done_warp;
    logic [7:0]  slice_warp_ready;

    sb_steer u_steer (
      .clk                     (core_clk),
      .rst_n                   (core_rst_sync_n),
      .intake_valid            (intake_valid[s]),
      .intake_warp             (intake_warp[3*s +: 3]),
      .intake_src_valid        (intake_src_valid[3*s +: 3]),
      .intake_src              (intake_src[24*s +: 24]),
      .intake_dst_valid        (intake_dst_valid[s]),
      .intake_dst              (intake_dst[8*s +: 8]),
      .intake_dst_size         (intake_dst_size[2*s +: 2]),
      .intake_long             (intake_long[s]),
      .intake_ready            (intake_ready[s]),
      .alloc_valid             (alloc_valid[s]),
      .alloc_warp              (alloc_warp[3*s +: 3]),
      .alloc_ready             (alloc_ready[s]),
      .alloc_token_valid       (alloc_token_valid[s]),
      .alloc_token             (alloc_token[7*s +: 7]),
      .issue_done_valid        (issue_done_valid[s]),
      .issue_done_warp         (issue_done_warp[3*s +: 3]),
      .warp_ready              (warp_ready[8*s +: 8]),
      .slice_intake_valid      (slice_intake_valid),
      .slice_intake_warp       (slice_intake_warp),
      .slice_intake_src_valid  (slice_intake_src_valid),
      .slice_intake_src        (slice_intake_src),
      .slice_intake_dst_valid  (slice_intake_dst_valid),
      .slice_intake_dst        (slice_intake_dst),
      .slice_intake_dst_size   (slice_intake_dst_size),
      .slice_intake_long       (slice_intake_long),
      .slice_intake_ready      (slice_intake_ready),
      .slice_alloc_valid       (slice_alloc_valid),
      .slice_alloc_warp        (slice_alloc_warp),
      .slice_alloc_ready       (slice_alloc_ready),
      .slice_alloc_token_valid (slice_alloc_token_valid),
      .slice_alloc_token       (slice_alloc_token),
      .slice_issue_done_valid  (slice_issue_done_valid),
      .slice_issue_done_warp   (slice_issue_done_warp),
      .slice_warp_ready        (slice_warp_ready),
      .intake_stall            (intake_stall[s]),
      .alloc_stall             (alloc_stall[s])
    );

    sb_slice u_slice (
      .core_clk          (core_clk),
      .rst_n             (core_rst_sync_n),
      .intake_valid      (slice_intake_valid),
      .intake_warp       (slice_intake_warp),
      .intake_src_valid  (slice_intake_src_valid),
      .intake_src        (slice_intake_src),
      .intake_dst_valid  (slice_intake_dst_valid),
      .intake_dst        (slice_intake_dst),
      .intake_dst_size   (slice_intake_dst_size),
      .intake_long       (slice_intake_long),
      .intake_ready      (slice_intake_ready),
      .alloc_valid       (slice_alloc_valid),
      .alloc_warp        (slice_alloc_warp),
      .alloc_ready       (slice_alloc_ready),
      .alloc_token_valid (slice_alloc_token_valid),
      .alloc_token       (slice_alloc_token),
      .issue_done_valid  (slice_issue_done_valid),
      .issue_done_warp   (slice_issue_done_warp),
      .ret_valid         (slice_ret_valid_q[s]),
      .ret_token         (ret_token_q),
      .warp_ready        (slice_warp_ready),
      .ret_error         (slice_ret_error[s]),
      .rule_error        (slice_rule_error[s]),
      .clear_depth       (slice_clear_depth[s]),
      .scan_en           (scan_en),
      .scan_in           (slice_scan_in[s]),
      .scan_out          (slice_scan_out[s])
    );
  end

  // SLICE SCAN CHAINS
  // Chains run along the north row and back along the south row.
  assign slice_scan_in[0] = scan_in[3:0];
  assign slice_scan_in[1] = slice_scan_out[0];
  assign slice_scan_in[2] = slice_scan_out[1];
  assign slice_scan_in[3] = slice_scan_out[2];
  assign slice_scan_in[7] = slice_scan_out[3];
  assign slice_scan_in[6] = slice_scan_out[7];
  assign slice_scan_in[5] = slice_scan_out[6];
  assign slice_scan_in[4] = slice_scan_out[5];
  assign scan_out[3:0] = slice_scan_out[4];

  // The top's own chains are stitched after synthesis.
  assign scan_out[5:4] = 2'b00;

  // COUNTERS
  sb_counters u_counters (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .hclk_count_enable (count_enable),
    .hclk_count_clear  (count_clear),
    .hclk_snap_req     (snap_req),
    .intake_stall      (intake_stall),
    .alloc_stall       (alloc_stall),
    .ret_error         (slice_ret_error),
    .rule_error        (slice_rule_error),
    .clear_depth       (slice_clear_depth),
    .snap_ack          (snap_ack),
    .core_reset_active (core_reset_active),
    .ret_error_seen    (ret_error_seen),
    .rule_error_seen   (rule_error_seen),
    .held_count        (held_count),
    .held_high         (held_high)
  );

  // AHB-LITE REGISTERS
  sb_ahb_regs #(
    .TOKENS (TOKENS)
  ) u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr[11:2]),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .count_enable         (count_enable),
    .count_clear          (count_clear),
    .snap_req             (snap_req),
    .core_snap_ack        (snap_ack),
    .core_reset_active    (core_reset_active),
    .core_ret_error_seen  (ret_error_seen),
    .core_rule_error_seen (rule_error_seen),
    .held_count           (held_count),
    .held_high            (held_high)
  );

endmodule
