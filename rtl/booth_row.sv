// One radix-4 Booth partial product, ones' complement when the digit is negative
module booth_row #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [2:0]       digit,
  output logic [WIDTH:0]   row
);

  logic negative;
  logic one;
  logic two;

  assign negative = digit[0];
  assign one      = digit[1];
  assign two      = digit[2];

  // The caller adds the negation bit at the row's least significant column.
  assign row = (({WIDTH+1{one}} & {multiplicand[WIDTH-1], multiplicand})
               | ({WIDTH+1{two}} & {multiplicand, 1'b0})) ^ {WIDTH+1{negative}};

endmodule
