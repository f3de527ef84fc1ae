--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -20,7 +20,8 @@ module config_crossing
   input  logic        core_reset,
   input  logic        core_hold,
   output config_set_t core_set,
-  output logic        core_set_commit
+  output logic        core_set_commit,
+  output logic        core_set_loading
 );
 
   config_set_t holding_q;
@@ -86,6 +87,7 @@ module config_crossing
 
   assign core_set = core_set_q;
   assign core_set_commit = commit_q;
+  assign core_set_loading = load_q && !clear_q;
 
   // Synchronizers
   synchronizer #(
--- a/rtl/host_interface.sv
+++ b/rtl/host_interface.sv
@@ -33,6 +33,7 @@ module host_interface
   // Committed set
   output config_set_t core_set,
   output logic        core_set_commit,
+  output logic        core_set_loading,
 
   // Coefficient access
   output logic        coef_request,
@@ -209,7 +210,8 @@ module host_interface
     .core_reset(core_reset),
     .core_hold(core_hold),
     .core_set(core_set),
-    .core_set_commit(core_set_commit)
+    .core_set_commit(core_set_commit),
+    .core_set_loading(core_set_loading)
   );
 
   // Coefficient access
--- a/rtl/sp_ctrl.sv
+++ b/rtl/sp_ctrl.sv
@@ -21,6 +21,7 @@ module sp_ctrl
 
   input  config_set_t core_set,
   input  logic        core_set_commit,
+  input  logic        core_set_loading,
 
   // Input port and skid
   input  logic        in_tvalid,
@@ -119,7 +120,6 @@ module sp_ctrl
   // Acceptance
   logic boundary;
   logic frame_start;
-  logic mid_frame;
   logic keep;
   logic beat_is_last;
   logic chirp_is_last;
@@ -128,16 +128,15 @@ module sp_ctrl
   logic keep_without_tuser;
 
   // The port signals arrive late, so they only select among outcomes that are
-  // worked out from registers. A beat accepted in the cycle of a commit
-  // already uses the new set, so a frame start checks the committed enable
-  // and an abort turns it away.
+  // worked out from registers. The port is closed in the cycle of a commit,
+  // and a beat is judged against the set that was in force when its ready was
+  // decided.
   assign accept = in_tvalid && in_ready_q;
   assign boundary = enabled_q && !in_frame_q;
-  assign keep_with_tuser = in_ready_q && (in_frame_q || (boundary && core_set.sp_enable));
-  assign keep_without_tuser = in_ready_q && (in_frame_q || (boundary && core_set.sp_enable && !hunting_q));
+  assign keep_with_tuser = in_ready_q && (in_frame_q || boundary);
+  assign keep_without_tuser = in_ready_q && (in_frame_q || (boundary && !hunting_q));
   assign keep = in_tvalid && (in_tuser ? keep_with_tuser : keep_without_tuser);
   assign frame_start = keep && !in_frame_q;
-  assign mid_frame = keep && in_frame_q;
 
   // Outside a frame the next kept beat is beat 0 of chirp 0 of a new set
   assign beat_is_last = in_frame_q ? beat_q == frame_set_q.chirp_pairs_m1
@@ -276,7 +275,6 @@ module sp_ctrl
 
   // Phasor credits
   logic       pop_keep;
-  logic [1:0] kept_claims;
   logic [1:0] claims_next;
   logic [1:0] skid_count_next;
   logic [4:0] phasor_count_next;
@@ -296,12 +294,12 @@ module sp_ctrl
   assign phasors_left = phasor_count_q + {4'd0, phasor_write} - {4'd0, pop_keep};
 
   // A truncation keeps the phasors of beats already accepted into the current
-  // frame. A frame start accepted at that edge belongs to the new set and waits.
-  assign kept_claims = mid_frame ? claims_left + 2'd1 : claims_left;
+  // frame. No beat is kept at a truncation, since the port is closed at a
+  // commit and ahead of a restart.
   assign claims_next = keep ? claims_left + 2'd1 : claims_left;
   assign skid_count_next = accept ? skid_left + 2'd1 : skid_left;
