// Load-store output stage: a two-entry FIFO whose head drives the port from flops.
// The partitions' queues are popped while the spare entry is free, which keeps one
// beat a cycle flowing with lsu_ready high and needs nothing from the port in time.
module orf_lsu_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         part_valid,
  input  logic [511:0] part_data,
  input  logic [9:0]   part_tag,
  input  logic         part_store,
  input  logic         part_last,
  output logic         part_pop,

  output logic         lsu_valid,
  input  logic         lsu_ready,
  output logic [511:0] lsu_data,
  output logic [9:0]   lsu_tag,
  output logic         lsu_store,
  output logic         lsu_last,

  output logic         idle
);

  localparam int BEAT = 524;

  logic            spare_valid;
  logic [BEAT-1:0] spare;
  logic [BEAT-1:0] head;
  logic [BEAT-1:0] incoming;
  logic [BEAT-1:0] head_next;
  logic            head_free;

  assign incoming  = {part_last, part_store, part_tag, part_data};
  assign part_pop  = part_valid && !spare_valid;
  assign head_free = !lsu_valid || lsu_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lsu_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      lsu_valid   <= spare_valid || part_pop;
      spare_valid <= 1'b0;
    end else if (part_pop) begin
      spare_valid <= 1'b1;
    end
  end

  // lsu_ready arrives late and reaches only the head's final select. The spare loads
  // on every pop; its valid bit says whether it holds a beat.
  assign head_next = spare_valid ? spare : incoming;

  always_ff @(posedge clk) begin
    if (head_free)
      head <= head_next;
    if (part_pop)
      spare <= incoming;
  end

  assign {lsu_last, lsu_store, lsu_tag, lsu_data} = head;

  assign idle = !lsu_valid && !spare_valid;

endmodule
