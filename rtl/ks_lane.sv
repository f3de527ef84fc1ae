// The keystone lane forms the eight-tap sum of coefficient times sample for I
// and for Q, then rounds and saturates each to Q1.15. The coefficients arrive
// a cycle ahead of the samples and are Booth-encoded while they wait. We
// compress the 57-row matrix of each component in nine levels of 3:2 over
// three stages, add once and saturate.
module ks_lane
  import compressor_pkg::*;
(
  input  logic             clk,
  input  logic [7:0][31:0] tap_sample,
  input  logic [7:0][11:0] tap_coefficient,
  output logic [31:0]      result
);

  localparam int TAPS    = 8;
  localparam int COLUMNS = 31;
  localparam int DIGITS  = 6;
  localparam int ROWS    = 1 + 2 * TAPS * DIGITS;
  localparam int SHIFT   = 11;
  localparam int KEPT    = COLUMNS - SHIFT;

  // Constant row
  // The rounding bit, less the sign-extension offset of every row but the
  // top ones, which are sign-extended in full so that the top columns carry
  // data from the start.
  function automatic logic [COLUMNS-1:0] constant_row();
    logic [COLUMNS-1:0] value;
    value = COLUMNS'(1) << (SHIFT - 1);
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      value = value - (COLUMNS'(TAPS) << (2 * digit + 16));
    end
    return value;
  endfunction

  localparam logic [COLUMNS-1:0] CONSTANT = constant_row();

  // Matrix rows
  // Row 0 is the constant, rows 1 to 48 the partial products (tap by tap,
  // digit order), rows 49 to 96 their negation bits.
  function automatic bit row_covers(input int row, input int column);
    int digit;
    digit = (row - 1) % DIGITS;
    if (row == 0) begin
      return CONSTANT[column];
    end
    if (row <= TAPS * DIGITS) begin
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
  localparam profile_t HEIGHT_3 = reduce_levels(HEIGHT_0, COLUMNS, 3, 6);
  localparam profile_t HEIGHT_6 = reduce_levels(HEIGHT_3, COLUMNS, 3, 3);
  localparam profile_t HEIGHT_9 = reduce_levels(HEIGHT_6, COLUMNS, 3, 0);
  localparam int       BITS_0   = total_bits(HEIGHT_0, COLUMNS);
  localparam int       BITS_3   = total_bits(HEIGHT_3, COLUMNS);
  localparam int       BITS_6   = total_bits(HEIGHT_6, COLUMNS);
  localparam int       BITS_9   = total_bits(HEIGHT_9, COLUMNS);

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

  logic [3*TAPS*DIGITS-1:0] coefficient_booth_q;
  logic [2*BITS_3-1:0]      tree_k3_q;
  logic [2*BITS_6-1:0]      tree_k4_q;
  logic [2*BITS_9-1:0]      tree_k5_q;
  logic [2*KEPT-1:0]        tree_k6_q;
  logic [31:0]              result_q;

  logic [3*TAPS*DIGITS-1:0] coefficient_digits;
  logic [2*BITS_3-1:0]      tree_k3_next;
  logic [2*BITS_6-1:0]      tree_k4_next;
  logic [2*BITS_9-1:0]      tree_k5_next;
  logic [2*KEPT-1:0]        tree_k6_next;

  // K2 coefficient digits
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    booth_encoder #(
      .WIDTH(12)
    ) u_booth (
      .multiplier(tap_coefficient[tap]),
      .digits(coefficient_digits[3 * DIGITS * tap +: 3 * DIGITS])
    );
  end

  // Component 0 is y_I, component 1 is y_Q.
  for (genvar component = 0; component < 2; component++) begin : g_component
    logic [BITS_0-1:0]  matrix;
    logic [COLUMNS-1:0] sum_row;
    logic [COLUMNS-1:0] carry_row;

    // K3 partial products
    for (genvar column = 0; column < COLUMNS; column++) begin : g_constant
      if (CONSTANT[column]) begin : g_one
        localparam int INDEX = matrix_index(0, column);

        assign matrix[INDEX] = 1'b1;
      end
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        localparam int ROW          = 1 + tap * DIGITS + digit;
        localparam int NEGATE       = 1 + TAPS * DIGITS + tap * DIGITS + digit;
        localparam int LOW          = 2 * digit;
        localparam int NEGATE_INDEX = matrix_index(NEGATE, LOW);

        logic [2:0]  booth_digit;
        logic [16:0] row;

        assign booth_digit = coefficient_booth_q[3 * (tap * DIGITS + digit) +: 3];

        booth_row #(
          .WIDTH(16)
        ) u_row (
          .multiplicand(tap_sample[tap][16 * component +: 16]),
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

    // K3 levels 1 to 3
    compressor_stage #(
      .COLUMNS(COLUMNS),
      .LEVELS(3),
      .LEVELS_AFTER(6),
      .HEIGHT(HEIGHT_0)
    ) u_first (
      .in_bits(matrix),
      .out_bits(tree_k3_next[component * BITS_3 +: BITS_3])
    );

    // K4 levels 4 to 6
    compressor_stage #(
      .COLUMNS(COLUMNS),
      .LEVELS(3),
      .LEVELS_AFTER(3),
      .HEIGHT(HEIGHT_3)
    ) u_second (
      .in_bits(tree_k3_q[component * BITS_3 +: BITS_3]),
      .out_bits(tree_k4_next[component * BITS_6 +: BITS_6])
    );

    // K5 levels 7 to 9, to carry-save
    compressor_stage #(
      .COLUMNS(COLUMNS),
      .LEVELS(3),
      .LEVELS_AFTER(0),
      .HEIGHT(HEIGHT_6)
    ) u_third (
      .in_bits(tree_k4_q[component * BITS_6 +: BITS_6]),
      .out_bits(tree_k5_next[component * BITS_9 +: BITS_9])
    );

    // K6 carry-propagate add
    for (genvar column = 0; column < COLUMNS; column++) begin : g_row
      localparam int BASE = component * BITS_9 + column_base(HEIGHT_9, column);

      if (HEIGHT_9[column] >= 8'd1) begin : g_sum
        assign sum_row[column] = tree_k5_q[BASE];
      end else begin : g_no_sum
        assign sum_row[column] = 1'b0;
      end

      if (HEIGHT_9[column] >= 8'd2) begin : g_carry
        assign carry_row[column] = tree_k5_q[BASE + 1];
      end else begin : g_no_carry
        assign carry_row[column] = 1'b0;
      end
    end

    assign tree_k6_next[component * KEPT +: KEPT] = KEPT'((sum_row + carry_row) >> SHIFT);
  end

  always_ff @(posedge clk) begin
    coefficient_booth_q <= coefficient_digits;
    tree_k3_q           <= tree_k3_next;
    tree_k4_q           <= tree_k4_next;
    tree_k5_q           <= tree_k5_next;
    tree_k6_q           <= tree_k6_next;
    result_q            <= {saturate(tree_k6_q[KEPT +: KEPT]), saturate(tree_k6_q[0 +: KEPT])};
  end

  assign result = result_q;

endmodule
