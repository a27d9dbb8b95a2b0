// FMA lane as a black box: its result and valid are free
module orf_fma (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_mov,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        result_valid,
  output logic [31:0] result
);
endmodule
