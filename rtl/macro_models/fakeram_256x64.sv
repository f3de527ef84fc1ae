// Simulation model of the 256x64 single-port window macro
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // A write replaces the word. Read data is only defined after an enabled
  // read, so every other edge leaves rd_out unknown.
  always @(posedge clk) begin
    if (clk === 1'b1 && ce_in !== 1'b0) begin
      assert (!$isunknown({ce_in, we_in, addr_in}))
        else $error("fakeram_256x64: unknown ce_in, we_in or addr_in at an enabled edge");
    end
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
