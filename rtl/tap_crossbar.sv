// Tap crossbar: sixteen bank read registers to eight taps of each lane
module tap_crossbar #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic [15:0][63:0]           bank_data,
  input  logic [LANES-1:0][3:0]       tap_bank,
  input  logic [LANES-1:0][7:0]       tap_mask,
  input  logic                        tap_odd,
  output logic [LANES-1:0][7:0][31:0] tap_sample
);

  // Unpacked, so that the flops keep lane, tap and bit in their names
  logic [15:0]                 select_q [LANES][8];
  logic [31:0]                 tap_q [LANES][8];
  logic [LANES-1:0][7:0][31:0] tap;
  logic [15:0][LANES-1:0][31:0] lane_word;

  // Half of each word that a lane takes: its own, or at one lane the sample
  // that the lane works on in this cycle
  if (LANES == 1) begin : g_serial
    logic odd_q;

    always_ff @(posedge clk) begin
      odd_q <= tap_odd;
    end

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign lane_word[bank][0] = odd_q ? bank_data[bank][63:32] : bank_data[bank][31:0];
    end
  end else begin : g_parallel
    assign lane_word = bank_data;
  end

  // One-hot bank selects (K1). A masked tap selects no bank and reads zero.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < 8; t++) begin
        select_q[lane][t] <= tap_mask[lane][t] ? 16'd1 << (tap_bank[lane] + 4'(t)) : 16'd0;
      end
    end
  end

  // Select (K2)
  always_comb begin
    tap = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < 8; t++) begin
        for (int bank = 0; bank < 16; bank++) begin
          tap[lane][t] = tap[lane][t] | ({32{select_q[lane][t][bank]}} & lane_word[bank][lane]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < 8; t++) begin
        tap_q[lane][t] <= tap[lane][t];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < 8; t++) begin
        tap_sample[lane][t] = tap_q[lane][t];
      end
    end
  end

endmodule
