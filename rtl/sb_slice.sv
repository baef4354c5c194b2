// One tracker slice: token table, wake matrix, allocator and clear engine for eight warps.
module sb_slice #(
  parameter int TOKENS = 80
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // INTAKE
  input  logic        intake_valid,
  input  logic [2:0]  intake_warp,
  input  logic [2:0]  intake_src_valid,
  input  logic [23:0] intake_src,
  input  logic        intake_dst_valid,
  input  logic [7:0]  intake_dst,
  input  logic [1:0]  intake_dst_size,
  input  logic        intake_long,
  output logic        intake_ready,

  // ISSUE AND TOKEN
  input  logic        alloc_valid,
  input  logic [2:0]  alloc_warp,
  output logic        alloc_ready,
  output logic        alloc_token_valid,
  output logic [6:0]  alloc_token,
  output logic        issue_done_valid,
  output logic [2:0]  issue_done_warp,

  // RETURNS
  input  logic [3:0]  ret_valid,
  input  logic [27:0] ret_token,

  // STATUS
  output logic [7:0]  warp_ready,
  output logic        ret_error,
  output logic        rule_error,
  output logic [6:0]  clear_depth,

  // SCAN
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // RESET
  // Registered once at the port, so only this flop sees the incoming reset.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched after placement.
  assign scan_out = 4'b0000;

  // ZERO SWEEP
  logic       sweep_busy;
  logic       sweep_busy_next;
  logic [5:0] sweep_word;

  sb_sweep u_sweep (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .busy      (sweep_busy),
    .busy_next (sweep_busy_next),
    .word      (sweep_word)
  );

  // INTAKE
  logic            issue_go;
  logic [2:0]      issue_warp;
  logic            issue_error;
  logic            inject_valid;
  logic [6:0]      inject_token;
  logic [TOKENS-1:0] inject_onehot;
  logic [3:0]      read_enable;
  logic [3:0][5:0] read_word;
  logic            read_valid;
  logic            read_first;
  logic            read_last;
  logic [6:0]      read_slots;
  logic [2:0]      read_warp;
  logic [2:0][1:0] read_src_bank;
  logic [3:0][2:0] read_lane;
  logic            read_long;
  logic [5:0]      read_block;
  logic [3:0]      read_mask;
  logic            read_follows;
  logic            read_follow_valid;
  logic [6:0]      read_follow_token;
  logic            rule_drop;

  sb_intake u_intake (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .sweep_busy_next   (sweep_busy_next),
    .intake_valid      (intake_valid),
    .intake_warp       (intake_warp),
    .intake_src_valid  (intake_src_valid),
    .intake_src        (intake_src),
    .intake_dst_valid  (intake_dst_valid),
    .intake_dst        (intake_dst),
    .intake_dst_size   (intake_dst_size),
    .intake_long       (intake_long),
    .intake_ready      (intake_ready),
    .issue_go          (issue_go),
    .issue_warp        (issue_warp),
    .inject_valid      (inject_valid),
    .inject_token      (inject_token),
    .read_enable       (read_enable),
    .read_word         (read_word),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_slots        (read_slots),
    .read_warp         (read_warp),
    .read_src_bank     (read_src_bank),
    .read_lane         (read_lane),
    .read_long         (read_long),
    .read_block        (read_block),
    .read_mask         (read_mask),
    .read_follows      (read_follows),
    .read_follow_valid (read_follow_valid),
    .read_follow_token (read_follow_token),
    .rule_drop         (rule_drop)
  );

  // TOKEN TABLE
  logic            write_valid;
  logic [6:0]      write_token;
  logic [2:0]      write_warp;
  logic [5:0]      write_block;
  logic [3:0]      write_mask;
  logic            request_valid;
  logic [2:0]      request_warp;
  logic [5:0]      request_block;
  logic [3:0]      request_mask;
  logic [3:0]      grant;
  logic [3:0][3:0][7:0] bank_lane;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sb_table_bank u_bank (
      .clk          (core_clk),
      .test_enable  (scan_en),
      .read_enable  (read_enable[b]),
      .read_word    (read_word[b]),
      .lane_select  (read_lane),
      .lane_data    (bank_lane[b]),
      .sweep        (sweep_busy),
      .sweep_word   (sweep_word),
      .alloc_enable (write_valid & write_mask[b]),
      .alloc_word   ({write_warp, write_block[5:3]}),
      .alloc_lane   (write_block[2:0]),
      .alloc_token  (write_token),
      .clear_enable (request_valid & request_mask[b]),
      .clear_word   ({request_warp, request_block[5:3]}),
      .clear_lane   (request_block[2:0]),
      .clear_grant  (grant[b])
    );
  end

  // LANE REGISTER
  logic            insert_valid;
  logic [2:0]      insert_warp;
  logic [6:0]      insert_slot_valid;
  logic [6:0][6:0] insert_slot_token;
  logic            insert_long;
  logic [5:0]      insert_block;
  logic [3:0]      insert_mask;
  logic            insert_follows;
  logic            insert_follow_valid;
  logic [6:0]      insert_follow_token;

  sb_lane_stage u_lane (
    .clk                 (core_clk),
    .reset_n             (reset_n),
    .read_valid          (read_valid),
    .read_first          (read_first),
    .read_last           (read_last),
    .read_slots          (read_slots),
    .read_warp           (read_warp),
    .read_src_bank       (read_src_bank),
    .read_long           (read_long),
    .read_block          (read_block),
    .read_mask           (read_mask),
    .read_follows        (read_follows),
    .read_follow_valid   (read_follow_valid),
    .read_follow_token   (read_follow_token),
    .bank_lane           (bank_lane),
    .inject_valid        (inject_valid),
    .inject_warp         (issue_warp),
    .inject_token        (inject_token),
    .insert_valid        (insert_valid),
    .insert_warp         (insert_warp),
    .insert_slot_valid   (insert_slot_valid),
    .insert_slot_token   (insert_slot_token),
    .insert_long         (insert_long),
    .insert_block        (insert_block),
    .insert_mask         (insert_mask),
    .insert_follows      (insert_follows),
    .insert_follow_valid (insert_follow_valid),
    .insert_follow_token (insert_follow_token)
  );

  // WAKE MATRIX
  logic [TOKENS-1:0] outstanding;
  logic [TOKENS-1:0] draining;
  logic [TOKENS-1:0] column_clear;
  logic [TOKENS-1:0] returned;
  logic [2:0]        return_count;
  logic [7:0]        head_valid;
  logic [7:0]        head_long;
  logic [7:0][5:0]   head_block;
  logic [7:0][3:0]   head_mask;

  sb_wake_matrix #(
    .TOKENS (TOKENS)
  ) u_matrix (
    .clk                 (core_clk),
    .reset_n             (reset_n),
    .test_enable         (scan_en),
    .insert_valid        (insert_valid),
    .insert_warp         (insert_warp),
    .insert_slot_valid   (insert_slot_valid),
    .insert_slot_token   (insert_slot_token),
    .insert_long         (insert_long),
    .insert_block        (insert_block),
    .insert_mask         (insert_mask),
    .insert_follows      (insert_follows),
    .insert_follow_valid (insert_follow_valid),
    .insert_follow_token (insert_follow_token),
    .outstanding         (outstanding),
    .column_clear        (column_clear),
    .inject_valid        (inject_valid),
    .inject_warp         (issue_warp),
    .inject_onehot       (inject_onehot),
    .issue_go            (issue_go),
    .issue_warp          (issue_warp),
    .warp_ready          (warp_ready),
    .head_valid          (head_valid),
    .head_long           (head_long),
    .head_block          (head_block),
    .head_mask           (head_mask)
  );

  // RETURNS
  sb_returns #(
    .TOKENS (TOKENS)
  ) u_returns (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .ret_valid    (ret_valid),
    .ret_token    (ret_token),
    .outstanding  (outstanding),
    .column_clear (column_clear),
    .returned     (returned),
    .return_count (return_count),
    .ret_error    (ret_error)
  );

  // ALLOCATOR
  logic       written_valid;
  logic [6:0] written_token;
  logic [3:0] written_mask;
  logic       complete_valid;
  logic [6:0] complete_token;
  logic       release_valid;
  logic [6:0] release_token;
  logic [2:0] record_warp [TOKENS];
  logic [5:0] record_block [TOKENS];
  logic [3:0] record_mask [TOKENS];

  sb_allocator #(
    .TOKENS (TOKENS)
  ) u_allocator (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .sweep_busy_next   (sweep_busy_next),
    .alloc_valid       (alloc_valid),
    .alloc_warp        (alloc_warp),
    .alloc_ready       (alloc_ready),
    .alloc_token_valid (alloc_token_valid),
    .alloc_token       (alloc_token),
    .issue_done_valid  (issue_done_valid),
    .issue_done_warp   (issue_done_warp),
    .warp_ready        (warp_ready),
    .head_valid        (head_valid),
    .head_long         (head_long),
    .head_block        (head_block),
    .head_mask         (head_mask),
    .returned          (returned),
    .return_count      (return_count),
    .written_valid     (written_valid),
    .written_token     (written_token),
    .written_mask      (written_mask),
    .complete_valid    (complete_valid),
    .complete_token    (complete_token),
    .release_valid     (release_valid),
    .release_token     (release_token),
    .issue_go          (issue_go),
    .issue_warp        (issue_warp),
    .issue_error       (issue_error),
    .inject_valid      (inject_valid),
    .inject_token      (inject_token),
    .inject_onehot     (inject_onehot),
    .outstanding       (outstanding),
    .draining          (draining),
    .write_valid       (write_valid),
    .write_token       (write_token),
    .write_warp        (write_warp),
    .write_block       (write_block),
    .write_mask        (write_mask),
    .record_warp       (record_warp),
    .record_block      (record_block),
    .record_mask       (record_mask),
    .clear_depth       (clear_depth)
  );

  // CLEAR ENGINE
  sb_clear_engine #(
    .TOKENS (TOKENS)
  ) u_clear (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .draining       (draining),
    .record_warp    (record_warp),
    .record_block   (record_block),
    .record_mask    (record_mask),
    .write_valid    (write_valid),
    .write_token    (write_token),
    .write_warp     (write_warp),
    .write_block    (write_block),
    .write_mask     (write_mask),
    .request_valid  (request_valid),
    .request_warp   (request_warp),
    .request_block  (request_block),
    .request_mask   (request_mask),
    .grant          (grant),
    .written_valid  (written_valid),
    .written_token  (written_token),
    .written_mask   (written_mask),
    .complete_valid (complete_valid),
    .complete_token (complete_token),
    .release_valid  (release_valid),
    .release_token  (release_token)
  );

  // RULE ERRORS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rule_error <= 1'b0;
    end else begin
      rule_error <= rule_drop | issue_error;
    end
  end

endmodule
