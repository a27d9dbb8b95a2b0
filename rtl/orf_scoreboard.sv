// Scoreboard: one pending bit per warp register.
// Set and clear requests arrive registered and take effect at the next edge. The 64
// pending bits of the head operation's warp are kept in a row register: selected from
// the full table when a new operation becomes the head (its warp is known in T0) and
// updated in place while it waits, so the T1 check reads only a 64:1 selection.
module orf_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        load_row,
  input  logic [3:0]  load_warp,
  input  logic [3:0]  head_warp,
  output logic [63:0] head_row,
  input  logic        set_valid,
  input  logic [9:0]  set_tag,
  input  logic        result_clear_valid,
  input  logic [9:0]  result_clear_tag,
  input  logic        load_clear_valid,
  input  logic [9:0]  load_clear_tag,
  output logic        empty
);

  logic [15:0][63:0] pending;
  logic [15:0][63:0] set_mask;
  logic [15:0][63:0] clear_mask;
  logic [15:0]       load_select;
  logic [63:0]       load_row_pending;
  logic [63:0]       load_row_next;
  logic [63:0]       head_row_next;

  // Bit of a request within the row of one warp
  function automatic logic [63:0] row_mask(input logic valid, input logic [9:0] tag,
                                           input logic [3:0] row_warp);
    row_mask = '0;
    row_mask[tag[5:0]] = valid && (tag[9:6] == row_warp);
  endfunction

  // A set wins over a clear of the same register
  always_comb begin
    set_mask   = '0;
    clear_mask = '0;
    set_mask[set_tag[9:6]][set_tag[5:0]]                   = set_valid;
    clear_mask[result_clear_tag[9:6]][result_clear_tag[5:0]] = result_clear_valid;
    if (load_clear_valid)
      clear_mask[load_clear_tag[9:6]][load_clear_tag[5:0]] = 1'b1;
  end

  // The load warp comes from the operation pins, so its row is picked by a one-hot
  // AND-OR rather than a mux tree. Both rows are complete before the late load_row select.
  always_comb begin
    load_select      = '0;
    load_row_pending = '0;
    load_select[load_warp] = 1'b1;
    for (int w = 0; w < 16; w++) begin
      load_row_pending = load_row_pending | (pending[w] & {64{load_select[w]}});
    end
  end

  assign load_row_next = (load_row_pending & ~row_mask(result_clear_valid, result_clear_tag, load_warp)
                          & ~row_mask(load_clear_valid, load_clear_tag, load_warp))
                         | row_mask(set_valid, set_tag, load_warp);
  assign head_row_next = (head_row & ~row_mask(result_clear_valid, result_clear_tag, head_warp)
                          & ~row_mask(load_clear_valid, load_clear_tag, head_warp))
                         | row_mask(set_valid, set_tag, head_warp);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending  <= '0;
      head_row <= '0;
      empty    <= 1'b1;
    end else begin
      pending  <= (pending & ~clear_mask) | set_mask;
      head_row <= load_row ? load_row_next : head_row_next;
      empty    <= (pending == '0);
    end
  end

endmodule
