diff --git a/design.json b/design.json
index 9ac7830..ced8956 100644
--- a/design.json
+++ b/design.json
@@ -89,7 +89,8 @@
       "+test=core_reset",
       "+test=fabric_reset",
       "+test=reset_sweep",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=saturation"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/windermere_scoreboard.sv b/tb/windermere_scoreboard.sv
index 051102c..4c441d2 100644
--- a/tb/windermere_scoreboard.sv
+++ b/tb/windermere_scoreboard.sv
@@ -50,10 +50,23 @@ package windermere_scoreboard;
     bit          coef_loaded [128];
 
     // Events and irq
-    logic [6:0] irq_enable = '0;
+    logic [8:0] irq_enable = '0;
     realtime    irq_settle_until = 0.0;
     event_bit   events_model[EVENT_COUNT];
 
+    // Low phase of clk, from the falling edge where the bench samples a beat
+    // to the rising edge where it moves
+    real        clk_low_ns = 0.355;
+
+    // Saturated beats that moved, by pass, lane, I or Q, and high or low
+    int         saturated_moves[2][2][2][2];
+
+    // Last EVENTS read, and the edge at which each bit was seen to rise
+    // between two reads one hclk cycle apart
+    realtime    events_read_time = -1000.0;
+    logic [31:0] events_read_data = '0;
+    realtime    events_rose[EVENT_COUNT];
+
     // STATUS busy bits that a test expects (2 when free)
     int expect_sp_busy = 2;
     int expect_ks_busy = 2;
@@ -70,6 +83,8 @@ package windermere_scoreboard;
     spectral_frame    sp_in_frame;
     spectral_expect_t sp_expected[$];
     bit               sp_out_checked = 0;
+    logic [7:0]       sp_out_saturation = '0;
+    bit               sp_out_saturation_sure = 0;
     longint           sp_accepted = 0;
     longint           sp_moved = 0;
     longint           sp_last_activity = 0;
@@ -85,6 +100,8 @@ package windermere_scoreboard;
     int            ks_out_chirp = 0;
     int            ks_out_beat = 0;
     bit            ks_out_checked = 0;
+    logic [7:0]    ks_out_saturation = '0;
+    bit            ks_out_saturation_sure = 0;
     longint        ks_accepted = 0;
     longint        ks_moved = 0;
     longint        ks_last_activity = 0;
@@ -101,8 +118,12 @@ package windermere_scoreboard;
     realtime last_sp_input_time = -1.0;
 
     function new();
-      for (int b = 0; b < EVENT_COUNT; b++)
+      for (int b = 0; b < EVENT_COUNT; b++) begin
         events_model[b] = new();
+        events_rose[b] = -1000.0;
+      end
+      events_model[SP_SATURATION].crossing_ns = 0.0;
+      events_model[KS_SATURATION].crossing_ns = 0.0;
       for (int p = 0; p < 128; p++)
         coef_loaded[p] = 0;
       shadow = reset_set();
@@ -216,6 +237,33 @@ package windermere_scoreboard;
       events_model[b].raise(first, last, first > fabric_release + 40.0);
     endfunction
 
+    // A saturated beat moved at the rising clk edge at time moved. The bit is
+    // set at an hclk edge from 3 hclk cycles to 10 hclk plus 5 clk cycles
+    // later. A read shows only what was set before its own edge, so earliest
+    // holds the first read edge that may show it.
+    function void raise_saturation(input int b, input realtime moved, input bit sure);
+      realtime first;
+      realtime last;
+      if (verbose)
+        $display("%0.3f ns: saturated beat moves at %s", $realtime,
+                 b == SP_SATURATION ? "spec_out" : "ks_out");
+      if (fabric_in_reset)
+        return;
+      first = moved + 4.0 * hclk_period_ns - 0.002;
+      last = moved + 10.0 * hclk_period_ns + 5.0 * period_ns + 0.002;
+      sure &= moved > fabric_release + 40.0 && core_reset_view(moved) == 0;
+      events_model[b].raise(first, last, sure);
+    endfunction
+
+    // Tally the saturated samples of a beat that moved
+    function void count_saturation(input int pass, input logic [7:0] flags);
+      for (int lane = 0; lane < 2; lane++)
+        for (int part = 0; part < 2; part++)
+          for (int side = 0; side < 2; side++)
+            if (flags[4 * lane + 2 * part + side])
+              saturated_moves[pass][lane][part][side]++;
+    endfunction
+
     // Core reset as the fabric sees it: 0, 1, or 2 when it may be changing
     function int core_reset_view(input realtime t);
       if (t < core_reset_fall + 15.0 && t >= core_reset_fall)
