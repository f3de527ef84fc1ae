// Two-entry stream buffer with registered ready and valid
module stream_skid #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry_q [2];
  logic             write_pointer_q;
  logic             read_pointer_q;
  logic [1:0]       count_q;
  logic             ready_q;
  logic             valid_q;

  logic             push;
  logic             pop;
  logic [1:0]       count_next;

  assign push = in_valid && ready_q;
  assign pop = valid_q && out_ready;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= 2'd0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
      valid_q <= count_next != 2'd0;
    end
  end

  // The free entry samples the input on every edge, whether or not a beat
  // moves, so that no port signal reaches the data registers' enables.
  always_ff @(posedge clk) begin
    if (count_q != 2'd2) begin
      entry_q[write_pointer_q] <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = valid_q;
  assign out_data = entry_q[read_pointer_q];

endmodule
