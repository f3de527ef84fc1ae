// Control of the spectral pass
//
// Every decision about a beat is taken at the edge that accepts it at the port:
// whether it belongs to a frame, its position and expected flags, and which set
// its frame uses. A beat is accepted only when the phasor store holds a phasor
// that no earlier beat has claimed, so the generator and CORDICs run ahead and
// never stall. A commit that lands after the generator has started frames the
// input has not reached cuts the store back to the claimed phasors, at once at
// a frame boundary or else at the end of the current frame, and restarts the
// generator on the new set with the input held meanwhile.
module sp_ctrl
  import windermere_pkg::*;
#(
  parameter int LANES = 2,
  parameter int PHASOR_LATENCY = 10
) (
  input  logic        clk,
  input  logic        phasor_clk,
  input  logic        lane_clk,
  input  logic        reset,

  input  config_set_t core_set,
  input  logic        core_set_commit,

  // Input port and skid
  input  logic        in_tvalid,
  input  logic        in_tlast,
  input  logic        in_tuser,
  output logic        in_ready,
  output logic        accept,
  output logic        beat_keep,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_frame_end,
  input  logic        skid_valid,
  input  logic        skid_keep,
  input  logic        skid_first,
  input  logic        skid_last,
  input  logic        skid_frame_end,
  output logic        skid_pop,

  // Phase generator and phasor stores
  output logic        generator_restart,
  output logic        generator_issue,
  input  logic        generator_frame_end,
  output logic        phasor_write,
  output logic [3:0]  phasor_write_address,
  output logic [3:0]  phasor_read_address,

  // Lanes and output skid
  input  logic        advance,
  output logic        lane_odd,
  output logic        lane_valid,
  output logic        lane_first,
  output logic        lane_last,
  output logic        lane_frame_end,
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic        out_frame_end,

  // Set queue toward the keystone pass
  output logic        ks_set_push,
  output ks_set_t     ks_set_data,
  input  logic        ks_set_full,

  // Clock gate enables
  output logic        phasor_clock_enable,
  output logic        lane_clock_enable,

  // Events
  output logic        frame_done,
  output logic        framing_error,
  output logic        busy
);

  // At one lane a beat spends two cycles in the lane, even sample first, so
  // it leaves one stage later and the port and the generator take a beat at
  // most every other cycle.
  localparam bit SERIAL = LANES == 1;
  localparam int LANE_STAGES = SERIAL ? 6 : 5;
  localparam logic [4:0] STORE_DEPTH = 5'd16;

  logic        enabled_q;
  logic        hunting_q;
  logic        in_frame_q;
  logic [7:0]  beat_q;
  logic [6:0]  chirp_q;
  ks_set_t     frame_set_q;
  logic        push_q;
  logic        in_ready_q;
  logic [1:0]  skid_count_q;
  logic [1:0]  claims_q;
  logic [4:0]  phasor_count_q;
  logic [4:0]  outstanding_q;
  logic [3:0]  read_pointer_q;
  logic        stale_q;
  logic [4:0]  frames_ahead_q;
  logic        restart_q;
  logic        issue_q;
  logic        phasor_gate_q;
  logic        lane_gate_q;
  logic        frame_done_q;
  logic        framing_error_q;
  logic        busy_q;

  logic [PHASOR_LATENCY-1:0] phasor_valid_q;
  logic [LANE_STAGES-1:0]    lane_valid_q;
  logic [LANE_STAGES-1:0]    lane_first_q;
  logic [LANE_STAGES-1:0]    lane_last_q;
  logic [LANE_STAGES-1:0]    lane_frame_end_q;

  // Commits
  logic enable_commit;
  logic abort;

  assign enable_commit = core_set_commit && core_set.sp_enable && !enabled_q;
  assign abort = core_set_commit && !core_set.sp_enable && enabled_q;

  // Acceptance
  logic boundary;
  logic frame_start;
  logic mid_frame;
  logic keep;
  logic beat_is_last;
  logic chirp_is_last;

  logic keep_with_tuser;
  logic keep_without_tuser;

  // The port signals arrive late, so they only select among outcomes that are
  // worked out from registers. A beat accepted in the cycle of a commit
  // already uses the new set, so a frame start checks the committed enable
  // and an abort turns it away.
  assign accept = in_tvalid && in_ready_q;
  assign boundary = enabled_q && !in_frame_q;
  assign keep_with_tuser = in_ready_q && (in_frame_q || (boundary && core_set.sp_enable));
  assign keep_without_tuser = in_ready_q && (in_frame_q || (boundary && core_set.sp_enable && !hunting_q));
  assign keep = in_tvalid && (in_tuser ? keep_with_tuser : keep_without_tuser);
  assign frame_start = keep && !in_frame_q;
  assign mid_frame = keep && in_frame_q;

  // Outside a frame the next kept beat is beat 0 of chirp 0 of a new set
  assign beat_is_last = in_frame_q ? beat_q == frame_set_q.chirp_pairs_m1
                                   : core_set.chirp_pairs_m1 == '0;
  assign chirp_is_last = in_frame_q ? chirp_q == frame_set_q.frame_chirps_m1
                                    : core_set.frame_chirps_m1 == '0;

  assign beat_keep = keep;
  assign beat_first = !in_frame_q;
  assign beat_last = beat_is_last;
  assign beat_frame_end = beat_is_last && chirp_is_last;

  // Input state
  logic enabled_next;
  logic in_frame_next;

  always_comb begin
    enabled_next = enabled_q;
    if (abort) begin
      enabled_next = 1'b0;
    end else if (enable_commit) begin
      enabled_next = 1'b1;
    end

    in_frame_next = in_frame_q;
    if (abort) begin
      in_frame_next = 1'b0;
    end else if (keep) begin
      in_frame_next = !beat_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enabled_q <= 1'b0;
      hunting_q <= 1'b0;
      in_frame_q <= 1'b0;
    end else begin
      enabled_q <= enabled_next;
      in_frame_q <= in_frame_next;
      if (enable_commit) begin
        hunting_q <= 1'b1;
      end else if (frame_start) begin
        hunting_q <= 1'b0;
      end
    end
  end

  // Position of the next beat
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      beat_q <= '0;
      chirp_q <= '0;
    end else if (keep) begin
      if (beat_is_last) begin
        beat_q <= '0;
        chirp_q <= chirp_is_last ? '0 : chirp_q + 7'd1;
      end else begin
        beat_q <= beat_q + 8'd1;
      end
    end
  end

  // Frame set and keystone push
  logic push_next;

  assign push_next = frame_start && core_set.ks_enable;

  // Outside a frame the copy follows the committed set, so it holds the set of
  // a frame from its first beat on without waiting for the port.
  always_ff @(posedge clk) begin
    if (!in_frame_q) begin
      frame_set_q.chirp_pairs_m1 <= core_set.chirp_pairs_m1;
      frame_set_q.frame_chirps_m1 <= core_set.frame_chirps_m1;
      frame_set_q.c0 <= core_set.c0;
      frame_set_q.c1 <= core_set.c1;
      frame_set_q.c2 <= core_set.c2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push_next;
    end
  end

  assign ks_set_push = push_q;
  assign ks_set_data = frame_set_q;

  // Stale phasors and restarts
  logic restart_frame;
  logic regenerate;
  logic truncate;
  logic stale_next;
  logic frames_ahead;
  logic generator_cross;

  assign frames_ahead = frames_ahead_q != '0;
  assign generator_cross = issue_q && generator_frame_end;
  assign restart_frame = boundary && !abort && (stale_q || core_set_commit);
  assign regenerate = enable_commit || restart_frame;
  assign truncate = regenerate || abort;
  assign stale_next = !truncate && (stale_q || (core_set_commit && in_frame_q && frames_ahead));

  // Frames the generator has started and the input has not, for either
  // outcome at the port
  logic [4:0] frames_ahead_started;
  logic [4:0] frames_ahead_waiting;

  always_comb begin
    if (abort) begin
      frames_ahead_waiting = '0;
      frames_ahead_started = '0;
    end else if (regenerate) begin
      frames_ahead_waiting = 5'd1;
      frames_ahead_started = 5'd0;
    end else begin
      frames_ahead_waiting = frames_ahead_q + {4'd0, generator_cross};
      frames_ahead_started = frames_ahead_waiting - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_q <= 1'b0;
      restart_q <= 1'b0;
      frames_ahead_q <= '0;
    end else begin
      stale_q <= stale_next;
      restart_q <= regenerate;
      frames_ahead_q <= frame_start ? frames_ahead_started : frames_ahead_waiting;
    end
  end

  // Phasor credits
  logic       pop_keep;
  logic [1:0] kept_claims;
  logic [1:0] claims_next;
  logic [1:0] skid_count_next;
  logic [4:0] phasor_count_next;
  logic [4:0] outstanding_next;
  logic       issue_next;

  assign pop_keep = skid_valid && skid_keep && advance && (phasor_count_q != '0) && !lane_odd;
  assign skid_pop = pop_keep || (skid_valid && !skid_keep);
  assign phasor_write = phasor_valid_q[PHASOR_LATENCY-1];

  logic [1:0] claims_left;
  logic [1:0] skid_left;
  logic [4:0] phasors_left;

  assign claims_left = claims_q - {1'b0, pop_keep};
  assign skid_left = skid_count_q - {1'b0, skid_pop};
  assign phasors_left = phasor_count_q + {4'd0, phasor_write} - {4'd0, pop_keep};

  // A truncation keeps the phasors of beats already accepted into the current
  // frame. A frame start accepted at that edge belongs to the new set and waits.
  assign kept_claims = mid_frame ? claims_left + 2'd1 : claims_left;
  assign claims_next = keep ? claims_left + 2'd1 : claims_left;
  assign skid_count_next = accept ? skid_left + 2'd1 : skid_left;
  assign phasor_count_next = truncate ? {3'd0, kept_claims} : phasors_left;
  assign outstanding_next = truncate ? {3'd0, kept_claims}
                                     : outstanding_q + {4'd0, issue_q} - {4'd0, pop_keep};
  assign issue_next = enabled_next && !truncate && (outstanding_next < STORE_DEPTH) && !(SERIAL && issue_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count_q <= '0;
      claims_q <= '0;
      phasor_count_q <= '0;
      outstanding_q <= '0;
      read_pointer_q <= '0;
      issue_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      claims_q <= claims_next;
      phasor_count_q <= phasor_count_next;
      outstanding_q <= outstanding_next;
      read_pointer_q <= read_pointer_q + {3'd0, pop_keep};
      issue_q <= issue_next;
    end
  end

  assign generator_restart = restart_q;
  assign generator_issue = issue_q;
  assign phasor_read_address = read_pointer_q;
  assign phasor_write_address = read_pointer_q + phasor_count_q[3:0];

  // Input ready
  // A beat may be accepted when the skid has room, a phasor is free for it
  // and, at a frame boundary, the queue has room and no restart is due. The
  // queue shows a push only after it, so a frame start waits while one is on
  // its way. A truncation always leaves no free phasor. Each outcome at the
  // port is worked out apart and the port signals select at the end.
  logic ready_common;
  logic boundary_room;
  logic start_room;
  logic ready_if_idle;
  logic ready_if_discarded;
  logic ready_if_kept;
  logic in_ready_next;

  assign ready_common = enabled_next && !truncate;
  assign boundary_room = !ks_set_full && !push_q && !stale_next;
  assign start_room = boundary_room && (in_frame_q || !core_set.ks_enable);

  assign ready_if_idle = ready_common
                      && (skid_left != 2'd2)
                      && (phasors_left > {3'd0, claims_left})
                      && ((!abort && in_frame_q) || boundary_room);

  assign ready_if_discarded = ready_common
                           && (skid_left != 2'd1)
                           && (phasors_left > {3'd0, claims_left})
                           && ((!abort && in_frame_q) || boundary_room);

  assign ready_if_kept = ready_common
                      && (skid_left != 2'd1)
                      && (phasors_left > {3'd0, claims_left} + 5'd1)
                      && ((!abort && !beat_frame_end) || start_room);

  assign in_ready_next = keep ? ready_if_kept : (accept ? ready_if_discarded : ready_if_idle);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= in_ready_next && !(SERIAL && accept);
    end
  end

  assign in_ready = in_ready_q;

  // Phasor pipeline valids
  always_ff @(posedge phasor_clk) begin
    if (reset || truncate) begin
      phasor_valid_q <= '0;
    end else begin
      phasor_valid_q <= {phasor_valid_q[PHASOR_LATENCY-2:0], issue_q};
    end
  end

  // Odd sample of the beat popped last, waiting for the next advance
  logic odd_q;

  if (SERIAL) begin : g_serial
    always_ff @(posedge lane_clk) begin
      if (reset) begin
        odd_q <= 1'b0;
      end else if (advance) begin
        odd_q <= pop_keep;
      end
    end
  end else begin : g_parallel
    assign odd_q = 1'b0;
  end

  assign lane_odd = odd_q;

  // Lane pipeline valids and flags
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      lane_valid_q <= '0;
    end else if (advance) begin
      lane_valid_q <= {lane_valid_q[LANE_STAGES-2:0], pop_keep};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (advance) begin
      lane_first_q <= {lane_first_q[LANE_STAGES-2:0], skid_first};
      lane_last_q <= {lane_last_q[LANE_STAGES-2:0], skid_last};
      lane_frame_end_q <= {lane_frame_end_q[LANE_STAGES-2:0], skid_frame_end};
    end
  end

  assign lane_valid = lane_valid_q[LANE_STAGES-1];
  assign lane_first = lane_first_q[LANE_STAGES-1];
  assign lane_last = lane_last_q[LANE_STAGES-1];
  assign lane_frame_end = lane_frame_end_q[LANE_STAGES-1];

  // Clock gate enables, one cycle ahead and open during reset
  always_ff @(posedge clk) begin
    phasor_gate_q <= reset || issue_next || regenerate || issue_q || (|phasor_valid_q);
    lane_gate_q <= reset || skid_valid || accept || (|lane_valid_q);
  end

  assign phasor_clock_enable = phasor_gate_q;
  assign lane_clock_enable = lane_gate_q;

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_done_q <= 1'b0;
      framing_error_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      frame_done_q <= out_valid && out_ready && out_frame_end;
      framing_error_q <= keep && ((in_tuser != beat_first) || (in_tlast != beat_last));
      busy_q <= in_frame_q || (claims_q != '0) || (|lane_valid_q) || out_valid;
    end
  end

  assign frame_done = frame_done_q;
  assign framing_error = framing_error_q;
  assign busy = busy_q;

  // Checks
  assert property (@(posedge clk) disable iff (reset !== 1'b0) ks_set_push |-> !ks_set_full);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) truncate |-> {3'd0, claims_q} <= phasor_count_q);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) outstanding_q <= STORE_DEPTH);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) phasor_count_q <= outstanding_q);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) core_set_commit |=> !core_set_commit);

endmodule
