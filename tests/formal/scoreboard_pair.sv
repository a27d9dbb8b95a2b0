// Two scoreboards with the same inputs but flush
module scoreboard_pair (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] flush,
  input logic       rail_off,
  input logic       load_row,
  input logic       load_from_spare,
  input logic [3:0] spare_warp,
  input logic [3:0] port_warp,
  input logic [3:0] head_warp,
  input logic       set_valid,
  input logic [9:0] set_tag,
  input logic       result_clear_valid,
  input logic [9:0] result_clear_tag,
  input logic       load_clear_valid,
  input logic [9:0] load_clear_tag,
  input logic       sent_valid,
  input logic [9:0] sent_tag,
  input logic       returned_valid,
  input logic [9:0] returned_tag
);

  logic [1:0][63:0] head_row;
  logic [1:0]       empty;

  for (genvar i = 0; i < 2; i++) begin : g_copy
    orf_scoreboard u_scoreboard (
      .clk(clk),
      .rst_n(rst_n),
      .flush(flush[i]),
      .rail_off(rail_off),
      .load_row(load_row),
      .load_from_spare(load_from_spare),
      .spare_warp(spare_warp),
      .port_warp(port_warp),
      .head_warp(head_warp),
      .head_row(head_row[i]),
      .set_valid(set_valid),
      .set_tag(set_tag),
      .result_clear_valid(result_clear_valid),
      .result_clear_tag(result_clear_tag),
      .load_clear_valid(load_clear_valid),
      .load_clear_tag(load_clear_tag),
      .sent_valid(sent_valid),
      .sent_tag(sent_tag),
      .returned_valid(returned_valid),
      .returned_tag(returned_tag),
      .empty(empty[i])
    );
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      registers: assert (g_copy[0].u_scoreboard.pending == g_copy[1].u_scoreboard.pending
                         && g_copy[0].u_scoreboard.sent == g_copy[1].u_scoreboard.sent
                         && empty[0] == empty[1]);
    end
  end

endmodule
