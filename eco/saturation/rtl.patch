diff --git a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
index de52daf..0a0c1e1 100644
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -29,6 +29,7 @@ module ahb_slave (
   input  logic        index_commit,
   input  logic        index_coef,
   input  logic [31:0] read_data,
+  input  logic [1:0]  read_data_high,
   input  logic        commit_busy,
   output logic        write_enable,
   output logic [9:0]  write_index,
@@ -54,6 +55,7 @@ module ahb_slave (
   logic        error_q;
   logic        access_q;
   logic [31:0] rdata_q;
+  logic [1:0]  rdata_high_q;
   logic [9:0]  address_q;
   logic        write_q;
   logic        write_enable_q;
@@ -164,7 +166,18 @@ module ahb_slave (
 
   assign hreadyout = ready_q;
   assign hresp = error_q;
-  assign hrdata = rdata_q;
+  // Release 1.2: bits 8:7 of EVENTS and IRQ_ENABLE come from a register of
+  // their own, loaded as rdata_q is and cleared where rdata_q takes the taps,
+  // and join the response at its output.
+  always_ff @(posedge clk) begin
+    if (reset || answered) begin
+      rdata_high_q <= '0;
+    end else if (evaluate) begin
+      rdata_high_q <= read_data_high;
+    end
+  end
+
+  assign hrdata = {rdata_q[31:9], rdata_q[8:7] | rdata_high_q, rdata_q[6:0]};
 
   assign write_enable = write_enable_q;
   assign write_index = address_q;
diff --git a/rtl/host_interface.sv b/rtl/host_interface.sv
index b08738c..407d80d 100644
--- a/rtl/host_interface.sv
+++ b/rtl/host_interface.sv
@@ -46,9 +46,11 @@ module host_interface
 
   // Events and status
   input  logic        sp_frame_done,
+  input  logic        sp_saturation,
   input  logic        sp_framing_error,
   input  logic        sp_busy,
   input  logic        ks_frame_done,
+  input  logic        ks_saturation,
   input  logic        ks_framing_error,
   input  logic        ks_range_error,
   input  logic        ks_busy
@@ -69,6 +71,7 @@ module host_interface
   logic        index_commit;
   logic        index_coef;
   logic [31:0] read_data;
+  logic [1:0]  read_data_high;
   logic        write_enable;
   logic [9:0]  write_index;
   logic        commit_busy;
@@ -87,9 +90,9 @@ module host_interface
   logic [23:0] access_taps;
   logic        access_error;
 
-  logic [4:0]  core_event;
+  logic [6:0]  core_event;
   logic [1:0]  core_level;
-  logic [4:0]  fabric_event;
+  logic [6:0]  fabric_event;
   logic [1:0]  fabric_level;
 
   // Fabric reset
@@ -153,6 +156,7 @@ module host_interface
     .index_commit(index_commit),
     .index_coef(index_coef),
     .read_data(read_data),
+    .read_data_high(read_data_high),
     .commit_busy(commit_busy),
     .write_enable(write_enable),
     .write_index(write_index),
@@ -176,6 +180,7 @@ module host_interface
     .index_commit(index_commit),
     .index_coef(index_coef),
     .read_data(read_data),
+    .read_data_high(read_data_high),
     .write_enable(write_enable),
     .write_index(write_index),
     .write_data(ahb_hwdata),
@@ -233,12 +238,15 @@ module host_interface
     .coef_read_taps(coef_read_taps)
   );
 
-  // Events and busy levels, in EVENTS bit order
-  assign core_event = {ks_range_error, ks_framing_error, sp_framing_error, ks_frame_done, sp_frame_done};
+  // Events and busy levels, in EVENTS bit order without the fabric's own
+  // COEF_ACCESS_ERROR and CORE_RESET (bits 5 and 6); release 1.2's two
+  // saturation events follow as bits 7 and 8 of EVENTS, each on a toggle of
+  // its own.
+  assign core_event = {ks_saturation, sp_saturation, ks_range_error, ks_framing_error, sp_framing_error, ks_frame_done, sp_frame_done};
   assign core_level = {ks_busy, sp_busy};
 
   event_crossing #(
-    .EVENTS(5),
+    .EVENTS(7),
     .LEVELS(2)
   ) u_events (
     .clk(clk),
diff --git a/rtl/keystone_pass.sv b/rtl/keystone_pass.sv
index 7a27ae8..36674f8 100644
--- a/rtl/keystone_pass.sv
+++ b/rtl/keystone_pass.sv
@@ -49,6 +49,7 @@ module keystone_pass
 
   // Events
   output logic        frame_done,
+  output logic        saturation,
   output logic        framing_error,
   output logic        range_error,
   output logic        busy
@@ -156,6 +157,8 @@ module keystone_pass
   logic [LANES-1:0][7:0][31:0] tap_sample;
   logic [LANES-1:0][31:0] lane_result;
   logic [63:0]           beat_result;
+  logic [LANES-1:0]      lane_saturated;
+  logic                  beat_saturated;
   logic                  in_gap;
 
   ks_ctrl u_ctrl (
@@ -438,13 +441,15 @@ module keystone_pass
       .clk(lanes_clk),
       .tap_sample(tap_sample[lane]),
       .tap_coefficient({coef_data[lane][1][47:0], coef_data[lane][0][47:0]}),
-      .result(lane_result[lane])
+      .result(lane_result[lane]),
+      .saturated(lane_saturated[lane])
     );
   end
 
   // At one lane the even sample's result waits for the odd one
   if (LANES == 1) begin : g_serial
     logic [31:0] even_result_q;
+    logic        even_saturated_q;
 
     always_ff @(posedge reader_clk) begin
       if (result_even) begin
@@ -452,9 +457,18 @@ module keystone_pass
       end
     end
 
+    // Release 1.2: the even sample's saturation flag waits beside it
+    always_ff @(posedge reader_clk) begin
+      if (result_even) begin
+        even_saturated_q <= lane_saturated[0];
+      end
+    end
+
     assign beat_result = {lane_result[0], even_result_q};
+    assign beat_saturated = lane_saturated[0] || even_saturated_q;
   end else begin : g_parallel
     assign beat_result = {lane_result[1], lane_result[0]};
+    assign beat_saturated = lane_saturated[1] || lane_saturated[0];
   end
 
   // Output
@@ -464,7 +478,7 @@ module keystone_pass
     .clk(reader_clk),
     .reset(reset),
     .result_valid(result_valid),
-    .result({result_frame_end, result_first, result_last, beat_result}),
+    .result({beat_saturated, result_frame_end, result_first, result_last, beat_result}),
     .result_taken(result_taken),
     .out_tdata(out_tdata),
     .out_tvalid(out_tvalid),
@@ -472,6 +486,7 @@ module keystone_pass
     .out_tlast(out_tlast),
     .out_tuser(out_tuser),
     .frame_done(frame_done),
+    .saturation(saturation),
     .holding(out_holding)
   );
 
diff --git a/rtl/ks_lane.sv b/rtl/ks_lane.sv
index 661a9fc..3462ea8 100644
--- a/rtl/ks_lane.sv
+++ b/rtl/ks_lane.sv
@@ -2,14 +2,17 @@
 // and for Q, then rounds and saturates each to Q1.15. The coefficients arrive
 // a cycle ahead of the samples and are Booth-encoded while they wait. We
 // compress the 57-row matrix of each component in nine levels of 3:2 over
-// three stages, add once and saturate.
+// three stages, add once and saturate. saturated is high with a result whose I
+// or Q the final saturation changed (release 1.2); it is registered from the
+// rounded sums, off the path into the result register.
 module ks_lane
   import compressor_pkg::*;
 (
   input  logic             clk,
   input  logic [7:0][31:0] tap_sample,
   input  logic [7:0][11:0] tap_coefficient,
-  output logic [31:0]      result
+  output logic [31:0]      result,
+  output logic             saturated
 );
 
   localparam int TAPS    = 8;
@@ -89,12 +92,19 @@ module ks_lane
     return value[KEPT-1] ? 16'h8000 : 16'h7fff;
   endfunction
 
+  // saturate() changes a rounded value unless its bits from Q1.15's sign bit
+  // (bit 15) up are all equal; high holds those bits
+  function automatic logic clipped(input logic [KEPT-16:0] high);
+    return high != '0 && high != '1;
+  endfunction
+
   logic [3*TAPS*DIGITS-1:0] coefficient_booth_q;
   logic [2*BITS_3-1:0]      tree_k3_q;
   logic [2*BITS_6-1:0]      tree_k4_q;
   logic [2*BITS_9-1:0]      tree_k5_q;
   logic [2*KEPT-1:0]        tree_k6_q;
   logic [31:0]              result_q;
+  logic                     saturated_q;
 
   logic [3*TAPS*DIGITS-1:0] coefficient_digits;
   logic [2*BITS_3-1:0]      tree_k3_next;
@@ -223,8 +233,10 @@ module ks_lane
     tree_k5_q           <= tree_k5_next;
     tree_k6_q           <= tree_k6_next;
     result_q            <= {saturate(tree_k6_q[KEPT +: KEPT]), saturate(tree_k6_q[0 +: KEPT])};
+    saturated_q         <= clipped(tree_k6_q[KEPT + 15 +: KEPT - 15]) || clipped(tree_k6_q[15 +: KEPT - 15]);
   end
 
   assign result = result_q;
+  assign saturated = saturated_q;
 
 endmodule
diff --git a/rtl/ks_out_buffer.sv b/rtl/ks_out_buffer.sv
index 6387de8..f0f9efb 100644
--- a/rtl/ks_out_buffer.sv
+++ b/rtl/ks_out_buffer.sv
@@ -1,4 +1,6 @@
-// Keystone output buffer: room for every beat in flight, then the output skid
+// Keystone output buffer: room for every beat in flight, then the output skid.
+// Release 1.2 carries each beat's saturation flag in bit 67 beside the frame
+// end, and pulses saturation the cycle after a flagged beat moves at the output.
 module ks_out_buffer #(
   parameter int DEPTH = 11
 ) (
@@ -6,7 +8,7 @@ module ks_out_buffer #(
   input  logic        reset,
 
   input  logic        result_valid,
-  input  logic [66:0] result,
+  input  logic [67:0] result,
   output logic        result_taken,
 
   output logic [63:0] out_tdata,
@@ -16,6 +18,7 @@ module ks_out_buffer #(
   output logic        out_tuser,
 
   output logic        frame_done,
+  output logic        saturation,
   output logic        holding
 );
 
