// Several levels of compression between two pipeline registers
module compressor_stage
  import compressor_pkg::*;
#(
  parameter int       COLUMNS      = 32,
  parameter int       LEVELS       = 3,
  parameter int       LEVELS_AFTER = 0,
  parameter profile_t HEIGHT       = '0
) (
  input  logic [total_bits(HEIGHT, COLUMNS)-1:0]                                               in_bits,
  output logic [total_bits(reduce_levels(HEIGHT, COLUMNS, LEVELS, LEVELS_AFTER), COLUMNS)-1:0] out_bits
);

  // Each level aims at the height that the levels still ahead of it can
  // bring down to the final two rows.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam profile_t LEVEL_HEIGHT = reduce_levels(HEIGHT, COLUMNS, level, LEVELS - level + LEVELS_AFTER);
    localparam int       TARGET       = level_limit(LEVELS - 1 - level + LEVELS_AFTER);
    localparam int       OUT_BITS     = total_bits(reduce_level(LEVEL_HEIGHT, COLUMNS, TARGET), COLUMNS);

    logic [OUT_BITS-1:0] level_bits;

    if (level == 0) begin : g_first
      compressor_level #(
        .COLUMNS(COLUMNS),
        .TARGET(TARGET),
        .HEIGHT(LEVEL_HEIGHT)
      ) u_level (
        .in_bits(in_bits),
        .out_bits(level_bits)
      );
    end else begin : g_next
      compressor_level #(
        .COLUMNS(COLUMNS),
        .TARGET(TARGET),
        .HEIGHT(LEVEL_HEIGHT)
      ) u_level (
        .in_bits(g_level[level - 1].level_bits),
        .out_bits(level_bits)
      );
    end
  end

  assign out_bits = g_level[LEVELS - 1].level_bits;

endmodule
