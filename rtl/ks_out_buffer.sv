// Keystone output buffer: room for every beat in flight, then the output skid
module ks_out_buffer #(
  parameter int DEPTH = 11
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        result_valid,
  input  logic [66:0] result,
  output logic        result_taken,

  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic        out_tuser,

  output logic        frame_done,
  output logic        holding
);

  // Pointers hold up to 16 entries
  localparam int POINTER_WIDTH = 4;

  logic [DEPTH-1:0][66:0]    entry_q;
  logic [POINTER_WIDTH-1:0]  read_pointer_q;
  logic [POINTER_WIDTH-1:0]  write_pointer_q;
  logic [POINTER_WIDTH:0]    count_q;
  logic                      stored;
  logic                      skid_valid;
  logic                      skid_ready;
  logic [66:0]               skid_data;
  logic                      take;
  logic                      push;
  logic                      pop;
  logic                      out_valid;
  logic [66:0]               out_data;
  logic                      frame_done_q;

  // Results pass straight into the skid while the buffer is empty.
  assign stored = count_q != '0;
  assign skid_valid = stored || result_valid;
  assign skid_data = stored ? entry_q[read_pointer_q] : result;
  assign take = skid_valid && skid_ready;
  assign pop = stored && skid_ready;
  assign push = result_valid && (stored || !skid_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        read_pointer_q <= read_pointer_q == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer_q + 1'b1;
      end
      if (push) begin
        write_pointer_q <= write_pointer_q == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer_q + 1'b1;
      end
      count_q <= count_q + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= result;
    end
  end

  // Output skid, with the frame end beside tuser and tlast
  stream_skid #(
    .WIDTH(67)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(skid_valid),
    .in_ready(skid_ready),
    .in_data(skid_data),
    .out_valid(out_valid),
    .out_ready(out_tready),
    .out_data(out_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= out_valid && out_tready && out_data[66];
    end
  end

  assign result_taken = take;
  assign out_tdata = out_data[63:0];
  assign out_tlast = out_data[64];
  assign out_tuser = out_data[65];
  assign out_tvalid = out_valid;
  assign frame_done = frame_done_q;
  assign holding = stored || out_valid;

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && count_q == (POINTER_WIDTH + 1)'(DEPTH)));

endmodule