@@ -261,15 +309,25 @@ package windermere_scoreboard;
       may = 0;
       for (int b = 0; b < EVENT_COUNT; b++)
         if (irq_enable[b]) begin
-          if (events_model[b].surely_set($realtime - hclk_period_ns) && irq !== 1'b1)
+          // The saturation bits are judged to the edge. irq rises at the
+          // edge that sets the bit, half an hclk cycle before this check.
+          if (b >= SP_SATURATION) begin
+            if (events_model[b].sure_at($realtime) && irq !== 1'b1)
+              $display("EVENTS bit %0d should hold irq high: value %0d, %0d pending",
+                       b, events_model[b].value, events_model[b].latest.size());
+            need |= events_model[b].sure_at($realtime);
+            may |= events_model[b].maybe_at($realtime + 0.5 * hclk_period_ns);
+            continue;
+          end
+          if (events_model[b].sure_at($realtime - hclk_period_ns) && irq !== 1'b1)
             $display("EVENTS bit %0d should hold irq high: value %0d, %0d pending, first latest %0.3f",
                      b, events_model[b].value, events_model[b].latest.size(),
                      events_model[b].latest.size() ? events_model[b].latest[0] : 0.0);
-          need |= events_model[b].surely_set($realtime - hclk_period_ns);
-          may |= events_model[b].maybe_set($realtime) || b == COEF_ACCESS_ERROR && coef_access;
+          need |= events_model[b].sure_at($realtime - hclk_period_ns);
+          may |= events_model[b].maybe_at($realtime) || b == COEF_ACCESS_ERROR && coef_access;
         end
       if (need && irq !== 1'b1)
-        bench_fail($sformatf("irq low with an enabled event set (IRQ_ENABLE 0x%02x)", irq_enable));
+        bench_fail($sformatf("irq low with an enabled event set (IRQ_ENABLE 0x%03x)", irq_enable));
       if (!may && irq !== 1'b0)
         bench_fail("irq high with no enabled event set");
     endfunction
@@ -317,6 +375,7 @@ package windermere_scoreboard;
     function void fabric_reset_asserted();
       fabric_in_reset = 1;
       fabric_reset_fall = $realtime;
+      events_read_time = -1000.0;
       for (int b = 0; b < EVENT_COUNT; b++)
         events_model[b].wipe();
       shadow = reset_set();
@@ -482,6 +541,12 @@ package windermere_scoreboard;
               sp_correct(s.p0, s.s0, s.s1, s.q, 2 * beat, chirp, data[31:0])};
     endfunction
 
+    function logic [7:0] spectral_saturation(input set_t s, input int chirp, input int beat,
+                                             input logic [63:0] data);
+      return {sp_saturation(s.p0, s.s0, s.s1, s.q, 2 * beat + 1, chirp, data[63:32]),
+              sp_saturation(s.p0, s.s0, s.s1, s.q, 2 * beat, chirp, data[31:0])};
+    endfunction
+
     // Beat offered on spec_out, checked when first seen and counted when it moves
     function void spectral_output(input logic [63:0] data, input logic last, input logic user,
                                   input logic ready);
@@ -505,6 +570,16 @@ package windermere_scoreboard;
         if (last !== e.last || user !== e.user)
           bench_fail($sformatf("spec_out frame %0d chirp %0d beat %0d: tlast/tuser %b/%b, expected %b/%b",
                                e.frame, e.chirp, e.beat, last, user, e.last, e.user));
+
+        // Sets that explain the data may still differ in saturation
+        sp_out_saturation = spectral_saturation(sets[f.candidates[0]], e.chirp, e.beat, e.data);
+        sp_out_saturation_sure = 1;
+        foreach (f.candidates[i])
+          if ((spectral_saturation(sets[f.candidates[i]], e.chirp, e.beat, e.data) != 0)
+              != (sp_out_saturation != 0)) begin
+            sp_out_saturation |= spectral_saturation(sets[f.candidates[i]], e.chirp, e.beat, e.data);
+            sp_out_saturation_sure = 0;
+          end
         sp_out_checked = 1;
         if (measure) begin
           if (int'(cycle - e.accept_cycle) > sp_latency_max)
@@ -518,6 +593,10 @@ package windermere_scoreboard;
         sp_out_checked = 0;
         sp_moved++;
         sp_last_activity = cycle;
+        if (sp_out_saturation != 0) begin
+          raise_saturation(SP_SATURATION, $realtime + clk_low_ns, sp_out_saturation_sure);
+          count_saturation(0, sp_out_saturation);
+        end
         if (e.last && e.chirp == sp_frames[e.frame].chirps - 1)
           raise_event(SP_FRAME_DONE, $realtime, $realtime + 3.0);
       end
@@ -617,6 +696,12 @@ package windermere_scoreboard;
       return 0;
     endfunction
 
+    function logic [7:0] keystone_saturation(input set_t s, input keystone_frame f,
+                                             input int chirp, input int beat);
+      return {ks_saturation(s.c0, s.c1, s.c2, f.chirps, chirp, 2 * beat + 1, f.samples, coef_table),
+              ks_saturation(s.c0, s.c1, s.c2, f.chirps, chirp, 2 * beat, f.samples, coef_table)};
+    endfunction
+
     function logic [63:0] keystone_model(input set_t s, input keystone_frame f,
                                          input int chirp, input int beat, output bit range);
       logic [31:0] low;
@@ -637,6 +722,7 @@ package windermere_scoreboard;
       int need;
       int ranges;
       int matched;
+      logic [7:0] flags;
       bit range;
       if (ks_out_frames.size() == 0)
         bench_fail($sformatf("ks_out offered a beat with none expected (%h)", data));
@@ -649,6 +735,8 @@ package windermere_scoreboard;
                                f.number, ks_out_chirp, ks_out_beat, need));
         ranges = 0;
         matched = 0;
+        ks_out_saturation = '0;
+        ks_out_saturation_sure = 1;
         for (int i = from.candidates.size() - 1; i >= 0; i--) begin
           if (!sets[from.candidates[i]].ks_enable)
             continue;
@@ -662,6 +750,10 @@ package windermere_scoreboard;
           else begin
             matched++;
             ranges += range;
+            flags = keystone_saturation(sets[from.candidates[i]], f, ks_out_chirp, ks_out_beat);
+            ks_out_saturation |= flags;
+            if (flags == 0)
+              ks_out_saturation_sure = 0;
           end
         end
         if (ranges != 0)
@@ -684,6 +776,10 @@ package windermere_scoreboard;
       if (ready === 1'b1) begin
         ks_out_checked = 0;
         ks_moved++;
+        if (ks_out_saturation != 0) begin
+          raise_saturation(KS_SATURATION, $realtime + clk_low_ns, ks_out_saturation_sure);
+          count_saturation(1, ks_out_saturation);
+        end
         ks_last_activity = cycle;
         ks_out_beat++;
         if (ks_out_beat == f.pairs) begin
@@ -816,11 +912,16 @@ package windermere_scoreboard;
             if (data[b] === 1'b1 && !events_model[b].maybe_set(t))
               bench_fail($sformatf("EVENTS bit %0d read 1 with no event (EVENTS 0x%08x)", b, data));
             events_model[b].observe(t, data[b]);
+            if (data[b] === 1'b1 && events_read_data[b] === 1'b0
+                && t - events_read_time < 1.5 * hclk_period_ns)
+              events_rose[b] = t - hclk_period_ns;
           end
+          events_read_time = t;
+          events_read_data = data;
           mask[EVENT_COUNT-1:0] = '0;
         end
         IRQ_ENABLE:
-          want = {25'd0, irq_enable};
+          want = {23'd0, irq_enable};
         CHIRP_LENGTH:
           want = 32'(shadow.pairs - 1);
         FRAME_LENGTH:
@@ -872,14 +973,16 @@ package windermere_scoreboard;
           end
         EVENTS: begin
           for (int b = 0; b < EVENT_COUNT; b++)
-            if (data[b])
+            if (data[b]) begin
               events_model[b].clear(r.done_time);
+              events_read_data[b] = 1'b0;
+            end
           if (verbose)
             $display("%0.3f ns: EVENTS write 0x%08x done at %0.3f", $realtime, data, r.done_time);
           irq_settle_until = r.done_time + 2.0 * hclk_period_ns + 0.1;
         end
         IRQ_ENABLE: begin
-          irq_enable = data[6:0];
+          irq_enable = data[8:0];
           irq_settle_until = r.done_time + 2.0 * hclk_period_ns + 0.1;
         end
         CHIRP_LENGTH:
diff --git a/tb/windermere_tb.sv b/tb/windermere_tb.sv
index 7129f1c..61f8485 100644
--- a/tb/windermere_tb.sv
+++ b/tb/windermere_tb.sv
@@ -744,7 +744,7 @@ module windermere_tb;
     u_ahb.idle_percent = 20;
     u_ahb.other_wait_percent = 40;
     load_coefficients(1);
-    write_register(IRQ_ENABLE, 32'($urandom_range(127)));
+    write_register(IRQ_ENABLE, 32'($urandom_range(511)));
     for (int iteration = 0; iteration < iterations; iteration++) begin
       pairs = pairs_choice[$urandom_range(pairs_choice.size() - 1)];
       chirps = $urandom_range(3) == 0 ? $urandom_range(24, 12) : $urandom_range(8, 1);
@@ -1651,6 +1651,430 @@ module windermere_tb;
 
   //--------------------------------------------------------------------------
 
+  // A saturating sample for each kind: 0 I high, 1 I low, 2 Q high, 3 Q low.
+  // The spectral pass turns it by 45 degrees, and the keystone table adds the
+  // sample of chirp m-1 to that of chirp m at full weight.
+  function automatic logic [31:0] saturating_sample(input bit keystone, input int kind);
+    logic [15:0] high;
+    logic [15:0] low;
+    high = keystone ? 16'sd20000 : 16'h7fff;
+    low = keystone ? -16'sd20000 : 16'h8000;
+    case (kind)
+      0: return keystone ? {16'd0, high} : {low, high};
+      1: return keystone ? {16'd0, low} : {high, low};
+      2: return keystone ? {high, 16'd0} : {high, high};
+      default: return keystone ? {low, 16'd0} : {low, low};
+    endcase
+  endfunction
+
+  function automatic logic [31:0] quiet_sample(input bit keystone);
+    int limit;
+    limit = keystone ? 1000 : 2000;
+    return {16'($urandom_range(2 * limit)) - 16'(limit), 16'($urandom_range(2 * limit)) - 16'(limit)};
+  endfunction
+
+  int          no_marks[$];
+  logic [31:0] no_values[$];
+
+  // Mark of one saturated sample: chirp, beat, lane and kind
+  function automatic int mark(input int chirp, input int beat, input int lane, input int kind);
+    return ((chirp * 256 + beat) * 2 + lane) * 4 + kind;
+  endfunction
+
+  // Mark k carries value[k], where given, in place of a saturating sample
+  task automatic push_marked(input bit keystone, input int pairs, input int chirps, input int marks[$],
+                             input logic [31:0] value[$]);
+    beat_t beats[$];
+    beat_t b;
+    int chirp;
+    int beat;
+    int lane;
+    for (int m = 0; m < chirps; m++)
+      for (int i = 0; i < pairs; i++) begin
+        b.data = {quiet_sample(keystone), quiet_sample(keystone)};
+        b.last = i == pairs - 1;
+        b.user = m == 0 && i == 0;
+        beats.push_back(b);
+      end
+    foreach (marks[k]) begin
+      chirp = marks[k] / 2048;
+      beat = marks[k] / 8 % 256;
+      lane = marks[k] / 4 % 2;
+      if (keystone && chirp == 0)
+        bench_fail("testbench: a keystone mark needs chirp m-1");
+      for (int m = keystone ? chirp - 1 : chirp; m <= chirp; m++)
+        beats[m * pairs + beat].data[32 * lane +: 32] = k < value.size() ? value[k]
+                                                        : saturating_sample(keystone, marks[k] % 4);
+    end
+    foreach (beats[i])
+      if (keystone)
+        u_ks_source.push(beats[i]);
+      else
+        u_sp_source.push(beats[i]);
+  endtask
+
+  // EVENTS read on every hclk cycle while polling is set. With auto_clear
+  // the saturation bits are cleared as soon as a read shows them.
+  bit polling = 0;
+  bit auto_clear = 0;
+  int saturation_reads[2];
+
+  // Set for a pass whose last beat saturates. A read whose data phase ends 10
+  // or more hclk cycles after FRAME_DONE of that pass was set must show its
+  // saturation bit.
+  bit frame_done_promise[2];
+
+  task automatic poll_events();
+    int ids[$];
+    logic [31:0] writes[$];
+    bit is_write[$];
+    ahb_response_t r;
+    logic [31:0] data;
+    bit write;
+    realtime done_edge;
+    saturation_reads = '{0, 0};
+    while (polling || ids.size() != 0) begin
+      while (polling && ids.size() < 4) begin
+        ids.push_back(u_ahb.issue(1, NONSEQ, 0, EVENTS, 3'd2, '0));
+        is_write.push_back(0);
+        writes.push_back('0);
+      end
+      u_ahb.wait_done(ids.pop_front(), r);
+      write = is_write.pop_front();
+      data = writes.pop_front();
+      sb.settle_transfer(write, EVENTS, data, 3'd2, -1, -1, r);
+      if (write || r.result != RESULT_OKAY)
+        continue;
+      for (int pass = 0; pass < 2; pass++) begin
+        if (r.rdata[SP_SATURATION + pass] === 1'b1)
+          saturation_reads[pass]++;
+        done_edge = sb.events_rose[SP_FRAME_DONE + pass];
+        if (frame_done_promise[pass] && done_edge > 0.0
+            && r.done_time > done_edge + 10.0 * hclk_period_ns - 0.01
+            && r.rdata[SP_SATURATION + pass] !== 1'b1)
+          bench_fail($sformatf("EVENTS bit %0d clear in a read ending %0.1f ns after FRAME_DONE of its frame",
+                               SP_SATURATION + pass, r.done_time - done_edge));
+      end
+      if (auto_clear && r.rdata[KS_SATURATION:SP_SATURATION] != 0) begin
+        ids.push_back(u_ahb.issue(1, NONSEQ, 1, EVENTS, 3'd2, r.rdata & 32'h180));
+        is_write.push_back(1);
+        writes.push_back(r.rdata & 32'h180);
+      end
+    end
+  endtask
+
+  task automatic reset_rises();
+    foreach (sb.events_rose[b])
+      sb.events_rose[b] = -1000.0;
+  endtask
+
+  // One spectral and one keystone frame with the given marks, EVENTS polled
+  // throughout. With last_beat the pass's only mark is in its last beat, and
+  // the saturation bit is held against FRAME_DONE of the same pass.
+  task automatic saturation_case(input int pairs, input int chirps, input int sp_marks[$],
+                                 input int ks_marks[$], input bit last_beat = 0,
+                                 input logic [31:0] sp_values[$] = no_values,
+                                 input logic [31:0] ks_values[$] = no_values);
+    int moved_before[2];
+    realtime rise;
+    clear_events();
+    reset_rises();
+    moved_before[0] = saturated_total(0);
+    moved_before[1] = saturated_total(1);
+    frame_done_promise[0] = last_beat && sp_marks.size() != 0;
+    frame_done_promise[1] = last_beat && ks_marks.size() != 0;
+    polling = 1;
+    fork
+      poll_events();
+      begin
+        push_marked(0, pairs, chirps, sp_marks, sp_values);
+        push_marked(1, pairs, chirps, ks_marks, ks_values);
+        drain();
+        wait_cycles(60);
+        polling = 0;
+      end
+    join
+    frame_done_promise = '{0, 0};
+
+    // The bench's own count and the polled bit must agree
+    for (int pass = 0; pass < 2; pass++) begin
+      if ((saturated_total(pass) != moved_before[pass]) != (saturation_reads[pass] != 0))
+        bench_fail($sformatf("EVENTS bit %0d seen in %0d reads after %0d saturated beats",
+                             SP_SATURATION + pass, saturation_reads[pass],
+                             saturated_total(pass) - moved_before[pass]));
+      if (!last_beat || saturated_total(pass) == moved_before[pass])
+        continue;
+      if (sb.events_rose[SP_FRAME_DONE + pass] < 0.0 || sb.events_rose[SP_SATURATION + pass] < 0.0)
+        bench_fail("testbench: FRAME_DONE and saturation of a last beat not seen rising");
+      rise = sb.events_rose[SP_SATURATION + pass] - sb.events_rose[SP_FRAME_DONE + pass];
+      if (rise < -hclk_period_ns - 0.01 || rise > 8.0 * hclk_period_ns + 0.01)
+        bench_fail($sformatf("EVENTS bit %0d set %0.1f ns after FRAME_DONE of the same last beat",
+                             SP_SATURATION + pass, rise));
+    end
+  endtask
+
+  function automatic int saturated_total(input int pass);
+    int total;
+    total = 0;
+    foreach (sb.saturated_moves[, lane, part, side])
+      total += sb.saturated_moves[pass][lane][part][side];
+    return total;
+  endfunction
+
+  // Largest Q of a 45 degree sample with I = 32767 that still saturates I
+  function automatic logic [15:0] spectral_edge(input logic [31:0] phasor);
+    for (int q = -32768; q < 32768; q++)
+      if (windermere_model::sp_rotate_saturation({16'(q), 16'h7fff}, phasor) == 0)
+        return 16'(q - 1);
+    return '0;
+  endfunction
+
+  task automatic run_saturation();
+    set_t s;
+    set_t off;
+    logic [11:0] taps[8];
+    logic [15:0] edge_q;
+    int marks[$];
+    int pairs;
+    int moved_before[2];
+    start(30.0);
+
+    // Taps 2 and 3 of phase 0 at full weight, the rest zero
+    foreach (taps[t])
+      taps[t] = t == 2 || t == 3 ? 12'h7ff : 12'h000;
+    write_phase(0, taps);
+    complete_posted();
+    read_coefficients(0, 0);
+
+    // A 45 degree turn at every bin, and the keystone position m exactly
+    s = base_set(4, 6);
+    s.p0 = 32'h2000_0000;
+    s.s0 = '0;
+    s.s1 = '0;
+    s.q = '0;
+    s.c0 = 32'h0100_0000;
+    s.c1 = '0;
+    s.c2 = '0;
+    write_register(IRQ_ENABLE, 32'h180);
+    check_register(IRQ_ENABLE);
+    configure(s);
+    set_stream_rates(0, 100);
+
+    // Nothing saturates
+    saturation_case(4, 6, no_marks, no_marks);
+
+    // Each lane, I and Q, high and low, one beat in each pass
+    for (int lane = 0; lane < 2; lane++)
+      for (int kind = 0; kind < 4; kind++)
+        saturation_case(4, 6, {mark(kind % 6, (lane + kind) % 4, lane, kind)},
+                        {mark(1 + kind, (3 - kind) % 4, lane, kind)});
+
+    // The last beat of a frame, in each lane
+    for (int lane = 0; lane < 2; lane++) begin
+      saturation_case(4, 6, {mark(5, 3, lane, 2 * lane)}, no_marks, 1);
+      saturation_case(4, 6, no_marks, {mark(5, 3, 1 - lane, 2 * lane + 1)}, 1);
+      saturation_case(4, 6, {mark(5, 3, lane, 1)}, {mark(5, 3, lane, 3)}, 1);
+    end
+
+    // Saturated beats just ahead of the last one, whose flags may still be
+    // waiting for the previous toggle
+    saturation_case(4, 6, {mark(5, 1, 0, 0), mark(5, 3, 1, 1)}, {mark(5, 0, 1, 2), mark(5, 3, 0, 3)});
+    saturation_case(4, 6, {mark(5, 2, 1, 3), mark(5, 3, 0, 2)}, {mark(5, 2, 0, 0), mark(5, 3, 1, 1)});
+
+    // Just inside and just outside the range. At 45 degrees I = 32767 and
+    // Q = edge_q saturates and Q = edge_q + 1 does not. The keystone sums
+    // 16392 twice (rounded 32768) and 16391 twice (rounded 32766).
+    edge_q = spectral_edge(windermere_model::sp_phasor(s.p0));
+    saturation_case(4, 6, {mark(1, 1, 0, 0)}, {mark(2, 2, 1, 0)}, 0,
+                    {{edge_q + 16'd1, 16'h7fff}}, {{16'd0, 16'sd16391}});
+    saturation_case(4, 6, {mark(4, 2, 1, 0)}, {mark(3, 1, 0, 0)}, 0,
+                    {{edge_q, 16'h7fff}}, {{16'd0, 16'sd16392}});
+
+    // The phasor's limit at phase 0 is not a saturation
+    s.p0 = '0;
+    configure(s);
+    saturation_case(4, 6, {mark(0, 0, 0, 0), mark(2, 1, 1, 1), mark(3, 2, 0, 2), mark(5, 3, 1, 3)}, no_marks);
+    s.p0 = 32'h2000_0000;
+    configure(s);
+
+    // Back-pressure: the first beat waits at spec_out, and ks_out stops in
+    // the middle of a chirp of saturated beats
+    u_sp_sink.stall(300);
+    saturation_case(4, 6, {mark(0, 0, 1, 3)}, no_marks);
+    marks.delete();
+    for (int i = 1; i < 4; i++)
+      marks.push_back(mark(1, i, 0, 2));
+    fork
+      saturation_case(4, 6, no_marks, marks);
+      begin
+        while (sb.ks_out_chirp != 1)
+          @(negedge clk);
+        u_ks_sink.stall(300);
+      end
+    join
+    u_sp_sink.burst_length = 40;
+    u_ks_sink.burst_length = 40;
+    for (int k = 0; k < 4; k++)
+      saturation_case(4, 6, {mark(k + 1, k, k % 2, k)}, {mark(k + 2, 3 - k, 1 - k % 2, 3 - k)});
+    u_sp_sink.burst_length = 0;
+    u_ks_sink.burst_length = 0;
+
+    // Saturated beats 10 to 40 cycles apart while software clears the bits
+    // as it sees them, so flags meet toggles that are still in flight
+    pairs = 32;
+    s.pairs = pairs;
+    configure(s);
+    auto_clear = 1;
+    for (int k = 0; k < 2; k++) begin
+      marks.delete();
+      for (int beat = $urandom_range(9); beat < pairs * 6; beat += $urandom_range(40, 10))
+        marks.push_back(mark(beat / pairs, beat % pairs, $urandom_range(1), $urandom_range(3)));
+      saturation_case(pairs, 6, marks, no_marks, 0);
+      marks.delete();
+      for (int beat = pairs + $urandom_range(9); beat < pairs * 6; beat += $urandom_range(40, 10))
+        marks.push_back(mark(beat / pairs, beat % pairs, $urandom_range(1), $urandom_range(3)));
+      saturation_case(pairs, 6, no_marks, marks, 0);
+    end
+    auto_clear = 0;
+    s.pairs = 4;
+    configure(s);
+
+    // Abort with saturated beats held at both outputs: they still move
+    clear_events();
+    marks.delete();
+    for (int i = 0; i < 24; i++)
+      marks.push_back(mark(i / 4, i % 4, i % 2, i % 4));
+    u_sp_sink.stall(100000);
+    u_ks_sink.stall(100000);
+    push_marked(0, 4, 6, marks, no_values);
+    marks.delete();
+    for (int i = 4; i < 24; i++)
+      if (i / 4 % 2 == 1)
+        marks.push_back(mark(i / 4, i % 4, i % 2, 3 - i % 4));
+    push_marked(1, 4, 6, marks, no_values);
+    wait_source_empty(1);
+    while (spec_out_tvalid !== 1'b1 || ks_out_tvalid !== 1'b1)
+      @(posedge clk);
+    off = s;
+    off.sp_enable = 0;
+    off.ks_enable = 0;
+    write_changes(off);
+    commit();
+    moved_before[0] = saturated_total(0);
+    moved_before[1] = saturated_total(1);
+    expect_event(SP_SATURATION, 0);
+    expect_event(KS_SATURATION, 0);
+    u_sp_sink.stall(0);
+    u_ks_sink.stall(0);
+    drop_aborted();
+    wait_cycles(60);
+    if (saturated_total(0) == moved_before[0] || saturated_total(1) == moved_before[1])
+      bench_fail("testbench: no saturated beat moved after the abort");
+    expect_event(SP_SATURATION, 1);
+    expect_event(KS_SATURATION, 1);
+    configure(s);
+
+    // Core reset with saturated beats held: they never move. The spectral bit
+    // was set before and stays set.
+    saturation_case(4, 6, {mark(2, 2, 1, 1)}, no_marks);
+    marks.delete();
+    for (int i = 0; i < 24; i++)
+      marks.push_back(mark(i / 4, i % 4, 1, i % 4));
+    u_sp_sink.stall(100000);
+    u_ks_sink.stall(100000);
+    push_marked(0, 4, 6, marks, no_values);
+    marks.delete();
+    for (int i = 4; i < 24; i++)
+      if (i / 4 % 2 == 1)
+        marks.push_back(mark(i / 4, i % 4, 0, i % 4));
+    push_marked(1, 4, 6, marks, no_values);
+    wait_source_empty(1);
+    while (spec_out_tvalid !== 1'b1 || ks_out_tvalid !== 1'b1)
+      @(posedge clk);
+    fork
+      core_reset(60.0);
+      begin
+        wait_cycles(20);
+        u_sp_source.flush();
+        u_ks_source.flush();
+      end
+    join
+    u_sp_sink.stall(0);
+    u_ks_sink.stall(0);
+    wait_core_ready();
+    wait_cycles(60);
+    expect_event(SP_SATURATION, 1);
+    expect_event(KS_SATURATION, 0);
+    expect_event(CORE_RESET, 1);
+    clear_events();
+    configure(s);
+    saturation_case(4, 6, {mark(3, 1, 1, 2)}, {mark(4, 2, 0, 1)});
+
+    // Fabric reset: both bits and their enables clear, and beats that move
+    // while it lasts set nothing
+    expect_event(SP_SATURATION, 1);
+    expect_event(KS_SATURATION, 1);
+    if (irq !== 1'b1)
+      bench_fail("irq low with both saturation bits set and enabled");
+    fabric_reset(25.0);
+    check_all_registers();
+    if (irq !== 1'b0)
+      bench_fail("irq high after a fabric reset");
+    marks.delete();
+    for (int i = 0; i < 8; i++)
+      marks.push_back(mark(i / 4, i % 4, i % 2, i % 4));
+    u_sp_sink.stall(100000);
+    u_ks_sink.stall(100000);
+    push_marked(0, 4, 6, marks, no_values);
+    push_marked(1, 4, 6, {mark(1, 0, 0, 0), mark(1, 1, 1, 1), mark(1, 2, 0, 2), mark(1, 3, 1, 3)}, no_values);
+    wait_source_empty(1);
+    while (spec_out_tvalid !== 1'b1 || ks_out_tvalid !== 1'b1)
+      @(posedge clk);
+    moved_before[0] = saturated_total(0);
+    moved_before[1] = saturated_total(1);
+    fork
+      fabric_reset(80.0);
+      begin
+        #1.0;
+        u_sp_sink.stall(0);
+        u_ks_sink.stall(0);
+        wait_cycles(40);
+        if (saturated_total(0) == moved_before[0] || saturated_total(1) == moved_before[1])
+          bench_fail("testbench: no saturated beat moved in the fabric reset");
+      end
+    join
+    write_register(IRQ_ENABLE, 32'h180);
+    drain();
+    wait_cycles(60);
+    expect_event(SP_SATURATION, 0);
+    expect_event(KS_SATURATION, 0);
+    saturation_case(4, 6, {mark(5, 3, 0, 3)}, {mark(5, 3, 1, 0)}, 1);
+
+    // Clear one bit at a time, read back and irq from each bit alone
+    write_register(IRQ_ENABLE, 32'h080);
+    check_register(IRQ_ENABLE);
+    write_register(EVENTS, 32'h100);
+    expect_event(SP_SATURATION, 1);
+    expect_event(KS_SATURATION, 0);
+    write_register(EVENTS, 32'h07f);
+    expect_event(SP_SATURATION, 1);
+    write_register(IRQ_ENABLE, 32'h100);
+    write_register(EVENTS, 32'h080);
+    expect_event(SP_SATURATION, 0);
+    saturation_case(4, 6, no_marks, {mark(2, 0, 0, 1)});
+    write_register(IRQ_ENABLE, 32'h1ff);
+    check_register(IRQ_ENABLE);
+    clear_events();
+
+    // Every pass, lane, part and side seen at least once
+    foreach (sb.saturated_moves[pass, lane, part, side])
+      if (sb.saturated_moves[pass][lane][part][side] == 0)
+        bench_fail($sformatf("testbench: no saturated %s beat in lane %0d, %s %s",
+                             pass ? "keystone" : "spectral", lane, part ? "Q" : "I", side ? "low" : "high"));
+  endtask
+
+  //--------------------------------------------------------------------------
+
   task automatic run(input string name);
     case (name)
       "workload": run_workload();
@@ -1664,6 +2088,7 @@ module windermere_tb;
       "fabric_reset": run_fabric_reset();
       "reset_sweep": run_reset_sweep();
       "reset_both": run_reset_both();
+      "saturation": run_saturation();
       default: bench_fail({"unknown run ", name});
     endcase
     final_checks();
@@ -1676,6 +2101,7 @@ module windermere_tb;
     sb.verbose = $test$plusargs("verbose");
     sb.period_ns = period_ns;
     sb.hclk_period_ns = hclk_period_ns;
+    sb.clk_low_ns = period_ns - $floor(period_ns * 500.0 + 0.0001) / 1000.0;
     run(test);
     $display("BENCH PASS");
     $finish;
diff --git a/tb/windermere_tb_pkg.sv b/tb/windermere_tb_pkg.sv
index dbdd5d8..c1343e1 100644
--- a/tb/windermere_tb_pkg.sv
+++ b/tb/windermere_tb_pkg.sv
@@ -39,7 +39,9 @@ package windermere_tb_pkg;
   localparam int KS_RANGE_ERROR = 4;
   localparam int COEF_ACCESS_ERROR = 5;
   localparam int CORE_RESET = 6;
-  localparam int EVENT_COUNT = 7;
+  localparam int SP_SATURATION = 7;
+  localparam int KS_SATURATION = 8;
+  localparam int EVENT_COUNT = 9;
 
   // STATUS bits
   localparam int COMMIT_PENDING = 0;
@@ -169,9 +171,10 @@ package windermere_tb_pkg;
   // One EVENTS bit as the fabric may show it. An event raised in the core at
   // some time in [earliest, latest] lands in the register within the crossing
   // time. A landing near a clear, or one that a reset may have lost, leaves the
-  // bit unknown until a read settles it.
+  // bit unknown until a read settles it. The saturation bits are raised with
+  // the landing window itself and no crossing time.
   class event_bit;
-    static realtime crossing_ns = 25.0;
+    realtime crossing_ns = 25.0;
     realtime earliest[$];
     realtime latest[$];
     bit certain[$];
@@ -217,6 +220,27 @@ package windermere_tb_pkg;
       return 0;
     endfunction
 
+    // The same two questions without settling, for the irq check. It runs
+    // ahead of the reads still in their data phase, which must not find
+    // later landings already folded into value.
+    function bit sure_at(realtime now);
+      if (value == 1)
+        return 1;
+      foreach (latest[i])
+        if (certain[i] && latest[i] + crossing_ns < now)
+          return 1;
+      return 0;
+    endfunction
+
+    function bit maybe_at(realtime now);
+      if (value != 0)
+        return 1;
+      foreach (earliest[i])
+        if (earliest[i] < now)
+          return 1;
+      return 0;
+    endfunction
+
     // Write of 1 that takes effect at the edge at time now
     function void clear(realtime now);
       settle(now);
