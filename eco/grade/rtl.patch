--- a/rtl/keystone_pass.sv	2026-12-24 20:01:49.433513992 +0000
+++ b/rtl/keystone_pass.sv	2026-12-24 20:01:51.213735329 +0000
@@ -84,6 +84,12 @@
   logic [65:0] skid_data;
   logic        in_handshake;
 
+  // Write stage
+  logic        stage_in_ready;
+  logic        stage_valid;
+  logic        stage_ready;
+  logic [65:0] stage_data;
+
   // Set queues
   logic                   set_valid;
   ks_set_t                set_head;
@@ -218,9 +224,9 @@
   );
 
   assign in_handshake = in_tvalid && in_tready;
-  assign writer_need = abort_start || in_handshake || skid_valid;
+  assign writer_need = abort_start || skid_valid || stage_valid;
   assign reader_need = abort_start || frame_push || frame_valid || generator_active || reader_active || out_holding;
-  assign activity = skid_valid || writer_in_frame || frame_valid || generator_active || reader_active || out_holding;
+  assign activity = skid_valid || stage_valid || writer_in_frame || frame_valid || generator_active || reader_active || out_holding;
 
   // At one lane the port rests for a cycle after every beat it takes
   if (LANES == 1) begin : g_input_gap
@@ -251,6 +257,25 @@
 
   assign in_tready = skid_in_ready && enable && !in_gap;
 
+  // Write stage. A beat waits here one cycle after the input skid, so that the
+  // writer's and the banks' gates open from registers alone: at 625 ps a gate
+  // enable register can no longer take the port's handshake and meet the port
+  // skew that sign-off allows for its delayed clock.
+  stream_skid #(
+    .WIDTH(66)
+  ) u_write_stage (
+    .clk(clk),
+    .reset(reset),
+    .in_valid(skid_valid),
+    .in_ready(stage_in_ready),
+    .in_data(skid_data),
+    .out_valid(stage_valid),
+    .out_ready(stage_ready),
+    .out_data(stage_data)
+  );
+
+  assign skid_ready = stage_in_ready;
+
   // Set queues: spectral pass to writer, writer to position generator
   ks_set_queue #(
     .WIDTH(SET_WIDTH)
@@ -290,11 +315,11 @@
     .reset(reset),
     .enable(enable),
     .abort(abort),
-    .beat_valid(skid_valid),
-    .beat_ready(skid_ready),
-    .beat_data(skid_data[63:0]),
-    .beat_last(skid_data[64]),
-    .beat_first(skid_data[65]),
+    .beat_valid(stage_valid),
+    .beat_ready(stage_ready),
+    .beat_data(stage_data[63:0]),
+    .beat_last(stage_data[64]),
+    .beat_first(stage_data[65]),
     .set_valid(set_valid),
     .set_head(set_head),
     .set_pop(set_pop),
@@ -387,14 +412,14 @@
   );
 
   // Window banks. The gate of a bank opens one cycle ahead of its input
-  // registers: for a write on a beat entering the input skid, for a read on
-  // the issue of its command.
+  // registers: for a write on a beat in the input skid or the write stage, for
+  // a read on the issue of its command.
   for (genvar k = 0; k < 16; k++) begin : g_bank
     window_bank u_window (
       .clk(clk),
       .reset(reset),
       .scan_en(scan_en),
-      .clock_need(((in_handshake || skid_valid) && bank_expected[k]) || (issue && issue_banks[k])),
+      .clock_need(((skid_valid || stage_valid) && bank_expected[k]) || (issue && issue_banks[k])),
       .read_enable(read_valid && read_banks[k]),
       .read_word(read_word),
       .write_enable(write_enable && write_bank == 4'(k)),
