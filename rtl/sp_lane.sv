// The spectral lane multiplies a sample by its phasor, (I + jQ)(cos + j sin),
// and rounds and saturates each component to Q1.15. We Booth-encode the phasor
// on entry, compress each component's two products and a constant row in six
// levels of 3:2 over two stages, add once and saturate. Every register holds
// while advance is low.
module sp_lane
  import compressor_pkg::*;
(
  input  logic        clk,
  input  logic        advance,
  input  logic [31:0] sample,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [31:0] result
);

  localparam int COLUMNS = 33;
  localparam int DIGITS  = 8;
  localparam int ROWS    = 1 + 4 * DIGITS;
  localparam int SHIFT   = 15;
  localparam int KEPT    = COLUMNS - SHIFT;

  // Constant row
  // The rounding bit, less the sign-extension offset of every row but the
  // top ones, which are sign-extended in full so that the top columns carry
  // data from the start.
  function automatic logic [COLUMNS-1:0] constant_row();
    logic [COLUMNS-1:0] value;
    value = COLUMNS'(1) << (SHIFT - 1);
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      value = value - (COLUMNS'(2) << (2 * digit + 16));
    end
    return value;
  endfunction

  localparam logic [COLUMNS-1:0] CONSTANT = constant_row();

  // Matrix rows
  // Row 0 is the constant, rows 1 to 16 the partial products of the two
  // products (digit order), rows 17 to 32 their negation bits.
  function automatic bit row_covers(input int row, input int column);
    int digit;
    digit = (row - 1) % DIGITS;
    if (row == 0) begin
      return CONSTANT[column];
    end
    if (row <= 2 * DIGITS) begin
      return column >= 2 * digit && (column <= 2 * digit + 16 || digit == DIGITS - 1);
    end
    return column == 2 * digit;
  endfunction

  function automatic profile_t matrix_height();
    profile_t height;
    height = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (row_covers(row, column)) begin
          height[column] = height[column] + 8'd1;
        end
      end
    end
    return height;
  endfunction

  localparam profile_t HEIGHT_0 = matrix_height();
  localparam profile_t HEIGHT_3 = reduce_levels(HEIGHT_0, COLUMNS, 3, 3);
  localparam profile_t HEIGHT_6 = reduce_levels(HEIGHT_3, COLUMNS, 3, 0);
  localparam int       BITS_0   = total_bits(HEIGHT_0, COLUMNS);
  localparam int       BITS_3   = total_bits(HEIGHT_3, COLUMNS);
  localparam int       BITS_6   = total_bits(HEIGHT_6, COLUMNS);

  function automatic int matrix_index(input int row, input int column);
    int slot;
    slot = 0;
    for (int above = 0; above < row; above++) begin
      if (row_covers(above, column)) begin
        slot++;
      end
    end
    return column_base(HEIGHT_0, column) + slot;
  endfunction

  function automatic logic [15:0] saturate(input logic [KEPT-1:0] value);
    if (value[KEPT-1:15] == '0 || value[KEPT-1:15] == '1) begin
      return value[15:0];
    end
    return value[KEPT-1] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [31:0]           sample_q;
  logic [12*DIGITS-1:0]  phasor_booth_q;
  logic [2*BITS_3-1:0]   tree_s2_q;
  logic [2*BITS_6-1:0]   tree_s3_q;
  logic [2*KEPT-1:0]     tree_s4_q;
  logic [31:0]           result_q;

  logic [3*DIGITS-1:0]   cosine_digits;
  logic [3*DIGITS-1:0]   sine_digits;
  logic [3*DIGITS-1:0]   negative_sine_digits;
  logic [2*BITS_3-1:0]   tree_s2_next;
  logic [2*BITS_6-1:0]   tree_s3_next;
  logic [2*KEPT-1:0]     tree_s4_next;

  // S1 phasor digits
  booth_encoder #(
    .WIDTH(16)
  ) u_cosine_booth (
    .multiplier(cosine),
    .digits(cosine_digits)
  );

  booth_encoder #(
    .WIDTH(16)
  ) u_sine_booth (
    .multiplier(sine),
    .digits(sine_digits)
  );

  // Negating a digit flips its sign bit.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_negate
    assign negative_sine_digits[3 * digit +: 3] = sine_digits[3 * digit +: 3] ^ 3'b001;
  end

  // Component 0 is out_I = I*cos - Q*sin, component 1 is out_Q = I*sin + Q*cos.
  // Product 0 of each takes I as multiplicand and product 1 takes Q. Each
  // component has its own copy of the phasor digits, because a digit drives
  // every bit of its row and one copy for both would need another buffer level
  // in the tightest stage.
  for (genvar component = 0; component < 2; component++) begin : g_component
    logic [BITS_0-1:0]   matrix;
    logic [COLUMNS-1:0]  sum_row;
    logic [COLUMNS-1:0]  carry_row;

    // S2 partial products
    for (genvar column = 0; column < COLUMNS; column++) begin : g_constant
      if (CONSTANT[column]) begin : g_one
        localparam int INDEX = matrix_index(0, column);

        assign matrix[INDEX] = 1'b1;
      end
    end

    for (genvar product = 0; product < 2; product++) begin : g_product
      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        localparam int ROW          = 1 + product * DIGITS + digit;
        localparam int NEGATE       = 1 + 2 * DIGITS + product * DIGITS + digit;
        localparam int LOW          = 2 * digit;
        localparam int NEGATE_INDEX = matrix_index(NEGATE, LOW);

        logic [2:0]  booth_digit;
        logic [16:0] row;

        assign booth_digit = phasor_booth_q[3 * ((2 * component + product) * DIGITS + digit) +: 3];

        booth_row #(
          .WIDTH(16)
        ) u_row (
          .multiplicand(sample_q[16 * product +: 16]),
          .digit(booth_digit),
          .row(row)
        );

        for (genvar column = LOW; column < COLUMNS; column++) begin : g_bit
          localparam int INDEX = matrix_index(ROW, column);

          if (column < LOW + 16) begin : g_data
            assign matrix[INDEX] = row[column - LOW];
          end else if (digit == DIGITS - 1) begin : g_sign
            assign matrix[INDEX] = row[16];
          end else if (column == LOW + 16) begin : g_inverted_sign
            assign matrix[INDEX] = ~row[16];
          end
        end

        assign matrix[NEGATE_INDEX] = booth_digit[0];
      end
    end

    // S2 first three levels
    compressor_stage #(
      .COLUMNS(COLUMNS),
      .LEVELS(3),
      .LEVELS_AFTER(3),
      .HEIGHT(HEIGHT_0)
    ) u_first (
      .in_bits(matrix),
      .out_bits(tree_s2_next[component * BITS_3 +: BITS_3])
    );

    // S3 last three levels, to carry-save
    compressor_stage #(
      .COLUMNS(COLUMNS),
      .LEVELS(3),
      .LEVELS_AFTER(0),
      .HEIGHT(HEIGHT_3)
    ) u_second (
      .in_bits(tree_s2_q[component * BITS_3 +: BITS_3]),
      .out_bits(tree_s3_next[component * BITS_6 +: BITS_6])
    );

    // S4 carry-propagate add
    for (genvar column = 0; column < COLUMNS; column++) begin : g_row
      localparam int BASE = component * BITS_6 + column_base(HEIGHT_6, column);

      if (HEIGHT_6[column] >= 8'd1) begin : g_sum
        assign sum_row[column] = tree_s3_q[BASE];
      end else begin : g_no_sum
        assign sum_row[column] = 1'b0;
      end

      if (HEIGHT_6[column] >= 8'd2) begin : g_carry
        assign carry_row[column] = tree_s3_q[BASE + 1];
      end else begin : g_no_carry
        assign carry_row[column] = 1'b0;
      end
    end

    assign tree_s4_next[component * KEPT +: KEPT] = KEPT'((sum_row + carry_row) >> SHIFT);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_q       <= sample;
      phasor_booth_q <= {cosine_digits, sine_digits, negative_sine_digits, cosine_digits};
      tree_s2_q      <= tree_s2_next;
      tree_s3_q      <= tree_s3_next;
      tree_s4_q      <= tree_s4_next;
      result_q       <= {saturate(tree_s4_q[KEPT +: KEPT]), saturate(tree_s4_q[0 +: KEPT])};
    end
  end

  assign result = result_q;

endmodule
