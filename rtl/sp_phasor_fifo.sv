// Phasor store of one spectral lane, 16 entries
//
// The pointers and the count live in sp_ctrl, which shares them between the
// lanes and can cut the queue back to the phasors that accepted beats still
// need. This module only holds the entries.
module sp_phasor_fifo (
  input  logic        clk,
  input  logic        write,
  input  logic [3:0]  write_address,
  input  logic [15:0] write_cosine,
  input  logic [15:0] write_sine,
  input  logic [3:0]  read_address,
  output logic [15:0] read_cosine,
  output logic [15:0] read_sine
);

  logic [15:0] cosine_q [16];
  logic [15:0] sine_q [16];

  always_ff @(posedge clk) begin
    if (write) begin
      cosine_q[write_address] <= write_cosine;
      sine_q[write_address] <= write_sine;
    end
  end

  assign read_cosine = cosine_q[read_address];
  assign read_sine = sine_q[read_address];

endmodule
