// What the testbench knows of the block: committed sets, registers, events
// and the expected output streams
`timescale 1ns/1ps
package windermere_scoreboard;
  import windermere_tb_pkg::*;
  import windermere_model::*;

  typedef enum int {PASS_OFF, PASS_HUNT, PASS_RUN} pass_state_t;

  typedef struct {
    int          frame;
    int          chirp;
    int          beat;
    logic [63:0] data;
    bit          last;
    bit          user;
    longint      accept_cycle;
  } spectral_expect_t;

  class scoreboard;

    // Time base, kept up to date by the bench
    real     period_ns = 0.709;
    real     hclk_period_ns = 2.5;
    longint  cycle = 0;

    // Reset state
    bit      core_in_reset = 1;
    bit      fabric_in_reset = 1;
    longint  core_reset_cycle = 0;
    realtime core_reset_fall = 0.0;
    realtime core_reset_rise = -1000.0;
    realtime fabric_reset_fall = 0.0;
    realtime fabric_release = -1000.0;

    // Sets
    set_t sets[$];
    set_t shadow;
    int   core_sets[$];
    int   pending_set = -1;

    // Commit pending as the fabric shows it: 0 clear, 2 unknown
    int      commit_view = 0;
    realtime commit_write_time = -1000.0;

    // Coefficients
    logic [31:0] staged[3];
    bit          staged_known[3];
    logic [11:0] coef_table [128][8];
    bit          coef_loaded [128];

    // Events and irq
    logic [6:0] irq_enable = '0;
    realtime    irq_settle_until = 0.0;
    event_bit   events_model[EVENT_COUNT];

    // STATUS busy bits that a test expects (2 when free)
    int expect_sp_busy = 2;
    int expect_ks_busy = 2;

    // Keystone output port as last sampled
    bit ks_out_valid = 0;
    bit ks_sink_stalled = 0;

    // Spectral pass
    pass_state_t      sp_state = PASS_OFF;
    int               sp_chirp = 0;
    int               sp_beat = 0;
    spectral_frame    sp_frames[$];
    spectral_frame    sp_in_frame;
    spectral_expect_t sp_expected[$];
    bit               sp_out_checked = 0;
    longint           sp_accepted = 0;
    longint           sp_moved = 0;
    longint           sp_last_activity = 0;

    // Keystone pass
    pass_state_t   ks_state = PASS_OFF;
    int            ks_chirp = 0;
    int            ks_beat = 0;
    spectral_frame ks_sets[$];
    keystone_frame ks_in_frame;
    keystone_frame ks_out_frames[$];
    int            ks_frame_count = 0;
    int            ks_out_chirp = 0;
    int            ks_out_beat = 0;
    bit            ks_out_checked = 0;
    longint        ks_accepted = 0;
    longint        ks_moved = 0;
    longint        ks_last_activity = 0;

    bit      verbose = 0;

    // Figures
    bit      measure = 0;
    int      sp_latency_max = 0;
    int      ks_latency_max = 0;
    longint  sp_chirp_start[$];
    longint  ks_chirp_start[$];
    realtime first_ks_output_time = -1.0;
    realtime last_sp_input_time = -1.0;

    function new();
      for (int b = 0; b < EVENT_COUNT; b++)
        events_model[b] = new();
      for (int p = 0; p < 128; p++)
        coef_loaded[p] = 0;
      shadow = reset_set();
      sets.push_back(reset_set());
      core_sets.push_back(0);
    endfunction

    //------------------------------------------------------------------------
    // Sets
    //------------------------------------------------------------------------

    function string set_text(input set_t s);
      return $sformatf("sp %0b ks %0b N %0d M %0d p0 %h s0 %h s1 %h q %h c0 %h c1 %h c2 %h",
                       s.sp_enable, s.ks_enable, 2 * s.pairs, s.chirps, s.p0, s.s0, s.s1, s.q,
                       s.c0, s.c1, s.c2);
    endfunction

    // Sets that the core may hold, the one in flight included
    function void possible_sets(output int list[$]);
      list = core_sets;
      if (pending_set >= 0)
        list.push_back(pending_set);
    endfunction

    function bit may_enable(input bit keystone);
      int list[$];
      possible_sets(list);
      foreach (list[i])
        if (keystone ? sets[list[i]].ks_enable : sets[list[i]].sp_enable)
          return 1;
      return 0;
    endfunction

    // Register writes that load a whole set, or only what differs
    function void set_writes(input set_t s, input bit changes_only,
                             output logic [11:0] addrs[$], output logic [31:0] values[$]);
      logic [11:0] a[$];
      logic [31:0] v[$];
      logic [31:0] old[$];
      int order[$];
      a = '{CTRL, CHIRP_LENGTH, FRAME_LENGTH, SP_P0, SP_S0, SP_S1, SP_Q, KS_C0, KS_C1, KS_C2};
      v = '{{30'd0, s.ks_enable, s.sp_enable}, 32'(s.pairs - 1), 32'(s.chirps - 1),
            s.p0, s.s0, s.s1, s.q, s.c0, s.c1, s.c2};
      old = '{{30'd0, shadow.ks_enable, shadow.sp_enable}, 32'(shadow.pairs - 1),
              32'(shadow.chirps - 1), shadow.p0, shadow.s0, shadow.s1, shadow.q,
              shadow.c0, shadow.c1, shadow.c2};
      for (int i = 0; i < 10; i++)
        order.push_back(i);
      order.shuffle();
      addrs.delete();
      values.delete();
      foreach (order[i])
        if (!changes_only || v[order[i]] != old[order[i]]) begin
          addrs.push_back(a[order[i]]);
          values.push_back(v[order[i]]);
        end
    endfunction

    // A commit has landed in the core
    function void commit_landed();
      set_t after;
      bit sp_was;
      bit ks_was;
      if (pending_set < 0)
        return;
      sp_was = 0;
      ks_was = 0;
      foreach (core_sets[i]) begin
        sp_was |= sets[core_sets[i]].sp_enable;
        ks_was |= sets[core_sets[i]].ks_enable;
      end
      after = sets[pending_set];
      core_sets.delete();
      core_sets.push_back(pending_set);
      pending_set = -1;
      if (sp_was && !after.sp_enable || ks_was && !after.ks_enable) begin
        ks_sets.delete();
        ks_waiting.delete();
        ks_waiting_cycle.delete();
      end
      if (sp_was && !after.sp_enable)
        sp_state = PASS_OFF;
      if (ks_was && !after.ks_enable) begin
        ks_state = PASS_OFF;
        ks_in_frame = null;
        foreach (ks_out_frames[i])
          ks_out_frames[i].aborted = 1;
      end
      if (!sp_was && after.sp_enable && sp_state == PASS_OFF)
        sp_state = PASS_HUNT;
      if (!ks_was && after.ks_enable && ks_state == PASS_OFF)
        ks_state = PASS_HUNT;
    endfunction

    // A status read showed the commit no longer pending
    function void commit_seen_clear();
      if (!core_in_reset && core_reset_rise < commit_write_time)
        commit_landed();
      commit_view = 0;
      pending_set = -1;
    endfunction

    //------------------------------------------------------------------------
    // Events
    //------------------------------------------------------------------------

    // An event raised in the core between first and last
    function void raise_event(input int b, input realtime first, input realtime last);
      if (fabric_in_reset)
        return;
      events_model[b].raise(first, last, first > fabric_release + 40.0);
    endfunction

    // Core reset as the fabric sees it: 0, 1, or 2 when it may be changing
    function int core_reset_view(input realtime t);
      if (t < core_reset_fall + 15.0 && t >= core_reset_fall)
        return 2;
      if (t < core_reset_rise + 18.5 && t >= core_reset_rise)
        return 2;
      if (t < fabric_release + 15.0)
        return 2;
      return core_in_reset ? 1 : 0;
    endfunction

    // Keystone pass idle for a coefficient access: 1 idle, 0 busy, 2 unknown
    function int keystone_idle_view();
      int list[$];
      bit any_on;
      bit all_on;
      possible_sets(list);
      any_on = 0;
      all_on = 1;
      foreach (list[i]) begin
        any_on |= sets[list[i]].ks_enable;
        all_on &= sets[list[i]].ks_enable;
      end
      if (all_on)
        return 0;
      if (any_on)
        return 2;
      if (ks_out_valid && ks_sink_stalled)
        return 0;
      if (ks_out_valid || ks_out_frames.size() != 0 || cycle < ks_last_activity + 200)
        return 2;
      return 1;
    endfunction

    // coef_access tells that a coefficient access is on the bus or has just
    // ended, so a refusal may be raising COEF_ACCESS_ERROR unseen
    function void irq_check(input logic irq, input bit coef_access, input bit irq_write);
      bit need;
      bit may;
      if (irq_write || $realtime <= irq_settle_until || $realtime <= fabric_release + 2.0 * hclk_period_ns)
        return;
      need = 0;
      may = 0;
      for (int b = 0; b < EVENT_COUNT; b++)
        if (irq_enable[b]) begin
          if (events_model[b].surely_set($realtime - hclk_period_ns) && irq !== 1'b1)
            $display("EVENTS bit %0d should hold irq high: value %0d, %0d pending, first latest %0.3f",
                     b, events_model[b].value, events_model[b].latest.size(),
                     events_model[b].latest.size() ? events_model[b].latest[0] : 0.0);
          need |= events_model[b].surely_set($realtime - hclk_period_ns);
          may |= events_model[b].maybe_set($realtime) || b == COEF_ACCESS_ERROR && coef_access;
        end
      if (need && irq !== 1'b1)
        bench_fail($sformatf("irq low with an enabled event set (IRQ_ENABLE 0x%02x)", irq_enable));
      if (!may && irq !== 1'b0)
        bench_fail("irq high with no enabled event set");
    endfunction

    //------------------------------------------------------------------------
    // Resets
    //------------------------------------------------------------------------

    function void forget_core();
      sp_expected.delete();
      sp_out_checked = 0;
      sp_state = PASS_OFF;
      sp_in_frame = null;
      ks_state = PASS_OFF;
      ks_sets.delete();
      ks_waiting.delete();
      ks_waiting_cycle.delete();
      ks_in_frame = null;
      ks_out_frames.delete();
      ks_out_chirp = 0;
      ks_out_beat = 0;
      ks_out_checked = 0;
    endfunction

    function void core_reset_asserted();
      core_in_reset = 1;
      core_reset_cycle = cycle;
      core_reset_fall = $realtime;
      forget_core();
      core_sets.delete();
      core_sets.push_back(0);
      pending_set = -1;
      if (commit_view != 0)
        commit_view = 2;
      for (int b = 0; b < EVENT_COUNT; b++)
        events_model[b].make_uncertain();
      raise_event(CORE_RESET, $realtime, $realtime);
    endfunction

    function void core_reset_released();
      core_in_reset = 0;
      core_reset_rise = $realtime;
    endfunction

    function void fabric_reset_asserted();
      fabric_in_reset = 1;
      fabric_reset_fall = $realtime;
      for (int b = 0; b < EVENT_COUNT; b++)
        events_model[b].wipe();
      shadow = reset_set();
      irq_enable = '0;
      if (pending_set >= 0)
        core_sets.push_back(pending_set);
      pending_set = -1;
      commit_view = 0;
      foreach (staged_known[r])
        staged_known[r] = 0;
    endfunction

    function void fabric_reset_released();
      fabric_in_reset = 0;
      fabric_release = $realtime;
    endfunction

    //------------------------------------------------------------------------
    // Streams
    //------------------------------------------------------------------------

    function logic [31:0] random_sample();
      logic [15:0] i;
      logic [15:0] q;
      int style;
      style = $urandom_range(9);
      if (style == 0) begin
        i = $urandom_range(1) ? 16'h7fff : 16'h8000;
        q = $urandom_range(1) ? 16'h7fff : 16'h8000;
      end else if (style < 4) begin
        i = 16'($urandom_range(4000)) - 16'd2000;
        q = 16'($urandom_range(4000)) - 16'd2000;
      end else begin
        i = 16'($urandom);
        q = 16'($urandom);
      end
      return {q, i};
    endfunction

    // Beats of one frame, with framing flaws on request
    function void make_frame(input int pairs, input int chirps, input int flaws, output beat_t beats[$]);
      beat_t b;
      beats.delete();
      for (int m = 0; m < chirps; m++)
        for (int i = 0; i < pairs; i++) begin
          b.data = {random_sample(), random_sample()};
          b.last = i == pairs - 1;
          b.user = m == 0 && i == 0;
          if ((flaws & FLAW_NO_LAST) && m == 0 && i == pairs - 1)
            b.last = 0;
          if ((flaws & FLAW_EXTRA_LAST) && m == chirps - 1 && i == 0 && pairs > 1)
            b.last = 1;
          if ((flaws & FLAW_LATE_USER) && m == chirps - 1 && i == pairs - 1 && (chirps > 1 || pairs > 1))
            b.user = 1;
          if ((flaws & FLAW_NO_USER) && m == 0 && i == 0)
            b.user = 0;
          beats.push_back(b);
        end
    endfunction

    // Beats that carry no frame start, with a chirp end now and then
    function void make_junk(input int count, output beat_t beats[$]);
      beat_t b;
      beats.delete();
      for (int i = 0; i < count; i++) begin
        b.data = {random_sample(), random_sample()};
        b.last = $urandom_range(7) == 0;
        b.user = 0;
        beats.push_back(b);
      end
    endfunction

    function void start_spectral_frame(input bit keystone_start);
      int list[$];
      int chosen[$];
      spectral_frame f;
      possible_sets(list);
      foreach (list[i])
        if (sets[list[i]].sp_enable)
          chosen.push_back(list[i]);
      if (chosen.size() == 0)
        bench_fail("spectral frame started with no enabled set");
      f = new();
      f.number = sp_frames.size();
      f.candidates = chosen;
      f.pairs = sets[chosen[0]].pairs;
      f.chirps = sets[chosen[0]].chirps;
      f.ks_enable = sets[chosen[0]].ks_enable;
      foreach (chosen[i])
        if (sets[chosen[i]].pairs != f.pairs || sets[chosen[i]].chirps != f.chirps
            || sets[chosen[i]].ks_enable != f.ks_enable)
          bench_fail("testbench: a frame start may meet sets of different framing");
      sp_frames.push_back(f);
      sp_in_frame = f;
      if (verbose)
        $display("%0.3f ns: spectral frame %0d starts, %0d sets possible, first %0d",
                 $realtime, f.number, chosen.size(), chosen[0]);
      if (f.ks_enable) begin
        if (ks_sets.size() - int'(keystone_start) >= 4)
          bench_fail($sformatf("spectral frame %0d started with four sets already waiting for the keystone pass",
                               f.number));
        ks_sets.push_back(f);
        keystone_release_waiting();
      end
    endfunction

    // Whether a keystone input beat would start a frame
    function bit keystone_would_start(input beat_t b);
      if (ks_state == PASS_RUN)
        return ks_chirp == 0 && ks_beat == 0;
      return b.user === 1'b1;
    endfunction

    // keystone_start tells that the keystone pass takes a set in the same
    // edge, which frees an entry of the queue
    function void spectral_accept(input beat_t b, input bit keystone_start);
      spectral_expect_t e;
      spectral_frame f;
      bit want_user;
      bit want_last;
      sp_accepted++;
      sp_last_activity = cycle;
      last_sp_input_time = $realtime;
      if (sp_state == PASS_OFF) begin
        if (!may_enable(0))
          bench_fail("spectral input beat accepted while the pass is disabled");
        sp_state = PASS_HUNT;
      end
      if (sp_state == PASS_HUNT) begin
        if (b.user !== 1'b1)
          return;
        sp_state = PASS_RUN;
        sp_chirp = 0;
        sp_beat = 0;
      end
      if (sp_chirp == 0 && sp_beat == 0)
        start_spectral_frame(keystone_start);
      f = sp_in_frame;
      want_user = sp_chirp == 0 && sp_beat == 0;
      want_last = sp_beat == f.pairs - 1;
      if (b.user !== want_user || b.last !== want_last)
        raise_event(SP_FRAMING_ERROR, $realtime, $realtime + 10.0);
      e.frame = f.number;
      e.chirp = sp_chirp;
      e.beat = sp_beat;
      e.data = b.data;
      e.last = want_last;
      e.user = want_user;
      e.accept_cycle = cycle + 1;
      sp_expected.push_back(e);
      sp_beat++;
      if (sp_beat == f.pairs) begin
        sp_beat = 0;
        sp_chirp++;
        if (sp_chirp == f.chirps)
          sp_chirp = 0;
      end
    endfunction

    function logic [63:0] spectral_model(input set_t s, input int chirp, input int beat,
                                         input logic [63:0] data);
      return {sp_correct(s.p0, s.s0, s.s1, s.q, 2 * beat + 1, chirp, data[63:32]),
              sp_correct(s.p0, s.s0, s.s1, s.q, 2 * beat, chirp, data[31:0])};
    endfunction

    // Beat offered on spec_out, checked when first seen and counted when it moves
    function void spectral_output(input logic [63:0] data, input logic last, input logic user,
                                  input logic ready);
      spectral_expect_t e;
      spectral_frame f;
      logic [63:0] want;
      if (!sp_out_checked) begin
        if (sp_expected.size() == 0)
          bench_fail($sformatf("spec_out offered a beat with none expected (%h)", data));
        e = sp_expected[0];
        f = sp_frames[e.frame];
        for (int i = f.candidates.size() - 1; i >= 0; i--) begin
          want = spectral_model(sets[f.candidates[i]], e.chirp, e.beat, e.data);
          if (want !== data && f.candidates.size() > 1)
            f.candidates.delete(i);
          else if (want !== data)
            bench_fail($sformatf("spec_out frame %0d chirp %0d beat %0d: expected %h, got %h (input %h, set %s)",
                                 e.frame, e.chirp, e.beat, want, data, e.data,
                                 set_text(sets[f.candidates[i]])));
        end
        if (last !== e.last || user !== e.user)
          bench_fail($sformatf("spec_out frame %0d chirp %0d beat %0d: tlast/tuser %b/%b, expected %b/%b",
                               e.frame, e.chirp, e.beat, last, user, e.last, e.user));
        sp_out_checked = 1;
        if (measure) begin
          if (int'(cycle - e.accept_cycle) > sp_latency_max)
            sp_latency_max = int'(cycle - e.accept_cycle);
          if (e.beat == 0)
            sp_chirp_start.push_back(cycle);
        end
      end
      if (ready === 1'b1) begin
        e = sp_expected.pop_front();
        sp_out_checked = 0;
        sp_moved++;
        sp_last_activity = cycle;
        if (e.last && e.chirp == sp_frames[e.frame].chirps - 1)
          raise_event(SP_FRAME_DONE, $realtime, $realtime + 3.0);
      end
    endfunction

    function void start_keystone_frame();
      spectral_frame from;
      from = ks_sets.pop_front();
      if (verbose)
        $display("%0.3f ns: keystone frame %0d starts with the set of spectral frame %0d",
                 $realtime, ks_frame_count, from.number);
      ks_in_frame = new(from, ks_frame_count);
      ks_frame_count++;
      ks_out_frames.push_back(ks_in_frame);
    endfunction

    // The input skid can take the first beats of a frame whose set the
    // spectral pass has not queued yet. They wait here until it does.
    beat_t  ks_waiting[$];
    longint ks_waiting_cycle[$];

    function void keystone_accept(input beat_t b);
      ks_accepted++;
      ks_last_activity = cycle;
      if (ks_waiting.size() == 0 && !(keystone_would_start(b) && ks_sets.size() == 0)) begin
        keystone_take(b, cycle + 1);
        return;
      end
      if (ks_state == PASS_OFF && !may_enable(1))
        bench_fail("keystone input beat accepted while the pass is disabled");
      ks_waiting.push_back(b);
      ks_waiting_cycle.push_back(cycle + 1);
      if (ks_waiting.size() > 4)
        bench_fail("keystone pass took a frame's beats before the spectral pass queued its set");
    endfunction

    function void keystone_release_waiting();
      while (ks_waiting.size() != 0) begin
        if (keystone_would_start(ks_waiting[0]) && ks_sets.size() == 0)
          return;
        keystone_take(ks_waiting.pop_front(), ks_waiting_cycle.pop_front());
      end
    endfunction

    function void keystone_take(input beat_t b, input longint taken_cycle);
      keystone_frame f;
      bit want_user;
      bit want_last;
      if (ks_state == PASS_OFF) begin
        if (!may_enable(1))
          bench_fail("keystone input beat accepted while the pass is disabled");
        ks_state = PASS_HUNT;
      end
      if (ks_state == PASS_HUNT) begin
        if (b.user !== 1'b1)
          return;
        ks_state = PASS_RUN;
        ks_chirp = 0;
        ks_beat = 0;
      end
      if (ks_chirp == 0 && ks_beat == 0)
        start_keystone_frame();
      f = ks_in_frame;
      want_user = ks_chirp == 0 && ks_beat == 0;
      want_last = ks_beat == f.pairs - 1;
      if (b.user !== want_user || b.last !== want_last)
        raise_event(KS_FRAMING_ERROR, $realtime, $realtime + 10.0);
      f.samples[ks_chirp][2 * ks_beat] = b.data[31:0];
      f.samples[ks_chirp][2 * ks_beat + 1] = b.data[63:32];
      ks_beat++;
      if (ks_beat == f.pairs) begin
        f.chirp_done_cycle[ks_chirp] = taken_cycle;
        for (int m = 0; m < f.chirps; m++)
          if ((m + 5 < f.chirps - 1 ? m + 5 : f.chirps - 1) == ks_chirp)
            foreach (f.source.candidates[i])
              if (range_in_chirp(sets[f.source.candidates[i]], f.pairs, m))
                events_model[KS_RANGE_ERROR].raise($realtime, $realtime + 20.0, 0);
        f.chirps_written++;
        ks_beat = 0;
        ks_chirp++;
        if (ks_chirp == f.chirps)
          ks_chirp = 0;
      end
    endfunction

    // Whether some tap of output chirp m lies outside the window. The reader
    // may flag it as soon as the chirp is enabled, long before the beat shows.
    function bit range_in_chirp(input set_t s, input int pairs, input int m);
      logic [39:0] position;
      int first;
      for (int n = 0; n < 2 * pairs; n++) begin
        position = ks_accumulator(s.c0, s.c1, s.c2, m, n);
        first = int'(position[39:32]) - 3;
        if (first < m - 5 || first + 7 > m + 5)
          return 1;
      end
      return 0;
    endfunction

    function logic [63:0] keystone_model(input set_t s, input keystone_frame f,
                                         input int chirp, input int beat, output bit range);
      logic [31:0] low;
      logic [31:0] high;
      logic range_low;
      logic range_high;
      low = ks_output(s.c0, s.c1, s.c2, f.chirps, chirp, 2 * beat, f.samples, coef_table, range_low);
      high = ks_output(s.c0, s.c1, s.c2, f.chirps, chirp, 2 * beat + 1, f.samples, coef_table, range_high);
      range = range_low || range_high;
      return {high, low};
    endfunction

    function void keystone_output(input logic [63:0] data, input logic last, input logic user,
                                  input logic ready);
      keystone_frame f;
      spectral_frame from;
      logic [63:0] want;
      int need;
      int ranges;
      int matched;
      bit range;
      if (ks_out_frames.size() == 0)
        bench_fail($sformatf("ks_out offered a beat with none expected (%h)", data));
      f = ks_out_frames[0];
      if (!ks_out_checked) begin
        from = f.source;
        need = ks_out_chirp + 5 < f.chirps - 1 ? ks_out_chirp + 5 : f.chirps - 1;
        if (f.chirp_done_cycle[need] < 0 || f.chirp_done_cycle[need] > cycle)
          bench_fail($sformatf("ks_out frame %0d chirp %0d beat %0d offered before input chirp %0d was written",
                               f.number, ks_out_chirp, ks_out_beat, need));
        ranges = 0;
        matched = 0;
        for (int i = from.candidates.size() - 1; i >= 0; i--) begin
          if (!sets[from.candidates[i]].ks_enable)
            continue;
          want = keystone_model(sets[from.candidates[i]], f, ks_out_chirp, ks_out_beat, range);
          if (want !== data && from.candidates.size() > 1)
            from.candidates.delete(i);
          else if (want !== data)
            bench_fail($sformatf("ks_out frame %0d chirp %0d beat %0d: expected %h, got %h (set %s)",
                                 f.number, ks_out_chirp, ks_out_beat, want, data,
                                 set_text(sets[from.candidates[i]])));
          else begin
            matched++;
            ranges += range;
          end
        end
        if (ranges != 0)
          events_model[KS_RANGE_ERROR].raise($realtime - 40.0 - (cycle - f.chirp_done_cycle[need]) * period_ns,
                                             $realtime, ranges == matched && !fabric_in_reset
                                             && $realtime > fabric_release + 80.0);
        if (last !== (ks_out_beat == f.pairs - 1) || user !== (ks_out_chirp == 0 && ks_out_beat == 0))
          bench_fail($sformatf("ks_out frame %0d chirp %0d beat %0d: tlast/tuser %b/%b",
                               f.number, ks_out_chirp, ks_out_beat, last, user));
        if (measure && ks_out_beat == 0) begin
          if (ks_out_chirp + 5 <= f.chirps - 1)
            if (int'(cycle - f.chirp_done_cycle[ks_out_chirp + 5]) - 3 > ks_latency_max)
              ks_latency_max = int'(cycle - f.chirp_done_cycle[ks_out_chirp + 5]) - 3;
          ks_chirp_start.push_back(cycle);
          if (first_ks_output_time < 0.0)
            first_ks_output_time = $realtime;
        end
        ks_out_checked = 1;
      end
      if (ready === 1'b1) begin
        ks_out_checked = 0;
        ks_moved++;
        ks_last_activity = cycle;
        ks_out_beat++;
        if (ks_out_beat == f.pairs) begin
          ks_out_beat = 0;
          ks_out_chirp++;
          if (ks_out_chirp == f.chirps) begin
            ks_out_chirp = 0;
            void'(ks_out_frames.pop_front());
            if (!f.aborted)
              raise_event(KS_FRAME_DONE, $realtime, $realtime + 3.0);
          end
        end
      end
    endfunction

    // After an abort, the keystone frames that were cut short end where they are
    function void drop_aborted();
      while (ks_out_frames.size() != 0 && ks_out_frames[0].aborted) begin
        void'(ks_out_frames.pop_front());
        ks_out_chirp = 0;
        ks_out_beat = 0;
        ks_out_checked = 0;
      end
    endfunction

    function bit outputs_done();
      return sp_expected.size() == 0 && ks_out_frames.size() == 0;
    endfunction

    //------------------------------------------------------------------------
    // Registers
    //------------------------------------------------------------------------

    function bit mapped(input logic [11:0] addr);
      if (addr >= COEF_BASE)
        return 1;
      case (addr)
        CTRL, COMMIT, STATUS, EVENTS, IRQ_ENABLE, CHIRP_LENGTH, FRAME_LENGTH,
        SP_P0, SP_S0, SP_S1, SP_Q, KS_C0, KS_C1, KS_C2:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    function bit shadow_register(input logic [11:0] addr);
      case (addr)
        CTRL, COMMIT, CHIRP_LENGTH, FRAME_LENGTH, SP_P0, SP_S0, SP_S1, SP_Q, KS_C0, KS_C1, KS_C2:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    function logic [31:0] sign_taps(input logic [11:0] low, input logic [11:0] high);
      return {{4{high[11]}}, high, {4{low[11]}}, low};
    endfunction

    // Expected response and wait states of a transfer, judged when it ended
    function void expected_response(input bit write, input logic [11:0] addr,
                                    input logic [31:0] wdata, input logic [2:0] size,
                                    input realtime t, output int result, output int waits);
      int core_view;
      int idle_view;
      result = EXPECT_OKAY;
      waits = WAITS_NONE;
      core_view = core_reset_view(t);
      if (size != 3'd2 || addr[1:0] != 2'b00 || !mapped(addr)) begin
        result = EXPECT_ERROR;
        waits = WAITS_ANY;
      end else if (addr >= COEF_BASE && (!write || addr[3:2] == 2'd3)) begin
        idle_view = keystone_idle_view();
        if (core_view == 1 || idle_view == 0)
          result = EXPECT_ERROR;
        else if (core_view == 2 || idle_view == 2)
          result = EXPECT_EITHER;
        waits = WAITS_ANY;
      end else if (addr >= COEF_BASE) begin
        if (core_view != 0 || keystone_idle_view() != 1)
          result = EXPECT_EITHER;
      end else if (write && addr == COMMIT && wdata[0]) begin
        if (core_view == 1)
          result = EXPECT_ERROR;
        else if (core_view == 2)
          result = EXPECT_EITHER;
      end
      if (write && shadow_register(addr) && commit_view != 0)
        waits = WAITS_ANY;
      if (t < fabric_release + 3.0 * hclk_period_ns)
        waits = WAITS_ANY;
    endfunction

    function void check_read(input logic [11:0] addr, input logic [31:0] data, input realtime t);
      logic [31:0] want;
      logic [31:0] mask;
      int view;
      int p;
      int r;
      want = '0;
      mask = '1;
      case (addr)
        CTRL:
          want = {30'd0, shadow.ks_enable, shadow.sp_enable};
        COMMIT:
          if (commit_view != 0)
            mask[0] = 0;
        STATUS: begin
          if (commit_view != 0)
            mask[COMMIT_PENDING] = 0;
          if (expect_sp_busy == 2)
            mask[SP_BUSY] = 0;
          else
            want[SP_BUSY] = expect_sp_busy[0];
          if (expect_ks_busy == 2)
            mask[KS_BUSY] = 0;
          else
            want[KS_BUSY] = expect_ks_busy[0];
          view = core_reset_view(t);
          if (view == 2)
            mask[CORE_IN_RESET] = 0;
          else
            want[CORE_IN_RESET] = view[0];
        end
        EVENTS: begin
          if (verbose)
            $display("%0.3f ns: EVENTS read 0x%08x, address phase ended %0.3f", $realtime, data, t);
          for (int b = 0; b < EVENT_COUNT; b++) begin
            if (data[b] === 1'b0 && events_model[b].surely_set(t))
              bench_fail($sformatf("EVENTS bit %0d read 0 after its event (EVENTS 0x%08x)", b, data));
            if (data[b] === 1'b1 && !events_model[b].maybe_set(t))
              bench_fail($sformatf("EVENTS bit %0d read 1 with no event (EVENTS 0x%08x)", b, data));
            events_model[b].observe(t, data[b]);
          end
          mask[EVENT_COUNT-1:0] = '0;
        end
        IRQ_ENABLE:
          want = {25'd0, irq_enable};
        CHIRP_LENGTH:
          want = 32'(shadow.pairs - 1);
        FRAME_LENGTH:
          want = 32'(shadow.chirps - 1);
        SP_P0:
          want = shadow.p0;
        SP_S0:
          want = shadow.s0;
        SP_S1:
          want = shadow.s1;
        SP_Q:
          want = shadow.q;
        KS_C0:
          want = shadow.c0;
        KS_C1:
          want = shadow.c1;
        KS_C2:
          want = shadow.c2;
        default: begin
          p = addr[10:4];
          r = addr[3:2];
          if (coef_loaded[p])
            want = sign_taps(coef_table[p][2 * r], coef_table[p][2 * r + 1]);
          else
            mask = '0;
        end
      endcase
      if ((data & mask) !== (want & mask))
        bench_fail($sformatf("read of 0x%03x returned 0x%08x, expected 0x%08x (mask 0x%08x)",
                             addr, data, want, mask));
    endfunction

    // A write that ended with OKAY changes the bench's copy
    function void apply_write(input logic [11:0] addr, input logic [31:0] data,
                              input ahb_response_t r);
      int p;
      int pair;
      case (addr)
        CTRL: begin
          shadow.sp_enable = data[0];
          shadow.ks_enable = data[1];
        end
        COMMIT:
          if (data[0]) begin
            sets.push_back(shadow);
            pending_set = sets.size() - 1;
            commit_view = 2;
            commit_write_time = r.done_time;
          end
        EVENTS: begin
          for (int b = 0; b < EVENT_COUNT; b++)
            if (data[b])
              events_model[b].clear(r.done_time);
          if (verbose)
            $display("%0.3f ns: EVENTS write 0x%08x done at %0.3f", $realtime, data, r.done_time);
          irq_settle_until = r.done_time + 2.0 * hclk_period_ns + 0.1;
        end
        IRQ_ENABLE: begin
          irq_enable = data[6:0];
          irq_settle_until = r.done_time + 2.0 * hclk_period_ns + 0.1;
        end
        CHIRP_LENGTH:
          shadow.pairs = int'(data[7:0]) + 1;
        FRAME_LENGTH:
          shadow.chirps = int'(data[6:0]) + 1;
        SP_P0:
          shadow.p0 = data;
        SP_S0:
          shadow.s0 = data;
        SP_S1:
          shadow.s1 = data;
        SP_Q:
          shadow.q = data;
        KS_C0:
          shadow.c0 = data;
        KS_C1:
          shadow.c1 = data;
        KS_C2:
          shadow.c2 = data;
        default:
          if (addr >= COEF_BASE) begin
            p = addr[10:4];
            pair = addr[3:2];
            if (pair < 3) begin
              staged[pair] = data;
              staged_known[pair] = 1;
            end else if (staged_known[0] && staged_known[1] && staged_known[2]) begin
              for (int w = 0; w < 3; w++) begin
                coef_table[p][2 * w] = staged[w][11:0];
                coef_table[p][2 * w + 1] = staged[w][27:16];
              end
              coef_table[p][6] = data[11:0];
              coef_table[p][7] = data[27:16];
              coef_loaded[p] = 1;
            end else
              coef_loaded[p] = 0;
          end
      endcase
    endfunction

    // Judge one finished transfer. A negative expectation means the bench's
    // own prediction.
    function void settle_transfer(input bit write, input logic [11:0] addr,
                                  input logic [31:0] wdata, input logic [2:0] size,
                                  input int want_result, input int want_waits,
                                  input ahb_response_t r);
      int auto_result;
      int auto_waits;
      bit core_access;
      if (r.result == RESULT_RESET)
        return;
      expected_response(write, addr, wdata, size, r.addr_time, auto_result, auto_waits);
      if (want_result < 0)
        want_result = auto_result;
      if (want_waits < 0)
        want_waits = auto_waits;
      if (want_result == EXPECT_OKAY && r.result != RESULT_OKAY
          || want_result == EXPECT_ERROR && r.result != RESULT_ERROR)
        bench_fail($sformatf("AHB %s of 0x%03x (size %0d) ended with %s",
                             write ? "write" : "read", addr, size,
                             r.result == RESULT_ERROR ? "ERROR" : "OKAY"));
      if (r.result == RESULT_OKAY && want_waits == WAITS_NONE && r.waits != 0)
        bench_fail($sformatf("AHB %s of 0x%03x took %0d wait states", write ? "write" : "read",
                             addr, r.waits));
      if (r.result == RESULT_OKAY && want_waits == WAITS_SOME && r.waits == 0)
        bench_fail($sformatf("AHB %s of 0x%03x took no wait state", write ? "write" : "read", addr));
      core_access = addr >= COEF_BASE && size == 3'd2 && addr[1:0] == 2'b00
                    && (!write || addr[3:2] == 2'd3);
      if (r.result == RESULT_ERROR && core_access) begin
        if (core_reset_view(r.addr_time) == 0)
          events_model[COEF_ACCESS_ERROR].raise(r.addr_time, r.done_time, 1);
        else if (!fabric_in_reset)
          events_model[COEF_ACCESS_ERROR].raise(r.addr_time, r.done_time, 0);
      end
      if (r.result == RESULT_ERROR && addr >= COEF_BASE && write && addr[3:2] != 2'd3)
        staged_known[addr[3:2]] = 0;
      if (r.result != RESULT_OKAY)
        return;
      // A shadow write held in wait states went through after the acknowledge
      if (write && shadow_register(addr) && r.waits > 0 && pending_set >= 0
          && r.addr_time > commit_write_time && r.addr_time > fabric_release + 3.0 * hclk_period_ns) begin
        commit_landed();
        commit_view = 0;
      end
      if (write)
        apply_write(addr, wdata, r);
      else
        check_read(addr, r.rdata, r.addr_time);
    endfunction

  endclass

endpackage
