// Phase generator of the spectral pass
//
// The generator steps the quadratic phase two bins at a time by second-order
// forward differences and issues one pair of phases for each beat of a frame.
// It holds its own copy of the set, which it takes from the committed set at
// every frame boundary and at a restart. We keep the first difference less q
// (step = D1 - q), so a frame start loads s0 without an adder, and lane 1 adds
// q back outside the loop.
module sp_phase_gen
  import windermere_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  config_set_t core_set,
  input  logic        restart,
  input  logic        issue,
  output logic        frame_end,
  output logic [23:0] phase_even,
  output logic [23:0] phase_odd
);

  logic [31:0] p0_q;
  logic [31:0] s1_q;
  logic [31:0] q_q;
  logic [7:0]  chirp_pairs_m1_q;
  logic [6:0]  frame_chirps_m1_q;

  logic [7:0]  beat_q;
  logic [6:0]  chirp_q;
  logic        chirp_end_q;
  logic        last_chirp_q;

  logic [31:0] position_q;
  logic [31:0] step_q;
  logic [31:0] chirp_step_q;

  logic        load_frame;
  logic        load_chirp;
  logic        advance_beat;

  // Step along the chirp: position + 2*step + 4*q as one 3:2 row and one add
  logic [31:0] step_times_two;
  logic [31:0] q_times_four;
  logic [31:0] loop_sum;
  logic [30:0] loop_carry;
  logic [31:0] position_next;
  logic [31:0] step_next;
  logic [31:0] chirp_step_next;

  assign step_times_two = {step_q[30:0], 1'b0};
  assign q_times_four = {q_q[29:0], 2'b00};
  assign loop_sum = position_q ^ step_times_two ^ q_times_four;
  assign loop_carry = (position_q[30:0] & step_times_two[30:0])
                    | (position_q[30:0] & q_times_four[30:0])
                    | (step_times_two[30:0] & q_times_four[30:0]);
  assign position_next = loop_sum + {loop_carry, 1'b0};
  assign step_next = step_q + q_times_four;
  assign chirp_step_next = chirp_step_q + s1_q;

  // Lane 1: position + step + q, outside the loop
  logic [31:0] odd_sum;
  logic [30:0] odd_carry;
  logic [31:0] odd_phase;

  assign odd_sum = position_q ^ step_q ^ q_q;
  assign odd_carry = (position_q[30:0] & step_q[30:0])
                   | (position_q[30:0] & q_q[30:0])
                   | (step_q[30:0] & q_q[30:0]);
  assign odd_phase = odd_sum + {odd_carry, 1'b0};

  assign load_frame = restart || (issue && chirp_end_q && last_chirp_q);
  assign load_chirp = issue && chirp_end_q && !last_chirp_q;
  assign advance_beat = issue && !chirp_end_q;

  // Set copy
  always_ff @(posedge clk) begin
    if (load_frame) begin
      p0_q <= core_set.p0;
      s1_q <= core_set.s1;
      q_q <= core_set.q;
      chirp_pairs_m1_q <= core_set.chirp_pairs_m1;
      frame_chirps_m1_q <= core_set.frame_chirps_m1;
    end
  end

  // Recurrence
  always_ff @(posedge clk) begin
    if (load_frame) begin
      position_q <= core_set.p0;
      step_q <= core_set.s0;
      chirp_step_q <= core_set.s0;
    end else if (load_chirp) begin
      position_q <= p0_q;
      step_q <= chirp_step_next;
      chirp_step_q <= chirp_step_next;
    end else if (advance_beat) begin
      position_q <= position_next;
      step_q <= step_next;
    end
  end

  // Position in the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q <= '0;
      chirp_q <= '0;
      chirp_end_q <= 1'b0;
      last_chirp_q <= 1'b0;
    end else if (load_frame) begin
      beat_q <= '0;
      chirp_q <= '0;
      chirp_end_q <= core_set.chirp_pairs_m1 == '0;
      last_chirp_q <= core_set.frame_chirps_m1 == '0;
    end else if (load_chirp) begin
      beat_q <= '0;
      chirp_q <= chirp_q + 7'd1;
      chirp_end_q <= chirp_pairs_m1_q == '0;
      last_chirp_q <= chirp_q + 7'd1 == frame_chirps_m1_q;
    end else if (advance_beat) begin
      beat_q <= beat_q + 8'd1;
      chirp_end_q <= beat_q + 8'd1 == chirp_pairs_m1_q;
    end
  end

  assign frame_end = chirp_end_q && last_chirp_q;

  // Phase register, the first CORDIC input
  always_ff @(posedge clk) begin
    phase_even <= position_q[31:8];
    phase_odd <= odd_phase[31:8];
  end

endmodule