-  assign phasor_count_next = truncate ? {3'd0, kept_claims} : phasors_left;
-  assign outstanding_next = truncate ? {3'd0, kept_claims}
+  assign phasor_count_next = truncate ? {3'd0, claims_left} : phasors_left;
+  assign outstanding_next = truncate ? {3'd0, claims_left}
                                      : outstanding_q + {4'd0, issue_q} - {4'd0, pop_keep};
   assign issue_next = enabled_next && !truncate && (outstanding_next < STORE_DEPTH) && !(SERIAL && issue_q);
 
@@ -363,11 +361,13 @@ module sp_ctrl
 
   assign in_ready_next = keep ? ready_if_kept : (accept ? ready_if_discarded : ready_if_idle);
 
+  // The port closes for the edge at which a commit lands, since in_ready_q
+  // for that edge is decided a cycle before the pass sees the new set.
   always_ff @(posedge clk) begin
     if (reset) begin
       in_ready_q <= 1'b0;
     end else begin
-      in_ready_q <= in_ready_next && !(SERIAL && accept);
+      in_ready_q <= in_ready_next && !(SERIAL && accept) && !core_set_loading;
     end
   end
 
@@ -453,5 +453,7 @@ module sp_ctrl
   assert property (@(posedge clk) disable iff (reset !== 1'b0) outstanding_q <= STORE_DEPTH);
   assert property (@(posedge clk) disable iff (reset !== 1'b0) phasor_count_q <= outstanding_q);
   assert property (@(posedge clk) disable iff (reset !== 1'b0) core_set_commit |=> !core_set_commit);
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) core_set_commit |-> !in_ready_q);
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) truncate |-> !keep);
 
 endmodule
--- a/rtl/spectral_pass.sv
+++ b/rtl/spectral_pass.sv
@@ -18,6 +18,7 @@ module spectral_pass
 
   input  config_set_t core_set,
   input  logic        core_set_commit,
+  input  logic        core_set_loading,
 
   input  logic [63:0] in_tdata,
   input  logic        in_tvalid,
@@ -123,6 +124,7 @@ module spectral_pass
     .reset(reset),
     .core_set(core_set),
     .core_set_commit(core_set_commit),
+    .core_set_loading(core_set_loading),
     .in_tvalid(in_tvalid),
     .in_tlast(in_tlast),
     .in_tuser(in_tuser),
--- a/rtl/windermere.sv
+++ b/rtl/windermere.sv
@@ -58,10 +58,17 @@ module windermere
 );
 
   logic        core_reset_n;
+  logic        core_running;
   logic        core_reset_q;
 
   config_set_t core_set;
   logic        core_set_commit;
+  logic        core_set_loading;
+
+  logic        sp_in_ready;
+  logic        sp_out_valid;
+  logic        ks_in_ready;
+  logic        ks_out_valid;
 
   logic        ks_set_push;
   ks_set_t     ks_set_data;
@@ -103,12 +110,30 @@ module windermere
     .reset_n_out(core_reset_n)
   );
 
-  // One register stage so that the core's synchronous reset leaves a flop and
-  // can be buffered as an ordinary path.
+  // The synchronizer's output falls with rst_n, so two more flops resample it
+  // before any synchronous logic sees it. The last stage is the core's
+  // synchronous reset, a flop of its own that the layout can buffer as an
+  // ordinary path.
+  synchronizer #(
+    .STAGES(2)
+  ) u_core_reset_resample (
+    .clk(clk),
+    .clear(1'b0),
+    .data_in(core_reset_n),
+    .data_out(core_running)
+  );
+
   always_ff @(posedge clk) begin
-    core_reset_q <= !core_reset_n;
+    core_reset_q <= !core_running;
   end
 
+  // Stream handshakes close as soon as rst_n asserts, ahead of the core's
+  // synchronous reset.
+  assign spec_in_tready = sp_in_ready && core_reset_n;
+  assign spec_out_tvalid = sp_out_valid && core_reset_n;
+  assign ks_in_tready = ks_in_ready && core_reset_n;
+  assign ks_out_tvalid = ks_out_valid && core_reset_n;
+
   // Host interface and crossings
   host_interface u_host (
     .clk(clk),
@@ -131,6 +156,7 @@ module windermere
     .irq(irq),
     .core_set(core_set),
     .core_set_commit(core_set_commit),
+    .core_set_loading(core_set_loading),
     .coef_request(coef_request),
     .coef_write(coef_write),
     .coef_phase(coef_phase),
@@ -159,13 +185,14 @@ module windermere
     .scan_en(scan_en),
     .core_set(core_set),
     .core_set_commit(core_set_commit),
+    .core_set_loading(core_set_loading),
     .in_tdata(spec_in_tdata),
     .in_tvalid(spec_in_tvalid),
-    .in_tready(spec_in_tready),
+    .in_tready(sp_in_ready),
     .in_tlast(spec_in_tlast),
     .in_tuser(spec_in_tuser),
     .out_tdata(spec_out_tdata),
-    .out_tvalid(spec_out_tvalid),
+    .out_tvalid(sp_out_valid),
     .out_tready(spec_out_tready),
     .out_tlast(spec_out_tlast),
     .out_tuser(spec_out_tuser),
@@ -192,11 +219,11 @@ module windermere
     .ks_set_full(ks_set_full),
     .in_tdata(ks_in_tdata),
     .in_tvalid(ks_in_tvalid),
-    .in_tready(ks_in_tready),
+    .in_tready(ks_in_ready),
     .in_tlast(ks_in_tlast),
     .in_tuser(ks_in_tuser),
     .out_tdata(ks_out_tdata),
-    .out_tvalid(ks_out_tvalid),
+    .out_tvalid(ks_out_valid),
     .out_tready(ks_out_tready),
     .out_tlast(ks_out_tlast),
     .out_tuser(ks_out_tuser),
