// Two-entry skid buffer with registered ready, valid and data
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

  logic             main_valid_q;
  logic [WIDTH-1:0] main_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_q;
  logic             ready_q;

  logic             accept;
  logic             main_free;
  logic             spare_valid_next;

  assign accept = in_valid && ready_q;
  assign main_free = out_ready || !main_valid_q;

  always_comb begin
    spare_valid_next = spare_valid_q;
    if (main_free) begin
      spare_valid_next = 1'b0;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= spare_valid_q || accept;
      end
      spare_valid_q <= spare_valid_next;
      ready_q <= !spare_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid_q) begin
        main_q <= spare_q;
      end else if (accept) begin
        main_q <= in_data;
      end
    end
    if (accept && !main_free) begin
      spare_q <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_q;

endmodule
