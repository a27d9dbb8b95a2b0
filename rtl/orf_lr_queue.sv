// Load-return queue, drained into the banks in arrival order
module orf_lr_queue #(
  parameter int LANES = 4,
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic [LANES*32-1:0] push_data,
  input  logic [9:0]          push_tag,

  input  logic                pop,
  output logic                head_valid,
  output logic [LANES*32-1:0] head_data,
  output logic [9:0]          head_tag,
  output logic [1:0]          head_bank,

  output logic                credit,
  output logic [9:0]          done_tag
);

  localparam int WIDTH = LANES * 32 + 12;

  logic [1:0]       push_bank;
  logic [WIDTH-1:0] head_entry;

  assign push_bank = push_tag[1:0] + push_tag[7:6];

  orf_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({push_data, push_tag, push_bank}),
    .pop        (pop),
    .head_data  (head_entry),
    .head_valid (head_valid)
  );

  assign {head_data, head_tag, head_bank} = head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      done_tag <= '0;
    end else begin
      credit <= pop;
      if (pop) begin
        done_tag <= head_tag;
      end
    end
  end

endmodule
