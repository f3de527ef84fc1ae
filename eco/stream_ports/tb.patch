--- a/tb/windermere_tb.sv
+++ b/tb/windermere_tb.sv
@@ -2075,16 +2075,253 @@
 
   //--------------------------------------------------------------------------
 
+  // Handshakes just before each clk edge. With reset_watch set, a beat that
+  // may move at an edge while rst_n is low fails the run.
+  string   port_names[4] = '{"spec_in", "spec_out", "ks_in", "ks_out"};
+  bit      port_moves[4];
+  bit      reset_watch = 0;
+  int      reset_edges = 0;
+  realtime reset_fall = 0.0;
+
+  always @(negedge rst_n) begin
+    reset_edges = 0;
+    reset_fall = $realtime;
+  end
+
+  always @(posedge clk) begin
+    port_moves[0] = spec_in_tvalid === 1'b1 && spec_in_tready === 1'b1;
+    port_moves[1] = spec_out_tvalid === 1'b1 && spec_out_tready === 1'b1;
+    port_moves[2] = ks_in_tvalid === 1'b1 && ks_in_tready === 1'b1;
+    port_moves[3] = ks_out_tvalid === 1'b1 && ks_out_tready === 1'b1;
+    if (reset_watch && judge && rst_n === 1'b0) begin
+      bit may_move[4];
+      reset_edges++;
+      may_move[0] = spec_in_tvalid === 1'b1 && spec_in_tready !== 1'b0;
+      may_move[1] = spec_out_tvalid !== 1'b0 && spec_out_tready === 1'b1;
+      may_move[2] = ks_in_tvalid === 1'b1 && ks_in_tready !== 1'b0;
+      may_move[3] = ks_out_tvalid !== 1'b0 && ks_out_tready === 1'b1;
+      foreach (may_move[i])
+        if (may_move[i])
+          bench_fail($sformatf("%s beat moved at clk edge %0d with rst_n low (rst_n fell %0.3f ns before it)",
+                               port_names[i], reset_edges, $realtime - reset_fall));
+    end
+  end
+
+  // Wait for an edge at which every stream moves a beat. At one lane the
+  // input ports rest in every other cycle, and the outputs move in the other
+  // phase, so we wait for an edge at which both inputs move. The monitor
+  // samples at the edge itself, so we look 1 ps after it.
+  task automatic wait_streams_moving();
+    for (int i = 0; i < 4000; i++) begin
+      @(posedge clk);
+      #0.001;
+      if (port_moves[0] && port_moves[2] && (DUT_LANES == 1 || port_moves[1] && port_moves[3]))
+        return;
+    end
+    bench_fail("testbench: streams not all moving");
+  endtask
+
+  // Core resets at 16 phases of clk, in the cycle after an edge at which every
+  // stream moves or in the next, each held a little over 20 ns. The sources
+  // drop their frames in the reset, and each reset is followed by a commit
+  // and fresh frames.
+  task automatic run_reset_ports();
+    set_t s;
+    int phases;
+    realtime length;
+    realtime phase;
+    start(30.0);
+    load_coefficients(0);
+    s = base_set(16, 8);
+    keystone_scale(s, 1);
+    configure(s);
+    set_stream_rates(0, 100);
+    phases = 16;
+
+    // The release falls half a cycle off the edges
+    length = ($ceil(20.0 / period_ns) + 0.5) * period_ns;
+    reset_watch = 1;
+    for (int trial = 0; trial < 2 * phases; trial++) begin
+      push_frames(16, 8, 3, 1);
+
+      wait_streams_moving();
+      phase = (real'(trial / 2) + 0.5) * period_ns / real'(phases);
+      #(real'(trial % 2) * period_ns + phase - 0.001);
+
+      // Reset with both sources still offering
+      fork
+        core_reset(length);
+        begin
+          wait_cycles(8);
+          u_sp_source.flush();
+          u_ks_source.flush();
+        end
+      join
+
+      // Back in service with the set kept in the shadow registers
+      wait_core_ready();
+      expect_event(CORE_RESET, 1);
+      clear_events();
+      commit();
+    end
+    reset_watch = 0;
+
+    // Traffic after the last reset
+    push_frames(16, 8, 2, 1);
+    drain();
+  endtask
+
+  //--------------------------------------------------------------------------
+
+  // hclk edge that ends the data phase of the COMMIT write in flight
+  task automatic wait_commit_data_phase(output realtime data_end);
+    do
+      @(negedge hclk);
+    while (!(u_ahb.data_valid && u_ahb.data_phase.select && u_ahb.data_phase.write
+             && u_ahb.data_phase.addr == COMMIT && ahb_hready === 1'b1));
+    data_end = $realtime + hclk_period_ns / 2.0;
+  endtask
+
+  // One-beat frames, each offered alone 1 to 9 clk cycles after the data
+  // phase of a commit that changes the phase coefficients, in steps of an
+  // eighth of a cycle. The commit lands about 5 to 7 cycles after that phase,
+  // so some beats meet it at the edge that takes them.
+  task automatic run_commit_edge();
+    set_t s;
+    realtime data_end;
+    real offset;
+    start(30.0);
+    s = base_set(1, 1);
+    s.ks_enable = 0;
+    configure(s);
+    set_stream_rates(0, 100);
+    push_frame(0, 1, 1);
+    drain();
+
+    // Offset sweep, latency judged per beat
+    sb.measure = 1;
+    for (int step = 0; step <= 64; step++)
+      for (int trial = 0; trial < 2; trial++) begin
+        s.p0 = $urandom;
+        s.s0 = $urandom;
+        s.s1 = $urandom;
+        s.q = $urandom;
+        write_changes(s);
+        offset = 1.0 + real'(step) / 8.0;
+        sb.sp_latency_max = 0;
+        fork
+          commit();
+          begin
+            wait_commit_data_phase(data_end);
+            #(data_end + offset * period_ns - $realtime);
+            push_frame(0, 1, 1);
+          end
+        join
+        drain();
+        if (sb.sp_latency_max > SPECTRAL_LATENCY_LIMIT)
+          bench_fail($sformatf("spectral latency %0d cycles, above the limit of %0d, for a frame start offered %0.3f clk cycles after the data phase of a commit",
+                               sb.sp_latency_max, SPECTRAL_LATENCY_LIMIT, offset));
+      end
+    sb.measure = 0;
+  endtask
+
+  //--------------------------------------------------------------------------
+
+  // Commit of a set with the spectral pass disabled, with STATUS polled until
+  // the core has acknowledged it and every beat taken before it has come out. SP_BUSY
+  // reaches the fabric a few hclk cycles late, so a beat counts as held only
+  // once it was taken 20 ns before the read.
+  task automatic abort_spectral();
+    ahb_response_t r;
+    spectral_expect_t oldest;
+    longint acknowledge_cycle;
+    bit acknowledged;
+    real held_ns;
+    transfer(1, COMMIT, 32'h1, 3'd2, EXPECT_OKAY, WAITS_NONE, r);
+    acknowledged = 0;
+    for (int i = 0; i < 200; i++) begin
+      transfer(0, STATUS, '0, 3'd2, -1, -1, r);
+      if (sb.sp_expected.size() != 0) begin
+        oldest = sb.sp_expected[0];
+        held_ns = real'(cycle - oldest.accept_cycle) * period_ns - ($realtime - r.addr_time);
+        if (r.rdata[SP_BUSY] === 1'b0 && held_ns > 20.0)
+          bench_fail($sformatf("spectral frame %0d chirp %0d beat %0d taken at spec_in %0.1f ns before and not out, with STATUS.SP_BUSY read 0 after an abort",
+                               oldest.frame, oldest.chirp, oldest.beat, held_ns));
+      end
+      if (!acknowledged && r.result == RESULT_OKAY && r.rdata[COMMIT_PENDING] === 1'b0) begin
+        sb.commit_seen_clear();
+        acknowledged = 1;
+        acknowledge_cycle = cycle;
+      end
+      if (acknowledged && (sb.sp_expected.size() == 0 || cycle > acknowledge_cycle + 60))
+        break;
+    end
+    if (!acknowledged)
+      bench_fail("commit not acknowledged");
+    if (sb.sp_expected.size() != 0)
+      bench_fail($sformatf("spectral frame %0d chirp %0d beat %0d taken at spec_in before an abort landed never reached spec_out",
+                           sb.sp_expected[0].frame, sb.sp_expected[0].chirp, sb.sp_expected[0].beat));
+  endtask
+
+  // Aborts against full-rate traffic of short frames (N 2 to 8, M 1 to 3),
+  // the commit written at ten points spread over a frame
+  task automatic run_commit_abort();
+    set_t on;
+    set_t off;
+    int frames_before;
+    int frame_cycles;
+    start(30.0);
+    load_coefficients(0);
+    set_stream_rates(0, 100);
+    for (int pairs = 1; pairs <= 4; pairs++)
+      for (int chirps = 1; chirps <= 3; chirps++)
+        for (int step = 0; step < 10; step++) begin
+          on = base_set(pairs, chirps);
+          on.ks_enable = 0;
+          configure(on);
+          push_frames(pairs, chirps, 240 / (pairs * chirps), 0);
+
+          // Abort at a point of the frame
+          frames_before = sb.sp_frames.size();
+          wait_spectral_frames(frames_before + 3);
+          frame_cycles = pairs * chirps * (DUT_LANES == 1 ? 2 : 1);
+          #((real'(step) + 0.5) * real'(frame_cycles) * period_ns / 10.0);
+          off = on;
+          off.sp_enable = 0;
+          write_changes(off);
+          abort_spectral();
+          u_sp_source.flush();
+        end
+
+    // Enabled again, with both passes
+    on = base_set(4, 3);
+    keystone_scale(on, 1);
+    configure(on);
+    push_frames(4, 3, 6, 1);
+    drain();
+  endtask
+
+  //--------------------------------------------------------------------------
+
   task automatic run(input string name);
     case (name)
       "workload": run_workload();
       "random": run_random();
       "errors": run_errors();
       "coefficients": run_coefficients();
-      "reconfigure": run_reconfigure();
-      "short_frames": run_short_frames();
+      "reconfigure": begin
+        run_reconfigure();
+        run_commit_edge();
+      end
+      "short_frames": begin
+        run_short_frames();
+        run_commit_abort();
+      end
       "long_frames": run_long_frames();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_reset_ports();
+      end
       "fabric_reset": run_fabric_reset();
       "reset_sweep": run_reset_sweep();
       "reset_both": run_reset_both();
