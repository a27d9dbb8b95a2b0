// Load-store output stage: a two-entry FIFO whose head drives the port from flops.
// The partitions pop their queue heads at every edge at which the room flop is 1, and
// a beat that they report at that edge is written here. Room for the next edge is
// decided from this stage's own state, so the pop never waits on the partitions.
// Only valid beats are written, and reset clears both entries, so the port reads 0
// until the first beat.
module orf_lsu_out #(
  parameter int PARTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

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

  localparam int BEAT = 524;

  logic            room;
  logic            room_next;
  logic            enter;
  logic            spare_valid;
  logic [BEAT-1:0] spare;
  logic [BEAT-1:0] head;
  logic [BEAT-1:0] incoming;
  logic [BEAT-1:0] head_next;
  logic [BEAT-1:0] head_if_free;
  logic [BEAT-1:0] head_if_busy;
  logic            head_free;
  logic            clear;

  assign clear     = !rst_n || flush;
  assign incoming  = {part_last, part_store, part_tag, part_data};
  assign enter     = room && part_valid;
  assign head_free = !lsu_valid || lsu_ready;

  // Room for the next edge. A pop offered now is counted as a beat that enters, whether
  // or not the partitions have one, to keep their lsu_valid out of this flop.
  assign room_next = !lsu_valid || lsu_ready || (!spare_valid && !room);

  // One copy of the room flop for each partition, so that each can sit near its pin
  always_ff @(posedge clk) begin
    if (clear) begin
      room     <= 1'b0;
      part_pop <= '0;
    end else begin
      room     <= room_next;
      part_pop <= {PARTS{room_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      lsu_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      lsu_valid   <= spare_valid || enter;
      spare_valid <= 1'b0;
    end else if (enter) begin
      spare_valid <= 1'b1;
    end
  end

  // lsu_ready arrives late and reaches only the head's final select and the room
  // flops. Both values that it selects between, reset and the choice of beat included,
  // are settled before it arrives.
  assign head_next    = spare_valid ? spare : incoming;
  assign head_if_free = clear ? '0 : (spare_valid || enter) ? head_next : head;
  assign head_if_busy = clear ? '0 : head;

  always_ff @(posedge clk) begin
    head <= head_free ? head_if_free : head_if_busy;
  end

  always_ff @(posedge clk) begin
    if (clear)
      spare <= '0;
    else if (enter)
      spare <= incoming;
  end

  assign {lsu_last, lsu_store, lsu_tag, lsu_data} = head;

  assign idle = !lsu_valid && !spare_valid;

  // No check at time zero: a simulation from a random start can clock the state it
  // started with there, before any edge has written it or the reset has reached it.
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) enter |-> !spare_valid);

endmodule
