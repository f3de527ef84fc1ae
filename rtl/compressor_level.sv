// One level of 3:2 and 2:2 compression over a column-ordered bit matrix
module compressor_level
  import compressor_pkg::*;
#(
  parameter int       COLUMNS = 32,
  parameter int       TARGET  = 2,
  parameter profile_t HEIGHT  = '0
) (
  input  logic [total_bits(HEIGHT, COLUMNS)-1:0]                                 in_bits,
  output logic [total_bits(reduce_level(HEIGHT, COLUMNS, TARGET), COLUMNS)-1:0] out_bits
);

  // Bits of column c sit at column_base(c) and up, in both matrices. An output
  // column holds its full-adder sums, its half-adder sum, the bits passed
  // through and then the carries from the column below, in that order.
  localparam profile_t HALF = half_adders(HEIGHT, COLUMNS, TARGET);
  localparam profile_t NEXT = reduce_level(HEIGHT, COLUMNS, TARGET);

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int FULL     = int'(HEIGHT[column]) / 3;
    localparam int HALVES   = int'(HALF[column]);
    localparam int PASS     = int'(HEIGHT[column]) - 3 * FULL - 2 * HALVES;
    localparam int IN_BASE  = column_base(HEIGHT, column);
    localparam int OUT_BASE = column_base(NEXT, column);
    localparam int CARRY    = OUT_BASE + FULL + HALVES + PASS;

    // sums
    for (genvar adder = 0; adder < FULL; adder++) begin : g_full
      assign out_bits[OUT_BASE + adder] = in_bits[IN_BASE + 3 * adder] ^ in_bits[IN_BASE + 3 * adder + 1]
                                          ^ in_bits[IN_BASE + 3 * adder + 2];
    end

    if (HALVES != 0) begin : g_half
      assign out_bits[OUT_BASE + FULL] = in_bits[IN_BASE + 3 * FULL] ^ in_bits[IN_BASE + 3 * FULL + 1];
    end

    for (genvar bit_index = 0; bit_index < PASS; bit_index++) begin : g_pass
      assign out_bits[OUT_BASE + FULL + HALVES + bit_index] = in_bits[IN_BASE + 3 * FULL + 2 * HALVES + bit_index];
    end

    // carries from the column below
    if (column > 0) begin : g_carry
      localparam int BELOW_FULL   = int'(HEIGHT[column - 1]) / 3;
      localparam int BELOW_HALVES = int'(HALF[column - 1]);
      localparam int BELOW_BASE   = column_base(HEIGHT, column - 1);

      for (genvar adder = 0; adder < BELOW_FULL; adder++) begin : g_full
        localparam int FIRST = BELOW_BASE + 3 * adder;

        assign out_bits[CARRY + adder] = (in_bits[FIRST] & in_bits[FIRST + 1]) | (in_bits[FIRST] & in_bits[FIRST + 2])
                                         | (in_bits[FIRST + 1] & in_bits[FIRST + 2]);
      end

      if (BELOW_HALVES != 0) begin : g_half
        localparam int FIRST = BELOW_BASE + 3 * BELOW_FULL;

        assign out_bits[CARRY + BELOW_FULL] = in_bits[FIRST] & in_bits[FIRST + 1];
      end
    end
  end

endmodule
