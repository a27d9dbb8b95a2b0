// Radix-4 Booth partial products of two 24-bit significands
//
// Every row is kept non-negative so that a carry-save tree over them is exact. A
// negative digit selects the inverted multiple with a 0 above it, and its +1 sits in
// the gap under the next row. The rows then add up to the product plus a bias
// (2^25 + 2^27 + ... + 2^49), which the lane takes off again after the tree.
module orf_fma_booth (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [49:0] rows [13]
);

  logic [26:0] padded;
  logic [12:0] negative;
  logic [25:0] digit_row [13];

  assign padded = {2'b00, multiplier, 1'b0};

  // Digit recoding and multiple select
  for (genvar digit = 0; digit < 13; digit++) begin : g_digit
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [24:0] multiple;

    assign triple = padded[2 * digit + 2 -: 3];
    assign one = triple[0] ^ triple[1];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[digit] = triple[2];
    assign multiple = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
    assign digit_row[digit] = {~negative[digit], multiple ^ {25{negative[digit]}}};
  end

  // Rows in place, each carrying the +1 of the digit below
  assign rows[0] = 50'(digit_row[0]);

  for (genvar digit = 1; digit < 13; digit++) begin : g_row
    assign rows[digit] = 50'({digit_row[digit], 1'b0, negative[digit - 1]}) << (2 * digit - 2);
  end

endmodule
