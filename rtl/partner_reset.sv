// Partner's reset as seen in the own clock
module partner_reset (
  input  logic clk,
  input  logic reset,
  input  logic partner_reset_n,
  input  logic test_mode,
  output logic partner_in_reset
);

  logic partner_reset_n_sync;
  logic partner_running;

  reset_sync u_reset_sync (
    .clk(clk),
    .reset_n_in(partner_reset_n),
    .test_mode(test_mode),
    .reset_n_out(partner_reset_n_sync)
  );

  // The reset synchronizer drops its output asynchronously. Two more flops
  // make sure that synchronous logic only ever sees a clean edge.
  synchronizer #(
    .STAGES(2)
  ) u_resample (
    .clk(clk),
    .clear(reset),
    .data_in(partner_reset_n_sync),
    .data_out(partner_running)
  );

  assign partner_in_reset = !partner_running;

endmodule
