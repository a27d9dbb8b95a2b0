// Scoreboard as a black box: the pending row and the empty flag are free
module orf_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        rail_off,
  input  logic        load_row,
  input  logic        load_from_spare,
  input  logic [3:0]  spare_warp,
  input  logic [3:0]  port_warp,
  input  logic [3:0]  head_warp,
  output logic [63:0] head_row,
  input  logic        set_valid,
  input  logic [9:0]  set_tag,
  input  logic        result_clear_valid,
  input  logic [9:0]  result_clear_tag,
  input  logic        load_clear_valid,
  input  logic [9:0]  load_clear_tag,
  input  logic        sent_valid,
  input  logic [9:0]  sent_tag,
  input  logic        returned_valid,
  input  logic [9:0]  returned_tag,
  output logic        empty
);
endmodule
