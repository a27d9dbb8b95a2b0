// Load-store output stage: a three-entry FIFO whose head drives the port from flops.
// The partitions pop their queue heads at every edge at which the room flop is 1, and
// a beat that they report at that edge is written here. A partition queue holds a store's
// two beats from the same edge on, so a data beat is at the partitions' heads from the
// edge after its address beat left them, and the room flop is 1 whenever the head is an
// address beat with nothing behind it. A rail loss empties the partitions, but their
// outputs still reach this stage at the edge that enters OFF. So an address beat at the
// head is offered unless the state after this edge is OFF: its data beat then enters at
// the next edge, and the port never carries half a store. Beats here are on the logic
// rail and are sent in every power state; in OFF a trailing address beat whose data beat
// was lost is dropped, and such a beat was never offered. Only valid beats are written,
// and reset clears the head, so the port reads 0 until the first beat.
module orf_lsu_out #(
  parameter int PARTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rail_off,
  input  logic             rail_off_next,

  input  logic             part_valid,
  input  logic [511:0]     part_data,
  input  logic [9:0]       part_tag,
  input  logic             part_store,
  input  logic             part_last,
  output logic [PARTS-1:0] part_pop,

  output logic             lsu_valid,
  input  logic             lsu_ready,
  output logic [511:0]     lsu_data,
  output logic [9:0]       lsu_tag,
  output logic             lsu_store,
  output logic             lsu_last,

  output logic             idle
);

  localparam int BEAT  = 524;
  localparam int STORE = 522;
  localparam int LAST  = 523;

  logic            room;
  logic            room_next;
  logic            enter;
  logic [2:0]      valid;
  logic [BEAT-1:0] entry [3];
  logic [BEAT-1:0] incoming;
  logic [2:0]      tail;
  logic            lone_address;
  logic            drop;
  logic [2:0]      kept;

  assign incoming = {part_last, part_store, part_tag, part_data};
  assign enter    = room && part_valid;

  // Trailing address beat without its data beat, dropped in OFF
  assign tail         = valid & ~{1'b0, valid[2:1]};
  assign lone_address = ((tail[0] && entry[0][STORE] && !entry[0][LAST])
                         || (tail[1] && entry[1][STORE] && !entry[1][LAST])
                         || (tail[2] && entry[2][STORE] && !entry[2][LAST]));
  assign drop         = rail_off && lone_address;
  assign kept         = drop ? valid & ~tail : valid;

  // Next state with and without a transfer; lsu_ready picks between them last. The head
  // takes the incoming beat only when one enters, so that it holds its last beat while
  // the stage is empty. The entries behind it take the incoming bits whenever they are
  // free, which keeps the partitions' lsu_valid off their 1,048 enables.
  logic [2:0]      valid_if_pop;
  logic [2:0]      valid_if_hold;
  logic [BEAT-1:0] entry_if_pop [3];
  logic [BEAT-1:0] entry_if_hold [3];
  logic            offer_if_pop;
  logic            offer_if_hold;

  always_comb begin
    valid_if_hold = kept;
    valid_if_pop  = {1'b0, kept[2:1]};
    if (enter) begin
      valid_if_hold = {kept[1], kept[0], 1'b1};
      valid_if_pop  = {kept[2], kept[1], 1'b1};
    end

    entry_if_hold[0] = (!kept[0] && enter) ? incoming : entry[0];
    entry_if_pop[0]  = kept[1] ? entry[1] : enter ? incoming : entry[0];
    entry_if_hold[1] = kept[1] ? entry[1] : incoming;
    entry_if_pop[1]  = kept[2] ? entry[2] : incoming;
    entry_if_hold[2] = kept[2] ? entry[2] : incoming;
    entry_if_pop[2]  = incoming;

    // An address beat whose data beat is not here yet is offered unless its data beat
    // can no longer come
    offer_if_pop  = valid_if_pop[0] && (!entry_if_pop[0][STORE] || entry_if_pop[0][LAST]
                                        || valid_if_pop[1] || !rail_off_next);
    offer_if_hold = valid_if_hold[0] && (!entry_if_hold[0][STORE] || entry_if_hold[0][LAST]
                                         || valid_if_hold[1] || !rail_off_next);
  end

  // Room for the next edge. A pop offered now is counted as a beat that enters, whether
  // or not the partitions have one, to keep their lsu_valid out of this flop.
  assign room_next = (lsu_valid && lsu_ready) || !valid[1] || (!valid[2] && !room);

  // One copy of the room flop for each partition, so that each can sit near its pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room     <= 1'b0;
      part_pop <= '0;
    end else begin
      room     <= room_next;
      part_pop <= {PARTS{room_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      lsu_valid <= 1'b0;
    end else if (lsu_valid && lsu_ready) begin
      valid     <= valid_if_pop;
      lsu_valid <= offer_if_pop;
    end else begin
      valid     <= valid_if_hold;
      lsu_valid <= offer_if_hold;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry[0] <= '0;
    else if (lsu_valid && lsu_ready)
      entry[0] <= entry_if_pop[0];
    else
      entry[0] <= entry_if_hold[0];
  end

  for (genvar i = 1; i < 3; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (lsu_valid && lsu_ready)
        entry[i] <= entry_if_pop[i];
      else
        entry[i] <= entry_if_hold[i];
    end
  end

  assign {lsu_last, lsu_store, lsu_tag, lsu_data} = entry[0];

  assign idle = !valid[0];

  // No check at time zero: a simulation from a random start can clock the state it
  // started with there, before any edge has written it or the reset has reached it.
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) enter |-> !valid[2]);
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) enter |-> !drop);

  // An offered address beat alone in the stage gets its data beat at the next edge
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
                   (lsu_valid && entry[0][STORE] && !entry[0][LAST] && !valid[1]) |-> enter);

endmodule
