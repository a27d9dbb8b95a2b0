// Carry-save adder, three vectors to a sum and a carry vector of the same width
module orf_fma_csa #(
  parameter int Width = 50
) (
  input  logic [Width-1:0] first,
  input  logic [Width-1:0] second,
  input  logic [Width-1:0] third,
  output logic [Width-1:0] sum,
  output logic [Width-1:0] carry
);

  logic [Width-1:0] majority;

  assign sum = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);
  assign carry = {majority[Width-2:0], 1'b0};

endmodule
