// Issue port, token states and picker, allocation write register and token records.
module sb_allocator #(
  parameter int TOKENS = 80
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,
  input  logic                   sweep_busy_next,

  // ISSUE PORT
  input  logic                   alloc_valid,
  input  logic [2:0]             alloc_warp,
  output logic                   alloc_ready,
  output logic                   alloc_token_valid,
  output logic [6:0]             alloc_token,
  output logic                   issue_done_valid,
  output logic [2:0]             issue_done_warp,

  // HEAD ROWS
  input  logic [7:0]             warp_ready,
  input  logic [7:0]             head_valid,
  input  logic [7:0]             head_long,
  input  logic [7:0][5:0]        head_block,
  input  logic [7:0][3:0]        head_mask,

  // RETURNS AND CLEARS
  input  logic [TOKENS-1:0]      returned,
  input  logic [2:0]             return_count,
  input  logic                   written_valid,
  input  logic [6:0]             written_token,
  input  logic [3:0]             written_mask,
  input  logic                   complete_valid,
  input  logic [6:0]             complete_token,
  input  logic                   release_valid,
  input  logic [6:0]             release_token,

  // ISSUE AND TOKEN
  output logic                   issue_go,
  output logic [2:0]             issue_warp,
  output logic                   issue_error,
  output logic                   inject_valid,
  output logic [6:0]             inject_token,
  output logic [TOKENS-1:0]      inject_onehot,

  output logic [TOKENS-1:0]      outstanding,
  output logic [TOKENS-1:0]      draining,

  // ALLOCATION WRITE REGISTER
  output logic                   write_valid,
  output logic [6:0]             write_token,
  output logic [2:0]             write_warp,
  output logic [5:0]             write_block,
  output logic [3:0]             write_mask,

  // TOKEN RECORDS
  output logic [2:0]             record_warp [TOKENS],
  output logic [5:0]             record_block [TOKENS],
  output logic [3:0]             record_mask [TOKENS],

  output logic [6:0]             clear_depth
);

  // PORT REGISTERS
  logic       in_valid;
  logic [2:0] in_warp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_warp <= alloc_warp;
  end

  // SKID QUEUE
  logic [1:0]      queue_count;
  logic [2:0][2:0] queue_warp;
  logic            from_queue;
  logic            head_active;

  assign from_queue  = queue_count != 2'd0;
  assign head_active = from_queue | in_valid;
  assign issue_warp  = from_queue ? queue_warp[0] : in_warp;

  // TOKEN PICK
  logic [TOKENS-1:0] free;
  logic [6:0]        free_count;
  logic [TOKENS-1:0] pick_onehot;
  logic [TOKENS-1:0] pick_above;
  logic [6:0]        pick_index;

  sb_first_one #(
    .WIDTH (TOKENS)
  ) u_pick (
    .request (free),
    .grant   (pick_onehot),
    .above   (pick_above),
    .index   (pick_index)
  );

  // ALLOCATION STAGE
  // The stage holds while its head needs a token and none is free; alloc_ready keeps that from happening.
  logic hold;
  logic advance;
  logic token_go;

  assign hold          = head_active & head_valid[issue_warp] & head_long[issue_warp] & (free_count == 7'd0);
  assign advance       = ~hold;
  assign issue_go      = head_active & head_valid[issue_warp] & ~hold;
  assign token_go      = issue_go & head_long[issue_warp];
  assign issue_error   = head_active & ~hold & ~warp_ready[issue_warp];
  assign inject_valid  = token_go;
  assign inject_token  = pick_index;
  assign inject_onehot = pick_onehot;

  logic       pop;
  logic       push;
  logic [1:0] count_after_pop;
  logic [1:0] queue_count_next;

  assign pop              = from_queue & advance;
  assign push             = in_valid & (from_queue | hold);
  assign count_after_pop  = queue_count - 2'(pop);
  assign queue_count_next = count_after_pop + 2'(push);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (push && count_after_pop == 2'(e)) begin
        queue_warp[e] <= in_warp;
      end else if (pop && e < 2) begin
        queue_warp[e] <= queue_warp[e+1];
      end
    end
  end

  // TOKEN STATES
  logic [TOKENS-1:0] taken;
  logic [TOKENS-1:0] complete_onehot;
  logic [TOKENS-1:0] release_onehot;

  always_comb begin
    for (int t = 0; t < TOKENS; t++) begin
      taken[t]           = token_go & pick_onehot[t];
      complete_onehot[t] = complete_valid & (complete_token == 7'(t));
      release_onehot[t]  = release_valid & (release_token == 7'(t));
    end
  end

  // Five free tokens cover the allocation on this edge, the issue in the port register and the three
  // that the round trip through the top can still deliver, so an accepted issue never waits for a token.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      outstanding <= '0;
      draining    <= '0;
      free        <= '1;
      free_count  <= 7'(TOKENS);
      clear_depth <= '0;
      alloc_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      outstanding <= (outstanding & ~returned) | taken;
      draining    <= (draining | returned) & ~complete_onehot;
      free        <= (free & ~taken) | release_onehot;
      free_count  <= free_count - 7'(token_go) + 7'(release_valid);
      clear_depth <= clear_depth + 7'(return_count) - 7'(complete_valid);
      alloc_ready <= ~sweep_busy_next & (queue_count_next == 2'd0) & (free_count >= 7'd5);
    end
  end

  // ALLOCATION WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= token_go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && token_go) begin
      write_token <= pick_index;
      write_warp  <= issue_warp;
      write_block <= head_block[issue_warp];
      write_mask  <= head_mask[issue_warp];
    end
  end

  assign alloc_token_valid = write_valid;
  assign alloc_token       = write_token;

  // ISSUE DONE
  // Marks the edge that moved the warp's head, so the ready bit beside it belongs to the new head.
  // A request whose warp had no head is reported too, so the top's hold always ends.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_done_valid <= 1'b0;
    end else begin
      issue_done_valid <= head_active & advance;
    end
  end

  always_ff @(posedge clk) begin
    issue_done_warp <= issue_warp;
  end

  // TOKEN RECORDS
  // An allocation takes each register that it writes out of every older record of the same warp and block,
  // so a clear still owed to an older token can never erase the new entry.
  logic [TOKENS-1:0] strip;
  logic [TOKENS-1:0] written_here;

  always_comb begin
    for (int t = 0; t < TOKENS; t++) begin
      strip[t]        = write_valid & (record_warp[t] == write_warp) & (record_block[t] == write_block) & (write_token != 7'(t));
      written_here[t] = written_valid & (written_token == 7'(t));
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TOKENS; t++) begin
      if (taken[t]) begin
        record_mask[t] <= head_mask[issue_warp];
      end else begin
        record_mask[t] <= record_mask[t] & ~(strip[t] ? write_mask : 4'b0000) & ~(written_here[t] ? written_mask : 4'b0000);
      end
    end
  end

  for (genvar t = 0; t < TOKENS; t++) begin : g_record
    logic       record_clk;
    logic [2:0] warp_q;
    logic [5:0] block_q;

    sb_clock_gate u_gate (
      .clk         (clk),
      .enable      (taken[t]),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      warp_q  <= issue_warp;
      block_q <= head_block[issue_warp];
    end

    assign record_warp[t]  = warp_q;
    assign record_block[t] = block_q;
  end

endmodule
