// Scoreboard: one pending bit per warp register.
// Set and clear requests arrive registered and take effect at the next edge. The 64
// pending bits of the head operation's warp are kept in a row register, updated in place
// while the operation waits, so the T1 check reads only a 64:1 selection. A new head's
// row is selected at the edge at which it is loaded, from the spare entry's warp or,
// with the skid buffer empty, straight from the operation pins.
// A second bit per register marks a load whose beat has left the partitions and whose
// return has not yet come back. After a rail loss only those loads stay pending, since
// everything else in flight was lost with the partitions.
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

  logic [15:0][63:0] pending;
  logic [15:0][63:0] pending_next;
  logic [15:0][63:0] sent;
  logic [15:0][63:0] sent_next;
  logic [15:0][63:0] set_mask;
  logic [15:0][63:0] clear_mask;
  logic [15:0]       port_select;
  logic [63:0]       port_row;
  logic [63:0]       spare_row;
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

  assign pending_next = (pending & ~clear_mask) | set_mask;

  // Loads outside the partitions
  always_comb begin
    sent_next = sent;
    if (returned_valid)
      sent_next[returned_tag[9:6]][returned_tag[5:0]] = 1'b0;
    if (sent_valid)
      sent_next[sent_tag[9:6]][sent_tag[5:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sent <= '0;
    else
      sent <= sent_next;
  end

  // The port warp arrives late from the pins, so it is decoded to one-hot first and
  // picks its row with a flat AND-OR rather than a mux tree. The spare's row comes from
  // a register and is chosen against it last.
  always_comb begin
    port_select = '0;
    port_select[port_warp] = 1'b1;
  end

  always_comb begin
    port_row = '0;
    for (int w = 0; w < 16; w++) begin
      port_row = port_row | (pending_next[w] & {64{port_select[w]}});
    end
  end

  assign spare_row     = pending_next[spare_warp];
  assign load_row_next = load_from_spare ? spare_row : port_row;

  assign head_row_next = (head_row & ~row_mask(result_clear_valid, result_clear_tag, head_warp)
                          & ~row_mask(load_clear_valid, load_clear_tag, head_warp))
                         | row_mask(set_valid, set_tag, head_warp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      head_row <= '0;
      empty    <= 1'b1;
    end else if (flush || rail_off) begin
      pending  <= rail_off ? sent_next : pending_next;
      head_row <= '0;
      empty    <= (pending == '0);
    end else begin
      pending  <= pending_next;
      head_row <= load_row ? load_row_next : head_row_next;
      empty    <= (pending == '0);
    end
  end

endmodule
