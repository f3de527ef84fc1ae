// Keystone position generator
//
// For output chirp m and bin n the position m (c0 + c1 n + c2 n^2) is kept
// in a 40-bit accumulator with 32 fraction bits and stepped two bins a beat
// by second-order differences, so it needs no multiplier and stays exact.
// The chirp starts (A, E1, E2) advance by constants at every chirp. The
// generator depends only on the frame's set, so it runs ahead of the reads
// and stops when the reader's command queue has no room.
module ks_position_gen (
  input  logic            clk,
  input  logic            reset,
  input  logic            abort,

  // Frame queue
  input  logic            frame_valid,
  input  logic [7:0]      frame_pairs_m1,
  input  logic [6:0]      frame_chirps_m1,
  input  logic [31:0]     frame_scale,
  input  logic [39:0]     frame_slope,
  input  logic [31:0]     frame_curve,
  input  logic [7:0]      frame_base,
  output logic            frame_pop,

  input  logic            advance,
  output logic            beat_next,

  // One beat of positions
  output logic            beat_valid,
  output logic [1:0][7:0] beat_integer,
  output logic [1:0][6:0] beat_phase,
  output logic [6:0]      beat_chirp,
  output logic [7:0]      beat_word,
  // Tap window of the chirp, plus 3 to compare with integer positions
  output logic [7:0]      beat_low,
  output logic [7:0]      beat_high,
  output logic [7:0]      beat_base,
  output logic            beat_last,
  output logic            beat_first,
  output logic            beat_frame_end,

  output logic            active
);

  // Frame state
  logic        active_q;
  logic [6:0]  chirp_q;
  logic [7:0]  word_q;
  logic [7:0]  pairs_m1_q;
  logic [6:0]  chirps_m1_q;
  logic [7:0]  base_q;
  logic [6:0]  low_q;
  logic [6:0]  high_q;

  // Recurrence
  logic [39:0] acc_q;
  logic [39:0] d1_q;
  logic [39:0] d2_q;
  logic [31:0] start_q;
  logic [39:0] slope_q;
  logic [39:0] curve_q;
  logic [31:0] scale_q;
  logic [39:0] slope_step_q;
  logic [39:0] curve_step_q;

  // Output register
  logic            beat_valid_q;
  logic [1:0][7:0] beat_integer_q;
  logic [1:0][6:0] beat_phase_q;
  logic [6:0]      beat_chirp_q;
  logic [7:0]      beat_word_q;
  logic [7:0]      beat_low_q;
  logic [7:0]      beat_high_q;
  logic [7:0]      beat_base_q;
  logic            beat_last_q;
  logic            beat_first_q;
  logic            beat_frame_end_q;

  logic        emit;
  logic        last_word_q;
  logic        last_chirp_q;
  logic        last_word;
  logic        last_chirp;
  logic        chirp_end;
  logic        load;
  logic [39:0] frame_c2;
  logic [39:0] d1_twice;
  logic [39:0] d2_twice;
  logic [39:0] save_sum;
  logic [39:0] save_carry;
  logic [39:0] acc_next;
  logic [39:0] lane1_position;
  logic [6:0]  first_high;
  logic [6:0]  chirp_up;
  logic [6:0]  high_reach;

  assign emit = active_q && advance;
  assign last_word = last_word_q;
  assign last_chirp = last_chirp_q;
  assign chirp_end = emit && last_word;
  // The frame queue is empty while abort is high, since it is flushed a
  // cycle earlier.
  assign load = frame_valid && (!active_q || (chirp_end && last_chirp));
  assign frame_pop = load;

  // Frame constants. The slope c1 + c2 is added before the frame queue.
  assign frame_c2 = {{8{frame_curve[31]}}, frame_curve};
  assign first_high = frame_chirps_m1 < 7'd5 ? frame_chirps_m1 : 7'd5;

  // acc + 2 d1 + d2 as one carry-save row and one adder
  assign d1_twice = {d1_q[38:0], 1'b0};
  assign d2_twice = {d2_q[38:0], 1'b0};
  assign save_sum = acc_q ^ d1_twice ^ d2_q;
  assign save_carry = (acc_q & d1_twice) | (acc_q & d2_q) | (d1_twice & d2_q);
  assign acc_next = save_sum + {save_carry[38:0], 1'b0};

  // Window of the next chirp: max(m - 5, 0) to min(m + 5, M - 1)
  assign chirp_up = chirp_q + 7'd1;
  assign high_reach = chirp_q + 7'd6;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
    end else if (abort) begin
      active_q <= 1'b0;
    end else if (load) begin
      active_q <= 1'b1;
    end else if (chirp_end && last_chirp) begin
      active_q <= 1'b0;
    end
  end

  // Beat and chirp counters
  always_ff @(posedge clk) begin
    if (reset) begin
      chirp_q <= 7'd0;
      word_q <= 8'd0;
      last_word_q <= 1'b0;
      last_chirp_q <= 1'b0;
    end else if (load) begin
      chirp_q <= 7'd0;
      word_q <= 8'd0;
      last_word_q <= frame_pairs_m1 == 8'd0;
      last_chirp_q <= frame_chirps_m1 == 7'd0;
    end else if (chirp_end) begin
      chirp_q <= chirp_up;
      word_q <= 8'd0;
      last_word_q <= pairs_m1_q == 8'd0;
      last_chirp_q <= chirp_up == chirps_m1_q;
    end else if (emit) begin
      word_q <= word_q + 8'd1;
      last_word_q <= word_q + 8'd1 == pairs_m1_q;
    end
  end

  // Frame constants and the recurrence
  always_ff @(posedge clk) begin
    if (load) begin
      pairs_m1_q <= frame_pairs_m1;
      chirps_m1_q <= frame_chirps_m1;
      base_q <= frame_base;
      low_q <= 7'd0;
      high_q <= first_high;
      acc_q <= '0;
      d1_q <= '0;
      d2_q <= '0;
      start_q <= frame_scale;
      slope_q <= frame_slope;
      curve_q <= {frame_c2[38:0], 1'b0};
      scale_q <= frame_scale;
      slope_step_q <= frame_slope;
      curve_step_q <= {frame_c2[38:0], 1'b0};
    end else if (chirp_end) begin
      low_q <= chirp_q < 7'd4 ? 7'd0 : chirp_q - 7'd4;
      high_q <= (high_reach > chirps_m1_q || chirp_q > 7'd121) ? chirps_m1_q : high_reach;
      acc_q <= {start_q, 8'h00};
      d1_q <= slope_q;
      d2_q <= curve_q;
      start_q <= start_q + scale_q;
      slope_q <= slope_q + slope_step_q;
      curve_q <= curve_q + curve_step_q;
    end else if (emit) begin
      acc_q <= acc_next;
      d1_q <= d1_q + d2_twice;
    end
  end

  // Output register, lane 1 at acc + d1
  assign lane1_position = acc_q + d1_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= emit && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_integer_q[0] <= acc_q[39:32];
      beat_phase_q[0] <= acc_q[31:25];
      beat_integer_q[1] <= lane1_position[39:32];
      beat_phase_q[1] <= lane1_position[31:25];
      beat_chirp_q <= chirp_q;
      beat_word_q <= word_q;
      beat_low_q <= {1'b0, low_q} + 8'd3;
      beat_high_q <= {1'b0, high_q} + 8'd3;
      beat_base_q <= base_q;
      beat_last_q <= last_word;
      beat_first_q <= chirp_q == 7'd0 && word_q == 8'd0;
      beat_frame_end_q <= last_word && last_chirp;
    end
  end

  assign beat_next = emit;
  assign beat_valid = beat_valid_q;
  assign beat_integer = beat_integer_q;
  assign beat_phase = beat_phase_q;
  assign beat_chirp = beat_chirp_q;
  assign beat_word = beat_word_q;
  assign beat_low = beat_low_q;
  assign beat_high = beat_high_q;
  assign beat_base = beat_base_q;
  assign beat_last = beat_last_q;
  assign beat_first = beat_first_q;
  assign beat_frame_end = beat_frame_end_q;
  assign active = active_q || beat_valid_q;

endmodule
