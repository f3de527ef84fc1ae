// Coefficient bank: one 128x64 macro with its input and read registers
module coef_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clock_need,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_q
);

  logic        enable_q;
  logic        gated_clk;
  logic        select_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [63:0] data_q;
  logic        read_pending_q;
  logic [63:0] read_data;

  // Branch gate. clock_need covers the edge that loads the input registers,
  // the requests cover the macro edge and the read tail the read register.
  always_ff @(posedge clk) begin
    enable_q <= reset | clock_need | read_enable | write_enable | (select_q & !write_q);
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(enable_q),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // The macro enable runs on the free clock, so that it is already reset
  // when the gated clock first reaches the macro.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_q <= 1'b0;
    end else begin
      select_q <= read_enable | write_enable;
    end
  end

  // Macro input registers
  always_ff @(posedge gated_clk) begin
    write_q <= write_enable;
    address_q <= address;
    if (write_enable) begin
      data_q <= write_data;
    end
  end

  fakeram7_128x64 u_ram (
    .clk(gated_clk),
    .ce_in(select_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(data_q),
    .rd_out(read_data)
  );

  // Read register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= select_q & !write_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending_q) begin
      read_q <= read_data;
    end
  end

  // Single port: a read and a write never meet, and every request finds
  // the gate open for its input registers.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_enable && write_enable));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (read_enable || write_enable) |-> enable_q);

endmodule
