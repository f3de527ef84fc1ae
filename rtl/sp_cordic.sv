// Phasor CORDIC of one spectral lane
//
// A rotation-mode CORDIC turns the top 24 bits of a phase in turns into 16-bit
// cosine and sine. The top two bits select the quadrant and the other 22 are
// rotated through 16 iterations, two in each of eight stages, followed by a
// stage that maps the quadrant, rounds and saturates. The pipeline never
// stalls, so the caller tracks which stages hold a valid phase.
module sp_cordic (
  input  logic        clk,
  input  logic [23:0] phase,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  localparam int STAGES = 8;
  localparam logic signed [19:0] GAIN = 20'sd159188;

  // atan(2^-i) in units of 2^-24 turn
  localparam logic [23:0] ANGLE [16] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050,
    24'd166669,  24'd83416,   24'd41718,  24'd20860,
    24'd10430,   24'd5215,    24'd2608,   24'd1304,
    24'd652,     24'd326,     24'd163,    24'd81
  };

  // Rounding of the 18 fraction bits of x and y
  localparam int ROUND_BITS = 3;
  localparam logic signed [20:0] HALF = 21'sd1 <<< (ROUND_BITS - 1);

  logic signed [19:0] x_q [STAGES];
  logic signed [19:0] y_q [STAGES];
  logic signed [23:0] z_q [STAGES];
  logic [1:0]         quadrant_q [STAGES];

  // Rotation stages
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic signed [19:0] x_in;
    logic signed [19:0] y_in;
    logic signed [23:0] z_in;
    logic [1:0]         quadrant_in;
    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic signed [23:0] z_mid;
    logic signed [19:0] x_out;
    logic signed [19:0] y_out;
    logic signed [23:0] z_out;

    if (s == 0) begin : g_start
      assign x_in = GAIN;
      assign y_in = '0;
      assign z_in = {2'b00, phase[21:0]};
      assign quadrant_in = phase[23:22];
    end else begin : g_chain
      assign x_in = x_q[s-1];
      assign y_in = y_q[s-1];
      assign z_in = z_q[s-1];
      assign quadrant_in = quadrant_q[s-1];
    end

    always_comb begin
      if (z_in[23]) begin
        x_mid = x_in + (y_in >>> FIRST);
        y_mid = y_in - (x_in >>> FIRST);
        z_mid = z_in + ANGLE[FIRST];
      end else begin
        x_mid = x_in - (y_in >>> FIRST);
        y_mid = y_in + (x_in >>> FIRST);
        z_mid = z_in - ANGLE[FIRST];
      end

      if (z_mid[23]) begin
        x_out = x_mid + (y_mid >>> SECOND);
        y_out = y_mid - (x_mid >>> SECOND);
        z_out = z_mid + ANGLE[SECOND];
      end else begin
        x_out = x_mid - (y_mid >>> SECOND);
        y_out = y_mid + (x_mid >>> SECOND);
        z_out = z_mid - ANGLE[SECOND];
      end
    end

    always_ff @(posedge clk) begin
      x_q[s] <= x_out;
      y_q[s] <= y_out;
      z_q[s] <= z_out;
      quadrant_q[s] <= quadrant_in;
    end
  end

  // Output stage
  logic signed [19:0] x_last;
  logic signed [19:0] y_last;
  logic [1:0]         quadrant_last;
  logic signed [20:0] cosine_operand;
  logic signed [20:0] sine_operand;
  logic               cosine_negate;
  logic               sine_negate;
  logic signed [20:0] cosine_sum;
  logic signed [20:0] sine_sum;
  logic signed [20:0] cosine_round;
  logic signed [20:0] sine_round;

  assign x_last = x_q[STAGES-1];
  assign y_last = y_q[STAGES-1];
  assign quadrant_last = quadrant_q[STAGES-1];

  // Quadrants 1 and 3 swap x and y, quadrants 1 and 2 negate the cosine and
  // quadrants 2 and 3 the sine.
  assign cosine_operand = quadrant_last[0] ? 21'(y_last) : 21'(x_last);
  assign sine_operand = quadrant_last[0] ? 21'(x_last) : 21'(y_last);
  assign cosine_negate = quadrant_last[1] ^ quadrant_last[0];
  assign sine_negate = quadrant_last[1];

  // A negated operand is rounded as ~v + 1 + 2^(F-1), so one adder does both.
  assign cosine_sum = (cosine_negate ? ~cosine_operand : cosine_operand)
                    + (cosine_negate ? HALF + 21'sd1 : HALF);
  assign sine_sum = (sine_negate ? ~sine_operand : sine_operand)
                  + (sine_negate ? HALF + 21'sd1 : HALF);
  assign cosine_round = cosine_sum >>> ROUND_BITS;
  assign sine_round = sine_sum >>> ROUND_BITS;

  always_ff @(posedge clk) begin
    cosine <= saturate(cosine_round);
    sine <= saturate(sine_round);
  end

  function automatic logic [15:0] saturate(logic signed [20:0] value);
    if (value[20:15] == {6{value[20]}}) begin
      return value[15:0];
    end else if (value[20]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

endmodule
