// Shifting queue whose head entry is read straight from its flops
module orf_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             head_valid
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] write_index;

  assign write_index = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == i) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + push - pop;
    end
  end

  // No check at time zero: a simulation from a random start can clock the state it
  // started with there, before any edge has written it or the reset has reached it.
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) push && !pop |-> count < DEPTH);
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) pop |-> count != 0);

  assign head_valid = count != 0;
  assign head_data = entry[0];

endmodule
