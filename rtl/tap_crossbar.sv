// Tap crossbar: sixteen bank read registers to eight taps of each lane
module tap_crossbar (
  input  logic                  clk,
  input  logic [15:0][63:0]     bank_data,
  input  logic [1:0][3:0]       tap_bank,
  input  logic [1:0][7:0]       tap_mask,
  output logic [1:0][7:0][31:0] tap_sample
);

  // Unpacked, so that the flops keep lane, tap and bit in their names
  logic [15:0]           select_q [2][8];
  logic [31:0]           tap_q [2][8];
  logic [1:0][7:0][31:0] tap;

  // One-hot bank selects (K1). A masked tap selects no bank and reads zero.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < 8; t++) begin
        select_q[lane][t] <= tap_mask[lane][t] ? 16'd1 << (tap_bank[lane] + 4'(t)) : 16'd0;
      end
    end
  end

  // Select (K2): lane L takes its own half of each word
  always_comb begin
    tap = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < 8; t++) begin
        for (int bank = 0; bank < 16; bank++) begin
          tap[lane][t] = tap[lane][t] | ({32{select_q[lane][t][bank]}} & bank_data[bank][32*lane +: 32]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < 8; t++) begin
        tap_q[lane][t] <= tap[lane][t];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < 8; t++) begin
        tap_sample[lane][t] = tap_q[lane][t];
      end
    end
  end

endmodule
