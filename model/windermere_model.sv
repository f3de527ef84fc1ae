// Bit-exact reference model of the spectral and keystone passes
package windermere_model;

  // CORDIC constants
  localparam int CORDIC_X0 = 159188;
  localparam int CORDIC_STAGES = 16;
  localparam int CORDIC_ANGLE [CORDIC_STAGES] = '{
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81
  };

  // x and y carry 18 fraction bits, so three bits are rounded off to reach
  // Q1.15. This is also the only shift that gives sin = 0 at phase 0.
  localparam int PHASOR_SHIFT = 3;
  localparam int ROTATE_SHIFT = 15;
  localparam int INTERPOLATE_SHIFT = 11;

  // Keystone window
  localparam int TAPS = 8;
  localparam int PHASES = 128;
  localparam int WINDOW_REACH = 5;

  // Start value of x. The self-check overwrites it to show that a wrong gain
  // is caught, so keep it a variable.
  int cordic_x0 = CORDIC_X0;

  // Rounding and saturation
  function automatic logic [15:0] round_saturate(input longint value, input int unsigned shift);
    longint rounded;
    rounded = (value + (longint'(1) << (shift - 1))) >>> shift;
    if (rounded > 32767) return 16'h7fff;
    if (rounded < -32768) return 16'h8000;
    return 16'(rounded);
  endfunction

  // Spectral pass
  function automatic logic [31:0] sp_phase(input logic [31:0] p0, s0, s1, q,
                                           input int unsigned bin, input int unsigned chirp);
    logic [31:0] n, m;
    n = bin;
    m = chirp;
    return p0 + (s0 + m * s1) * n + q * (n * n);
  endfunction

  function automatic logic [31:0] sp_phase_recurrence(input logic [31:0] p0, s0, s1, q,
                                                      input int unsigned bin, input int unsigned chirp);
    logic [31:0] phase, d1, d2;

    phase = p0;
    d1 = s0 + q;
    d2 = q << 1;
    for (int unsigned c = 0; c < chirp; c++)
      d1 += s1;

    for (int unsigned beat = 0; beat < bin / 2; beat++) begin
      phase += (d1 << 1) + d2;
      d1 += d2 << 1;
    end

    return bin[0] ? phase + d1 : phase;
  endfunction

  function automatic logic [31:0] sp_phasor(input logic [31:0] phase);
    logic signed [19:0] x, y, x_shifted, y_shifted;
    logic signed [23:0] z;
    logic signed [20:0] x_wide, y_wide, cosine, sine;

    x = 20'(cordic_x0);
    y = '0;
    z = 24'(phase[29:8]);
    for (int i = 0; i < CORDIC_STAGES; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (!z[23]) begin
        x = x - y_shifted;
        y = y + x_shifted;
        z = z - 24'(CORDIC_ANGLE[i]);
      end else begin
        x = x + y_shifted;
        y = y - x_shifted;
        z = z + 24'(CORDIC_ANGLE[i]);
      end
    end

    // Quadrant
    x_wide = 21'(x);
    y_wide = 21'(y);
    case (phase[31:30])
      2'd0: begin cosine = x_wide;  sine = y_wide;  end
      2'd1: begin cosine = -y_wide; sine = x_wide;  end
      2'd2: begin cosine = -x_wide; sine = -y_wide; end
      default: begin cosine = y_wide; sine = -x_wide; end
    endcase

    return {round_saturate(longint'(sine), PHASOR_SHIFT), round_saturate(longint'(cosine), PHASOR_SHIFT)};
  endfunction

  function automatic logic [31:0] sp_rotate(input logic [31:0] sample, input logic [31:0] phasor);
    longint in_i, in_q, cosine, sine;
    in_i = longint'($signed(sample[15:0]));
    in_q = longint'($signed(sample[31:16]));
    cosine = longint'($signed(phasor[15:0]));
    sine = longint'($signed(phasor[31:16]));
    return {round_saturate(in_i * sine + in_q * cosine, ROTATE_SHIFT),
            round_saturate(in_i * cosine - in_q * sine, ROTATE_SHIFT)};
  endfunction

  function automatic logic [31:0] sp_correct(input logic [31:0] p0, s0, s1, q,
                                             input int unsigned bin, input int unsigned chirp,
                                             input logic [31:0] sample);
    return sp_rotate(sample, sp_phasor(sp_phase(p0, s0, s1, q, bin, chirp)));
  endfunction

  // Keystone position
  function automatic logic [39:0] ks_accumulator(input logic [31:0] c0, c1, c2,
                                                 input int unsigned chirp, input int unsigned bin);
    longint m, n, position;
    m = longint'(chirp);
    n = longint'(bin);
    position = m * ((longint'(c0) << 8) + longint'($signed(c1)) * n + longint'($signed(c2)) * n * n);
    return 40'(position);
  endfunction

  function automatic logic [39:0] ks_accumulator_recurrence(input logic [31:0] c0, c1, c2,
                                                            input int unsigned chirp, input int unsigned bin);
    logic [39:0] start, slope, curve;
    logic [39:0] acc, d1, d2;

    // Chirp starts
    start = '0;
    slope = '0;
    curve = '0;
    for (int unsigned c = 0; c < chirp; c++) begin
      start += {c0, 8'h00};
      slope += {{8{c1[31]}}, c1} + {{8{c2[31]}}, c2};
      curve += {{7{c2[31]}}, c2, 1'b0};
    end

    // Beats
    acc = start;
    d1 = slope;
    d2 = curve;
    for (int unsigned beat = 0; beat < bin / 2; beat++) begin
      acc += (d1 << 1) + d2;
      d1 += d2 << 1;
    end

    return bin[0] ? acc + d1 : acc;
  endfunction

  // Keystone interpolation
  function automatic logic [31:0] ks_interpolate(input logic [7:0][31:0] tap_sample,
                                                 input logic [7:0][11:0] coefficient);
    longint sum_i, sum_q, weight;
    sum_i = 0;
    sum_q = 0;
    for (int t = 0; t < TAPS; t++) begin
      weight = longint'($signed(coefficient[t]));
      sum_i += weight * longint'($signed(tap_sample[t][15:0]));
      sum_q += weight * longint'($signed(tap_sample[t][31:16]));
    end
    return {round_saturate(sum_q, INTERPOLATE_SHIFT), round_saturate(sum_i, INTERPOLATE_SHIFT)};
  endfunction

  // A tap outside the window sets range_error even when it also lies outside
  // the frame.
  function automatic logic [31:0] ks_output(input logic [31:0] c0, c1, c2,
                                            input int unsigned frame_chirps,
                                            input int unsigned chirp, input int unsigned bin,
                                            ref logic [31:0] frame [][],
                                            ref logic [11:0] coefficient_table [PHASES][TAPS],
                                            output logic range_error);
    logic [39:0] position;
    logic [6:0] phase;
    logic [7:0][31:0] tap_sample;
    logic [7:0][11:0] coefficient;
    int first, k, distance;

    position = ks_accumulator(c0, c1, c2, chirp, bin);
    first = int'(position[39:32]) - 3;
    phase = position[31:25];

    range_error = 1'b0;
    for (int t = 0; t < TAPS; t++) begin
      k = first + t;
      distance = k - int'(chirp);
      coefficient[t] = coefficient_table[phase][t];
      tap_sample[t] = '0;
      if (distance > WINDOW_REACH || distance < -WINDOW_REACH)
        range_error = 1'b1;
      else if (k >= 0 && k < int'(frame_chirps))
        tap_sample[t] = frame[k][bin];
    end

    return ks_interpolate(tap_sample, coefficient);
  endfunction

endpackage
