diff --git a/model/windermere_model.sv b/model/windermere_model.sv
index 93a3459..2a43883 100644
--- a/model/windermere_model.sv
+++ b/model/windermere_model.sv
@@ -33,6 +33,13 @@ package windermere_model;
     return 16'(rounded);
   endfunction
 
+  // Where sat() changes the rounded value: [0] above 32767, [1] below -32768
+  function automatic logic [1:0] saturation(input longint value, input int unsigned shift);
+    longint rounded;
+    rounded = (value + (longint'(1) << (shift - 1))) >>> shift;
+    return {rounded < -32768, rounded > 32767};
+  endfunction
+
   // Spectral pass
   function automatic logic [31:0] sp_phase(input logic [31:0] p0, s0, s1, q,
                                            input int unsigned bin, input int unsigned chirp);
@@ -105,6 +112,24 @@ package windermere_model;
             round_saturate(in_i * cosine - in_q * sine, ROTATE_SHIFT)};
   endfunction
 
+  // Saturation of one output sample, I in bits 1:0 and Q in bits 3:2. The
+  // phasor's own limit is not counted, only the rotation's.
+  function automatic logic [3:0] sp_rotate_saturation(input logic [31:0] sample, input logic [31:0] phasor);
+    longint in_i, in_q, cosine, sine;
+    in_i = longint'($signed(sample[15:0]));
+    in_q = longint'($signed(sample[31:16]));
+    cosine = longint'($signed(phasor[15:0]));
+    sine = longint'($signed(phasor[31:16]));
+    return {saturation(in_i * sine + in_q * cosine, ROTATE_SHIFT),
+            saturation(in_i * cosine - in_q * sine, ROTATE_SHIFT)};
+  endfunction
+
+  function automatic logic [3:0] sp_saturation(input logic [31:0] p0, s0, s1, q,
+                                              input int unsigned bin, input int unsigned chirp,
+                                              input logic [31:0] sample);
+    return sp_rotate_saturation(sample, sp_phasor(sp_phase(p0, s0, s1, q, bin, chirp)));
+  endfunction
+
   function automatic logic [31:0] sp_correct(input logic [31:0] p0, s0, s1, q,
                                              input int unsigned bin, input int unsigned chirp,
                                              input logic [31:0] sample);
@@ -162,18 +187,31 @@ package windermere_model;
     return {round_saturate(sum_q, INTERPOLATE_SHIFT), round_saturate(sum_i, INTERPOLATE_SHIFT)};
   endfunction
 
+  function automatic logic [3:0] ks_interpolate_saturation(input logic [7:0][31:0] tap_sample,
+                                                           input logic [7:0][11:0] coefficient);
+    longint sum_i, sum_q, weight;
+    sum_i = 0;
+    sum_q = 0;
+    for (int t = 0; t < TAPS; t++) begin
+      weight = longint'($signed(coefficient[t]));
+      sum_i += weight * longint'($signed(tap_sample[t][15:0]));
+      sum_q += weight * longint'($signed(tap_sample[t][31:16]));
+    end
+    return {saturation(sum_q, INTERPOLATE_SHIFT), saturation(sum_i, INTERPOLATE_SHIFT)};
+  endfunction
+
   // A tap outside the window sets range_error even when it also lies outside
   // the frame.
-  function automatic logic [31:0] ks_output(input logic [31:0] c0, c1, c2,
-                                            input int unsigned frame_chirps,
-                                            input int unsigned chirp, input int unsigned bin,
-                                            ref logic [31:0] frame [][],
-                                            ref logic [11:0] coefficient_table [PHASES][TAPS],
-                                            output logic range_error);
+  function automatic void ks_taps(input logic [31:0] c0, c1, c2,
+                                  input int unsigned frame_chirps,
+                                  input int unsigned chirp, input int unsigned bin,
+                                  ref logic [31:0] frame [][],
+                                  ref logic [11:0] coefficient_table [PHASES][TAPS],
+                                  output logic [7:0][31:0] tap_sample,
+                                  output logic [7:0][11:0] coefficient,
+                                  output logic range_error);
     logic [39:0] position;
     logic [6:0] phase;
-    logic [7:0][31:0] tap_sample;
-    logic [7:0][11:0] coefficient;
     int first, k, distance;
 
     position = ks_accumulator(c0, c1, c2, chirp, bin);
@@ -191,8 +229,32 @@ package windermere_model;
       else if (k >= 0 && k < int'(frame_chirps))
         tap_sample[t] = frame[k][bin];
     end
+  endfunction
 
+  function automatic logic [31:0] ks_output(input logic [31:0] c0, c1, c2,
+                                            input int unsigned frame_chirps,
+                                            input int unsigned chirp, input int unsigned bin,
+                                            ref logic [31:0] frame [][],
+                                            ref logic [11:0] coefficient_table [PHASES][TAPS],
+                                            output logic range_error);
+    logic [7:0][31:0] tap_sample;
+    logic [7:0][11:0] coefficient;
+    ks_taps(c0, c1, c2, frame_chirps, chirp, bin, frame, coefficient_table, tap_sample, coefficient,
+            range_error);
     return ks_interpolate(tap_sample, coefficient);
   endfunction
 
+  function automatic logic [3:0] ks_saturation(input logic [31:0] c0, c1, c2,
+                                              input int unsigned frame_chirps,
+                                              input int unsigned chirp, input int unsigned bin,
+                                              ref logic [31:0] frame [][],
+                                              ref logic [11:0] coefficient_table [PHASES][TAPS]);
+    logic [7:0][31:0] tap_sample;
+    logic [7:0][11:0] coefficient;
+    logic range_error;
+    ks_taps(c0, c1, c2, frame_chirps, chirp, bin, frame, coefficient_table, tap_sample, coefficient,
+            range_error);
+    return ks_interpolate_saturation(tap_sample, coefficient);
+  endfunction
+
 endpackage
