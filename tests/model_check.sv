// Self-check of the reference model against real arithmetic
module model_check;
  import windermere_model::*;

  localparam real TWO_PI = 6.283185307179586;
  localparam real CORDIC_TOLERANCE = 3.0;

  int errors = 0;
  logic [31:0] state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("mismatch: %s", message);
  endfunction

  function automatic real clamp(real value);
    if (value > 32767.0) return 32767.0;
    if (value < -32768.0) return -32768.0;
    return value;
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic int rounded(real value);
    return int'(clamp($floor(value + 0.5)));
  endfunction

  function automatic int low_half(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int high_half(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] pack(int q, int i);
    return {16'(q), 16'(i)};
  endfunction

  // Constants against their definitions
  task automatic check_constants();
    real gain = 1.0;
    for (int i = 0; i < CORDIC_STAGES; i++) begin
      int angle = int'($floor($atan(2.0 ** (-i)) / TWO_PI * 16777216.0 + 0.5));
      if (angle != CORDIC_ANGLE[i]) fail($sformatf("A[%0d] = %0d, atan gives %0d", i, CORDIC_ANGLE[i], angle));
      gain = gain * $sqrt(1.0 + 2.0 ** (-2 * i));
    end
    if (int'($floor(262144.0 / gain + 0.5)) != CORDIC_X0)
      fail($sformatf("x0 = %0d, gain gives %0d", CORDIC_X0, int'($floor(262144.0 / gain + 0.5))));
  endtask

  // Phase, recurrence and closed form against exact integers
  task automatic check_phase(logic [31:0] p0, s0, s1, q);
    for (int unsigned m = 0; m < 128; m++)
      for (int unsigned n = 0; n < 512; n++) begin
        longint exact = longint'($signed(p0)) + (longint'($signed(s0)) + m * longint'($signed(s1))) * n
                        + longint'($signed(q)) * n * n;
        logic [31:0] closed = sp_phase(p0, s0, s1, q, n, m);
        logic [31:0] stepped = sp_phase_recurrence(p0, s0, s1, q, n, m);
        if (closed != 32'(exact) || stepped != closed)
          fail($sformatf("phase chirp %0d bin %0d: exact %h closed %h recurrence %h", m, n, 32'(exact), closed, stepped));
      end
  endtask

  // Position, recurrence and closed form against exact integers
  task automatic check_position(logic [31:0] c0, c1, c2, bit in_range);
    for (int unsigned m = 0; m < 128; m++)
      for (int unsigned n = 0; n < 512; n++) begin
        longint exact = m * ((longint'(c0) << 8) + longint'($signed(c1)) * n + longint'($signed(c2)) * n * n);
        logic [39:0] closed = ks_accumulator(c0, c1, c2, m, n);
        logic [39:0] stepped = ks_accumulator_recurrence(c0, c1, c2, m, n);
        if (closed != 40'(exact) || stepped != closed)
          fail($sformatf("position chirp %0d bin %0d: exact %h closed %h recurrence %h", m, n, 40'(exact), closed, stepped));
        if (in_range) begin
          real mu = m * (real'(c0) / 16777216.0 + real'($signed(c1)) * n / 4294967296.0
                         + real'($signed(c2)) * n * n / 4294967296.0);
          if (magnitude(real'(closed) / 4294967296.0 - mu) > 1.0e-9)
            fail($sformatf("position chirp %0d bin %0d: %h against %f", m, n, closed, mu));
        end
      end
  endtask

  // Phasor against the cosine and sine
  real worst_phasor = 0.0;
  logic [31:0] worst_phase = '0;

  task automatic check_phasor(logic [31:0] phase);
    logic [31:0] phasor = sp_phasor(phase);
    real angle = TWO_PI * real'(phase) / 4294967296.0;
    real error = magnitude(real'(low_half(phasor)) - 32768.0 * $cos(angle));
    if (magnitude(real'(high_half(phasor)) - 32768.0 * $sin(angle)) > error)
      error = magnitude(real'(high_half(phasor)) - 32768.0 * $sin(angle));
    if (error > worst_phasor) begin
      worst_phasor = error;
      worst_phase = phase;
    end
    if (error > CORDIC_TOLERANCE)
      fail($sformatf("phasor of %h: cos %0d sin %0d, error %.2f LSB", phase, low_half(phasor), high_half(phasor), error));
  endtask

  // Rotation against complex multiplication
  real worst_rotate = 0.0;

  task automatic check_rotate(logic [31:0] sample, logic [31:0] phasor);
    logic [31:0] result = sp_rotate(sample, phasor);
    real i = low_half(sample), q = high_half(sample);
    real c = low_half(phasor), s = high_half(phasor);
    real error_i = magnitude(real'(low_half(result)) - clamp((i * c - q * s) / 32768.0));
    real error_q = magnitude(real'(high_half(result)) - clamp((i * s + q * c) / 32768.0));
    if (error_i > worst_rotate) worst_rotate = error_i;
    if (error_q > worst_rotate) worst_rotate = error_q;
    if (error_i > 0.5 || error_q > 0.5 || result[15:0] != 16'(rounded((i * c - q * s) / 32768.0))
        || result[31:16] != 16'(rounded((i * s + q * c) / 32768.0)))
      fail($sformatf("rotate %h by %h gives %h", sample, phasor, result));
  endtask

  task automatic check_rotate_exact(int i, int q, int c, int s, int out_i, int out_q);
    logic [31:0] result = sp_rotate(pack(q, i), pack(s, c));
    if (result != pack(out_q, out_i))
      fail($sformatf("rotate (%0d, %0d) by (%0d, %0d): (%0d, %0d), expected (%0d, %0d)",
                     i, q, c, s, low_half(result), high_half(result), out_i, out_q));
  endtask

  // Interpolation against a direct sum
  task automatic check_interpolate(logic [7:0][31:0] tap_sample, logic [7:0][11:0] coefficient);
    logic [31:0] result = ks_interpolate(tap_sample, coefficient);
    real sum_i = 0.0, sum_q = 0.0;
    for (int t = 0; t < 8; t++) begin
      sum_i += real'($signed(coefficient[t])) * real'(low_half(tap_sample[t]));
      sum_q += real'($signed(coefficient[t])) * real'(high_half(tap_sample[t]));
    end
    if (result != pack(rounded(sum_q / 2048.0), rounded(sum_i / 2048.0)))
      fail($sformatf("interpolate: %h, sums %.0f %.0f", result, sum_i, sum_q));
  endtask

  // Frame and coefficient table for the keystone output
  logic [31:0] frame [][];
  logic [11:0] coefficient_table [128][8];

  task automatic fill_frame(int chirps, int bin_count);
    frame = new[chirps];
    foreach (frame[k]) begin
      frame[k] = new[bin_count];
      for (int n = 0; n < bin_count; n++) frame[k][n] = random_word();
    end
  endtask

  task automatic fill_identity();
    foreach (coefficient_table[p, t]) coefficient_table[p][t] = (t == 3) ? 12'd2047 : 12'd0;
  endtask

  function automatic logic [31:0] scaled(logic [31:0] sample);
    return pack(rounded(high_half(sample) * 2047.0 / 2048.0), rounded(low_half(sample) * 2047.0 / 2048.0));
  endfunction

  task automatic check_output(logic [31:0] c0, c1, c2, int chirps, int m, int n,
                              logic [31:0] expected, logic expected_error);
    logic range_error;
    logic [31:0] result = ks_output(c0, c1, c2, chirps, m, n, frame, coefficient_table, range_error);
    if (result !== expected || range_error !== expected_error)
      fail($sformatf("output chirp %0d bin %0d: %h range %b, expected %h range %b",
                     m, n, result, range_error, expected, expected_error));
  endtask

  // Keystone output against positions and sums in real arithmetic
  task automatic check_output_random(logic [31:0] c0, c1, c2, int chirps, int bin_count);
    for (int m = 0; m < chirps; m++)
      for (int n = 0; n < bin_count; n++) begin
        real mu = m * (real'(c0) / 16777216.0 + real'($signed(c1)) * n / 4294967296.0
                       + real'($signed(c2)) * n * n / 4294967296.0);
        int whole = int'($floor(mu));
        int phase = int'($floor((mu - whole) * 128.0));
        real sum_i = 0.0, sum_q = 0.0;
        logic out_of_window = 1'b0;
        for (int t = 0; t < 8; t++) begin
          int k = whole - 3 + t;
          if (k < m - 5 || k > m + 5) out_of_window = 1'b1;
          else if (k >= 0 && k < chirps) begin
            sum_i += real'($signed(coefficient_table[phase][t])) * low_half(frame[k][n]);
            sum_q += real'($signed(coefficient_table[phase][t])) * high_half(frame[k][n]);
          end
        end
        check_output(c0, c1, c2, chirps, m, n, pack(rounded(sum_q / 2048.0), rounded(sum_i / 2048.0)), out_of_window);
      end
  endtask

  initial begin
    logic [7:0][31:0] tap_sample;
    logic [7:0][11:0] coefficient;
    logic [31:0] sample, p0, s0, s1, q;
    int unsigned bin, chirp;
    automatic logic [31:0] specials [$] = '{
      32'h0000_0000, 32'h0000_0001, 32'h0000_00ff, 32'h0000_0100, 32'h1fff_ffff, 32'h2000_0000,
      32'h3fff_ffff, 32'h4000_0000, 32'h4000_0001, 32'h7fff_ffff, 32'h8000_0000, 32'h8000_0001,
      32'hbfff_ffff, 32'hc000_0000, 32'hc000_0001, 32'hffff_ffff
    };

    if ($test$plusargs("corrupt_cordic_gain")) begin
      $display("x0 replaced by 2^18 (gain not compensated)");
      cordic_x0 = 262144;
    end

    check_constants();

    // Phase
    check_phase(random_word(), random_word(), random_word(), random_word());
    check_phase(32'hffff_ffff, 32'h8000_0000, 32'h7fff_ffff, 32'h8000_0001);
    $display("phase: recurrence and closed form agree over 128 chirps of 512 bins");

    // Position
    check_position(random_word(), random_word(), random_word(), 1'b0);
    check_position(32'h0100_0000 + 32'(random_range(-167772, 167772)), 32'(random_range(-335544, 335544)),
                   32'(random_range(-5242, 5242)), 1'b1);
    $display("position: recurrence and closed form agree over 128 chirps of 512 bins");

    // Phasor
    if (sp_phasor(32'h0) != {16'd0, 16'd32767})
      fail($sformatf("phasor of 0 is %h", sp_phasor(32'h0)));
    foreach (specials[k]) check_phasor(specials[k]);
    for (int k = 0; k < 100000; k++) check_phasor(random_word());
    $display("phasor: largest error %.3f LSB at phase %h", worst_phasor, worst_phase);

    // Rotation
    check_rotate_exact(-32768, 0, -32768, 0, 32767, 0);
    check_rotate_exact(-32768, -32768, -32768, -32768, 0, 32767);
    check_rotate_exact(32767, 32767, -32768, 32767, -32768, -1);
    check_rotate_exact(1, 0, 16384, 0, 1, 0);
    check_rotate_exact(-1, 0, 16384, 0, 0, 0);
    check_rotate_exact(0, 1, 16384, 0, 0, 1);
    check_rotate_exact(0, 1, 0, 16384, 0, 0);
    for (int k = 0; k < 100000; k++) check_rotate(random_word(), random_word());
    for (int k = 0; k < 10000; k++) check_rotate(random_word(), sp_phasor(random_word()));
    for (int k = 0; k < 1000; k++) begin
      sample = random_word();
      p0 = random_word();
      s0 = random_word();
      s1 = random_word();
      q = random_word();
      bin = random_word() % 512;
      chirp = random_word() % 128;
      if (sp_correct(p0, s0, s1, q, bin, chirp, sample) != sp_rotate(sample, sp_phasor(sp_phase(p0, s0, s1, q, bin, chirp))))
        fail("correct differs from rotate by the phasor of the phase");
    end
    $display("rotate: largest error %.3f LSB", worst_rotate);

    // Interpolation
    for (int k = 0; k < 50000; k++) begin
      for (int t = 0; t < 8; t++) begin
        tap_sample[t] = random_word();
        coefficient[t] = 12'(random_word());
      end
      check_interpolate(tap_sample, coefficient);
    end
    for (int t = 0; t < 8; t++) begin
      tap_sample[t] = pack(-32768, -32768);
      coefficient[t] = 12'h800;
    end
    check_interpolate(tap_sample, coefficient);
    if (ks_interpolate(tap_sample, coefficient) != pack(32767, 32767)) fail("interpolate does not saturate high");
    coefficient = '{default: 12'd2047};
    if (ks_interpolate(tap_sample, coefficient) != pack(-32768, -32768)) fail("interpolate does not saturate low");
    tap_sample = '0;
    coefficient = '0;
    tap_sample[5] = pack(-1024, 1024);
    coefficient[5] = 12'd1;
    if (ks_interpolate(tap_sample, coefficient) != pack(0, 1)) fail("interpolate does not round half up");
    $display("interpolate: matches the direct sum");

    // Keystone output, one tap of 2047/2048
    fill_identity();
    fill_frame(128, 512);
    for (int m = 0; m < 128; m++)
      for (int n = 0; n < 512; n++)
        check_output(32'h0100_0000, 32'h0, 32'h0, 128, m, n, scaled(frame[m][n]), 1'b0);

    // Short frame
    fill_frame(4, 16);
    for (int m = 0; m < 4; m++)
      for (int n = 0; n < 16; n++)
        check_output(32'h0100_0000, 32'h0, 32'h0, 4, m, n, scaled(frame[m][n]), 1'b0);

    // Twice the slope: the tap leaves the window after chirp 5
    fill_frame(128, 8);
    for (int m = 0; m < 128; m++)
      for (int n = 0; n < 8; n++)
        check_output(32'h0200_0000, 32'h0, 32'h0, 128, m, n,
                     (m <= 5) ? scaled(frame[2 * m][n]) : 32'h0, m >= 2);

    // Negative position wraps to chirp 255
    check_output(32'h0, 32'hff00_0000, 32'h0, 128, 1, 0, scaled(frame[0][0]), 1'b0);
    check_output(32'h0, 32'hff00_0000, 32'h0, 128, 1, 1, 32'h0, 1'b1);

    // Random table and in-band coefficients
    foreach (coefficient_table[p, t]) coefficient_table[p][t] = 12'(random_word());
    fill_frame(24, 64);
    for (int k = 0; k < 4; k++)
      check_output_random(32'h0100_0000 + 32'(random_range(-167772, 167772)), 32'(random_range(-335544, 335544)),
                          32'(random_range(-5242, 5242)), 24, 64);
    $display("keystone output: matches the scaled input, the window and the direct sums");

    if (errors == 0) $display("MODEL PASS");
    else begin
      $display("%0d mismatches", errors);
      $display("MODEL FAIL");
      $fatal(1, "model check failed");
    end
    $finish;
  end

endmodule