@@ -23,24 +26,26 @@ module ks_out_buffer #(
   localparam int POINTER_WIDTH = 4;
 
   logic [DEPTH-1:0][66:0]    entry_q;
+  logic [DEPTH-1:0]          entry_saturated_q;
   logic [POINTER_WIDTH-1:0]  read_pointer_q;
   logic [POINTER_WIDTH-1:0]  write_pointer_q;
   logic [POINTER_WIDTH:0]    count_q;
   logic                      stored;
   logic                      skid_valid;
   logic                      skid_ready;
-  logic [66:0]               skid_data;
+  logic [67:0]               skid_data;
   logic                      take;
   logic                      push;
   logic                      pop;
   logic                      out_valid;
-  logic [66:0]               out_data;
+  logic [67:0]               out_data;
   logic                      frame_done_q;
+  logic                      saturation_q;
 
   // Results pass straight into the skid while the buffer is empty.
   assign stored = count_q != '0;
   assign skid_valid = stored || result_valid;
-  assign skid_data = stored ? entry_q[read_pointer_q] : result;
+  assign skid_data = stored ? {entry_saturated_q[read_pointer_q], entry_q[read_pointer_q]} : result;
   assign take = skid_valid && skid_ready;
   assign pop = stored && skid_ready;
   assign push = result_valid && (stored || !skid_ready);
