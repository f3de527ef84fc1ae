// Two-entry queue of frame sets, with registered full and valid flags
module ks_set_queue #(
  parameter int WIDTH = 111
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  logic [1:0][WIDTH-1:0] entry_q;
  logic                  read_pointer_q;
  logic                  write_pointer_q;
  logic [1:0]            count_q;
  logic                  full_q;
  logic                  valid_q;
  logic [1:0]            count_next;

  always_comb begin
    count_next = count_q;
    if (flush) begin
      count_next = 2'd0;
    end else if (push && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q <= 1'b0;
      write_pointer_q <= 1'b0;
      count_q <= 2'd0;
      full_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      if (flush) begin
        read_pointer_q <= 1'b0;
        write_pointer_q <= 1'b0;
      end else begin
        if (pop) begin
          read_pointer_q <= !read_pointer_q;
        end
        if (push) begin
          write_pointer_q <= !write_pointer_q;
        end
      end
      count_q <= count_next;
      full_q <= count_next == 2'd2;
      valid_q <= count_next != 2'd0;
    end
  end

  // Entries. A flush only clears the count, which keeps it off the enables.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  assign full = full_q;
  assign valid = valid_q;
  assign head = entry_q[read_pointer_q];

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || flush !== 1'b0) !(push && full_q && !pop));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || flush !== 1'b0) !(pop && !valid_q));

endmodule
