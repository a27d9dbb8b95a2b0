// FP32 operand classes and significand with the hidden bit
module orf_fma_unpack (
  input  logic [30:0] operand,
  output logic [7:0]  exponent,
  output logic        zero,
  output logic        inf,
  output logic        nan,
  output logic [23:0] significand
);

  logic fraction_zero;

  assign exponent = operand[30:23];
  assign fraction_zero = ~|operand[22:0];
  assign zero = exponent == 8'd0;
  assign inf = &exponent & fraction_zero;
  assign nan = &exponent & ~fraction_zero;

  // A subnormal keeps its fraction bits here, and the user clears them
  assign significand = {~zero, operand[22:0]};

endmodule