@@ -63,13 +68,21 @@ module ks_out_buffer #(
 
   always_ff @(posedge clk) begin
     if (push) begin
-      entry_q[write_pointer_q] <= result;
+      entry_q[write_pointer_q] <= result[66:0];
+    end
+  end
+
+  // Release 1.2: the flags in registers of their own, so that the entries
+  // keep their names
+  always_ff @(posedge clk) begin
+    if (push) begin
+      entry_saturated_q[write_pointer_q] <= result[67];
     end
   end
 
   // Output skid, with the frame end beside tuser and tlast
   stream_skid #(
-    .WIDTH(67)
+    .WIDTH(68)
   ) u_skid (
     .clk(clk),
     .reset(reset),
@@ -89,12 +102,21 @@ module ks_out_buffer #(
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturation_q <= 1'b0;
+    end else begin
+      saturation_q <= out_valid && out_tready && out_data[67];
+    end
+  end
+
   assign result_taken = take;
   assign out_tdata = out_data[63:0];
   assign out_tlast = out_data[64];
   assign out_tuser = out_data[65];
   assign out_tvalid = out_valid;
   assign frame_done = frame_done_q;
+  assign saturation = saturation_q;
   assign holding = stored || out_valid;
 
   assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && count_q == (POINTER_WIDTH + 1)'(DEPTH)));
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 968fe34..8528b68 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -4,6 +4,10 @@
 // applies a write at the edge that ends its data phase. Reads see the
 // registers as they will be after that edge, so a read right behind a write
 // returns the new value, but new events are left out of that view.
+//
+// Release 1.2 adds EVENTS and IRQ_ENABLE bits 8:7 (the saturation events). They
+// are read through read_data_high into a response register of their own, so that
+// the released paths into the read data registers stay as they were.
 module register_file
   import windermere_pkg::*;
 (
@@ -17,6 +21,7 @@ module register_file
   output logic        index_commit,
   output logic        index_coef,
   output logic [31:0] read_data,
+  output logic [1:0]  read_data_high,
 
   // Write
   input  logic        write_enable,
@@ -33,7 +38,7 @@ module register_file
   output logic        commit_start,
 
   // Events
-  input  logic [4:0]  core_event,
+  input  logic [6:0]  core_event,
   input  logic        coef_access_error,
   output logic        irq,
 
@@ -60,12 +65,12 @@ module register_file
 
   config_set_t shadow_q;
   config_set_t shadow_next;
-  logic [6:0]  irq_enable_q;
-  logic [6:0]  irq_enable_next;
-  logic [6:0]  events_q;
-  logic [6:0]  events_cleared;
-  logic [6:0]  events_next;
-  logic [6:0]  clear;
+  logic [8:0]  irq_enable_q;
+  logic [8:0]  irq_enable_next;
+  logic [8:0]  events_q;
+  logic [8:0]  events_cleared;
+  logic [8:0]  events_next;
+  logic [8:0]  clear;
   logic        core_in_reset_q;
   logic        core_reset_event;
   logic        irq_q;
@@ -127,8 +132,8 @@ module register_file
         KS_C0: shadow_next.c0 = write_data;
         KS_C1: shadow_next.c1 = write_data;
         KS_C2: shadow_next.c2 = write_data;
-        EVENTS: clear = write_data[6:0];
-        IRQ_ENABLE: irq_enable_next = write_data[6:0];
+        EVENTS: clear = write_data[8:0];
+        IRQ_ENABLE: irq_enable_next = write_data[8:0];
         default: begin
         end
       endcase
@@ -143,7 +148,7 @@ module register_file
   // Events: a new event wins over its clear
   assign core_reset_event = core_in_reset && !core_in_reset_q;
   assign events_cleared = events_q & ~clear;
-  assign events_next = events_cleared | {core_reset_event, coef_access_error, core_event};
+  assign events_next = events_cleared | {core_event[6:5], core_reset_event, coef_access_error, core_event[4:0]};
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -181,8 +186,8 @@ module register_file
       CTRL: read_data[1:0] = {shadow_next.ks_enable, shadow_next.sp_enable};
       COMMIT: read_data[0] = commit_busy;
       STATUS: read_data[4:0] = {core_in_reset, ks_busy, sp_busy, coef_pending, commit_busy};
-      EVENTS: read_data[6:0] = events_cleared;
-      IRQ_ENABLE: read_data[6:0] = irq_enable_next;
+      EVENTS: read_data[6:0] = events_cleared[6:0];
+      IRQ_ENABLE: read_data[6:0] = irq_enable_next[6:0];
       CHIRP_LENGTH: read_data[7:0] = shadow_next.chirp_pairs_m1;
       FRAME_LENGTH: read_data[6:0] = shadow_next.frame_chirps_m1;
       SP_P0: read_data = shadow_next.p0;
@@ -197,6 +202,17 @@ module register_file
     endcase
   end
 
+  // Bits 8:7 of EVENTS and IRQ_ENABLE in the same read view
+  always_comb begin
+    read_data_high = '0;
+    case (index)
+      EVENTS: read_data_high = events_cleared[8:7];
+      IRQ_ENABLE: read_data_high = irq_enable_next[8:7];
+      default: begin
+      end
+    endcase
+  end
+
   assign shadow_set = shadow_q;
   assign irq = irq_q;
 
diff --git a/rtl/sp_lane.sv b/rtl/sp_lane.sv
index 918faee..21fda3b 100644
--- a/rtl/sp_lane.sv
+++ b/rtl/sp_lane.sv
@@ -2,7 +2,9 @@
 // and rounds and saturates each component to Q1.15. We Booth-encode the phasor
 // on entry, compress each component's two products and a constant row in six
 // levels of 3:2 over two stages, add once and saturate. Every register holds
-// while advance is low.
+// while advance is low. saturated is high with a result whose I or Q the final
+// saturation changed (release 1.2); it is registered from the rounded sums, off
+// the path into the result register.
 module sp_lane
   import compressor_pkg::*;
 (
@@ -11,7 +13,8 @@ module sp_lane
   input  logic [31:0] sample,
   input  logic [15:0] cosine,
   input  logic [15:0] sine,
-  output logic [31:0] result
+  output logic [31:0] result,
+  output logic        saturated
 );
 
   localparam int COLUMNS = 33;
@@ -88,12 +91,19 @@ module sp_lane
     return value[KEPT-1] ? 16'h8000 : 16'h7fff;
   endfunction
 
+  // saturate() changes a rounded value unless its bits from Q1.15's sign bit
+  // (bit 15) up are all equal; high holds those bits
+  function automatic logic clipped(input logic [KEPT-16:0] high);
+    return high != '0 && high != '1;
+  endfunction
+
   logic [31:0]           sample_q;
   logic [12*DIGITS-1:0]  phasor_booth_q;
   logic [2*BITS_3-1:0]   tree_s2_q;
   logic [2*BITS_6-1:0]   tree_s3_q;
   logic [2*KEPT-1:0]     tree_s4_q;
   logic [31:0]           result_q;
+  logic                  saturated_q;
 
   logic [3*DIGITS-1:0]   cosine_digits;
   logic [3*DIGITS-1:0]   sine_digits;
@@ -227,9 +237,11 @@ module sp_lane
       tree_s3_q      <= tree_s3_next;
       tree_s4_q      <= tree_s4_next;
       result_q       <= {saturate(tree_s4_q[KEPT +: KEPT]), saturate(tree_s4_q[0 +: KEPT])};
+      saturated_q    <= clipped(tree_s4_q[KEPT + 15 +: KEPT - 15]) || clipped(tree_s4_q[15 +: KEPT - 15]);
     end
   end
 
   assign result = result_q;
+  assign saturated = saturated_q;
 
 endmodule
diff --git a/rtl/spectral_pass.sv b/rtl/spectral_pass.sv
index ac2666b..f00cf7c 100644
--- a/rtl/spectral_pass.sv
+++ b/rtl/spectral_pass.sv
@@ -36,6 +36,7 @@ module spectral_pass
   input  logic        ks_set_full,
 
   output logic        frame_done,
+  output logic        saturation,
   output logic        framing_error,
   output logic        busy
 );
@@ -75,7 +76,10 @@ module spectral_pass
   logic        lane_last;
   logic        lane_frame_end;
   logic [63:0] lane_result;
-  logic [66:0] out_data;
+  logic [LANES-1:0] lane_saturated;
+  logic        beat_saturated;
+  logic [67:0] out_data;
+  logic        saturation_q;
 
   // Branch clock gates
   clock_gate u_phasor_gate (
@@ -207,7 +211,8 @@ module spectral_pass
       .sample(lane_sample),
       .cosine(lane_cosine),
       .sine(lane_sine),
-      .result(result)
+      .result(result),
+      .saturated(lane_saturated[lane])
     );
 
     if (LANES == 1) begin : g_serial
@@ -225,6 +230,7 @@ module spectral_pass
       logic [15:0] odd_cosine_q;
       logic [15:0] odd_sine_q;
       logic [31:0] even_result_q;
+      logic        even_saturated_q;
 
       always_ff @(posedge phasor_clk) begin
         even_turn_q <= generator_issue;
@@ -260,28 +266,40 @@ module spectral_pass
         end
       end
 
+      // Release 1.2: the even sample's saturation flag waits beside it
+      always_ff @(posedge lane_clk) begin
+        if (advance) begin
+          even_saturated_q <= lane_saturated[0];
+        end
+      end
+
       assign lane_sample = lane_odd ? odd_sample_q : skid_data[31:0];
       assign lane_cosine = lane_odd ? odd_cosine_q : even_cosine;
       assign lane_sine = lane_odd ? odd_sine_q : even_sine;
       assign lane_result = {result, even_result_q};
+      assign beat_saturated = lane_saturated[0] || even_saturated_q;
     end else begin : g_parallel
       assign cordic_phase = phase[lane];
       assign lane_sample = skid_data[32*lane +: 32];
       assign lane_cosine = cosine;
       assign lane_sine = sine;
       assign lane_result[32*lane +: 32] = result;
+      if (lane == 1) begin : g_flags
+        assign beat_saturated = lane_saturated[1] || lane_saturated[0];
+      end
     end
   end
 
-  // Output skid (S6); the lanes advance on its registered ready
+  // Output skid (S6); the lanes advance on its registered ready. Release 1.2
+  // carries the beat's saturation flag in bit 67.
   stream_skid #(
-    .WIDTH(67)
+    .WIDTH(68)
   ) u_out_skid (
     .clk(clk),
     .reset(reset),
     .in_valid(lane_valid),
     .in_ready(advance),
-    .in_data({lane_frame_end, lane_first, lane_last, lane_result}),
+    .in_data({beat_saturated, lane_frame_end, lane_first, lane_last, lane_result}),
     .out_valid(out_tvalid),
     .out_ready(out_tready),
     .out_data(out_data)
@@ -291,6 +309,18 @@ module spectral_pass
   assign out_tuser = out_data[65];
   assign out_tlast = out_data[64];
 
+  // Release 1.2: a pulse the cycle after a flagged beat moves at the output,
+  // as frame_done is made in the controller
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturation_q <= 1'b0;
+    end else begin
+      saturation_q <= out_tvalid && out_tready && out_data[67];
+    end
+  end
+
+  assign saturation = saturation_q;
+
   // The port ready and the skid's own ready track the same occupancy
   assert property (@(posedge clk) disable iff (reset !== 1'b0) in_ready |-> skid_in_ready);
 
diff --git a/rtl/windermere.sv b/rtl/windermere.sv
index d3584f9..318a362 100644
--- a/rtl/windermere.sv
+++ b/rtl/windermere.sv
@@ -77,9 +77,11 @@ module windermere
   logic [23:0] coef_read_taps;
 
   logic        sp_frame_done;
+  logic        sp_saturation;
   logic        sp_framing_error;
   logic        sp_busy;
   logic        ks_frame_done;
+  logic        ks_saturation;
   logic        ks_framing_error;
   logic        ks_range_error;
   logic        ks_busy;
@@ -138,9 +140,11 @@ module windermere
     .coef_refused(coef_refused),
     .coef_read_taps(coef_read_taps),
     .sp_frame_done(sp_frame_done),
+    .sp_saturation(sp_saturation),
     .sp_framing_error(sp_framing_error),
     .sp_busy(sp_busy),
     .ks_frame_done(ks_frame_done),
+    .ks_saturation(ks_saturation),
     .ks_framing_error(ks_framing_error),
     .ks_range_error(ks_range_error),
     .ks_busy(ks_busy)
@@ -169,6 +173,7 @@ module windermere
     .ks_set_data(ks_set_data),
     .ks_set_full(ks_set_full),
     .frame_done(sp_frame_done),
+    .saturation(sp_saturation),
     .framing_error(sp_framing_error),
     .busy(sp_busy)
   );
@@ -204,6 +209,7 @@ module windermere
     .coef_refused(coef_refused),
     .coef_read_taps(coef_read_taps),
     .frame_done(ks_frame_done),
+    .saturation(ks_saturation),
     .framing_error(ks_framing_error),
     .range_error(ks_range_error),
     .busy(ks_busy)
