// Radix-4 Booth digits of a signed multiplier, {two, one, negative} each
module booth_encoder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]       multiplier,
  output logic [3*WIDTH/2-1:0]   digits
);

  localparam int DIGITS = WIDTH / 2;

  logic [WIDTH:0] extended;

  assign extended = {multiplier, 1'b0};

  // A digit of 0 may come out negative (bits 111). Its row is then all ones
  // plus the negation bit, which still adds to zero.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = extended[2 * digit + 2];
    assign middle = extended[2 * digit + 1];
    assign low    = extended[2 * digit];

    assign digits[3 * digit]     = high;
    assign digits[3 * digit + 1] = middle ^ low;
    assign digits[3 * digit + 2] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
