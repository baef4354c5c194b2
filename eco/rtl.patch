diff -ru a/rtl/sb_allocator.sv b/rtl/sb_allocator.sv
--- a/rtl/sb_allocator.sv
+++ b/rtl/sb_allocator.sv
@@ -33,6 +33,9 @@
   input  logic [6:0]             complete_token,
   input  logic                   release_valid,
   input  logic [6:0]             release_token,
+  input  logic                   clear_pick_valid,
+  input  logic [3:0]             clear_mask,          // banks of the clear request at the ports
+  output logic                   write_held,          // a clear takes a bank that the allocation write needs
 
   // ISSUE AND TOKEN
   output logic                   issue_go,
@@ -103,12 +106,13 @@
   );
 
   // ALLOCATION STAGE
-  // The stage holds while its head needs a token and none is free; alloc_ready keeps that from happening.
+  // The stage holds while its head needs a token and none is free, which alloc_ready keeps from happening,
+  // and while a clear keeps the allocation write register from landing.
   logic hold;
   logic advance;
   logic token_go;
 
-  assign hold          = head_active & head_valid[issue_warp] & head_long[issue_warp] & (free_count == 7'd0);
+  assign hold          = (head_active & head_valid[issue_warp] & head_long[issue_warp] & (free_count == 7'd0)) | write_held;
   assign advance       = ~hold;
   assign issue_go      = head_active & head_valid[issue_warp] & ~hold;
   assign token_go      = issue_go & head_long[issue_warp];
@@ -150,6 +154,44 @@
     end
   end
 
+  // CLEAR BACKLOG
+  logic clear_backlog;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      clear_backlog <= 1'b0;
+    end else begin
+      clear_backlog <= (clear_depth >= 7'd6) | (clear_backlog & (clear_depth > 7'd2));
+    end
+  end
+
+  // A clear picked now can hold a valid allocation write register in the next cycle. Ready waits while
+  // both can meet, so that a hold never starts with an issue in flight that ready let through a cycle
+  // earlier, and the skid queue takes the three that can still arrive.
+  logic write_valid_next;
+  logic hold_ahead;
+
+  assign write_valid_next = advance ? token_go : write_valid;
+  assign hold_ahead       = clear_pick_valid & write_valid_next;
+
+  // WRITE HOLD
+  // The banks of next cycle's allocation write are registered while a clear is picked, so that write_held
+  // is one AND-OR of registers, with no clear logic in front of it. It equals the banks' own hold.
+  logic [3:0] write_mask_next;
+  logic [3:0] hold_mask;
+
+  assign write_mask_next = (advance && token_go) ? head_mask[issue_warp] : write_mask;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      hold_mask <= 4'b0000;
+    end else begin
+      hold_mask <= (write_valid_next & clear_pick_valid) ? write_mask_next : 4'b0000;
+    end
+  end
+
+  assign write_held = (hold_mask & clear_mask) != 4'b0000;
+
   // Five free tokens cover the allocation on this edge, the issue in the port register and the three
   // that the round trip through the top can still deliver, so an accepted issue never waits for a token.
   always_ff @(posedge clk) begin
@@ -168,7 +210,7 @@
       free        <= (free & ~taken) | release_onehot;
       free_count  <= free_count - 7'(token_go) + 7'(release_valid);
       clear_depth <= clear_depth + 7'(return_count) - 7'(complete_valid);
-      alloc_ready <= ~sweep_busy_next & (queue_count_next == 2'd0) & (free_count >= 7'd5);
+      alloc_ready <= ~sweep_busy_next & (queue_count_next == 2'd0) & (free_count >= 7'd5) & ~hold_ahead & ~clear_backlog;
     end
   end
 
@@ -190,7 +232,8 @@
     end
   end
 
-  assign alloc_token_valid = write_valid;
+  // A held write stays valid, so only its first cycle, which is also its issue report's, marks the token.
+  assign alloc_token_valid = write_valid & issue_done_valid;
   assign alloc_token       = write_token;
 
   // ISSUE DONE
diff -ru a/rtl/sb_clear_engine.sv b/rtl/sb_clear_engine.sv
--- a/rtl/sb_clear_engine.sv
+++ b/rtl/sb_clear_engine.sv
@@ -25,6 +25,8 @@
   output logic [3:0]        request_mask,
   input  logic [3:0]        grant,
 
+  output logic              pick_valid,
+
   // RESULTS
   output logic              written_valid,
   output logic [6:0]        written_token,
@@ -37,7 +39,6 @@
 
   localparam int INDEX_BITS = (TOKENS > 64) ? 7 : 6;
 
-  logic              pick_valid;
   logic [6:0]        pick_token;
   logic [6:0]        request_token;
   logic [TOKENS-1:0] upper;
diff -ru a/rtl/sb_slice.sv b/rtl/sb_slice.sv
--- a/rtl/sb_slice.sv
+++ b/rtl/sb_slice.sv
@@ -135,6 +135,9 @@
   logic [5:0]      request_block;
   logic [3:0]      request_mask;
   logic [3:0]      grant;
+  logic [3:0]      alloc_held;
+  logic            write_held;
+  logic            clear_pick_valid;
   logic [3:0][3:0][7:0] bank_lane;
 
   for (genvar b = 0; b < 4; b++) begin : g_bank
@@ -154,10 +157,20 @@
       .clear_enable (request_valid & request_mask[b]),
       .clear_word   ({request_warp, request_block[5:3]}),
       .clear_lane   (request_block[2:0]),
-      .clear_grant  (grant[b])
+      .clear_grant  (grant[b]),
+      .alloc_held   (alloc_held[b])
     );
   end
 
+  // The allocator's write_held must equal the banks' own hold in every cycle. Both are compared
+  // on the falling edge, after the same rising edge has loaded them, so that no start value is judged.
+`ifndef SYNTHESIS
+  always @(negedge core_clk) begin
+    assert (write_held == |alloc_held)
+      else $error("write_held is %b while the banks hold %b", write_held, alloc_held);
+  end
+`endif
+
   // LANE REGISTER
   logic            insert_valid;
   logic [2:0]      insert_warp;
@@ -297,6 +310,9 @@
     .complete_token    (complete_token),
     .release_valid     (release_valid),
     .release_token     (release_token),
+    .clear_pick_valid  (clear_pick_valid),
+    .clear_mask        (request_mask),
+    .write_held        (write_held),
     .issue_go          (issue_go),
     .issue_warp        (issue_warp),
     .issue_error       (issue_error),
@@ -336,6 +352,7 @@
     .request_block  (request_block),
     .request_mask   (request_mask),
     .grant          (grant),
+    .pick_valid     (clear_pick_valid),
     .written_valid  (written_valid),
     .written_token  (written_token),
     .written_mask   (written_mask),
diff -ru a/rtl/sb_table_bank.sv b/rtl/sb_table_bank.sv
--- a/rtl/sb_table_bank.sv
+++ b/rtl/sb_table_bank.sv
@@ -15,7 +15,8 @@
   input  logic           clear_enable,
   input  logic [5:0]     clear_word,
   input  logic [2:0]     clear_lane,
-  output logic           clear_grant
+  output logic           clear_grant,
+  output logic           alloc_held
 );
 
   logic        alloc_select;
@@ -28,10 +29,11 @@
   logic [63:0] read_data;
 
   // WRITE PORT SELECT
-  // Allocation beats a clear; the losing clear stays in its token's mask.
-  assign alloc_select = alloc_enable;
-  assign clear_select = clear_enable & ~alloc_select;
+  // A clear beats the allocation write, which stays in its register until every bank it needs is free.
+  assign clear_select = clear_enable;
+  assign alloc_select = alloc_enable & ~clear_select;
   assign clear_grant  = clear_select;
+  assign alloc_held   = alloc_enable & clear_select;
 
   assign write_enable = sweep | alloc_select | clear_select;
   assign write_lane   = alloc_select ? alloc_lane : clear_lane;
