// Instruction queue, whose head entry is the P3 operation
module orf_iq #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [2:0]  push_op,
  input  logic [3:0]  push_warp,
  input  logic [5:0]  push_dest,
  input  logic [2:0]  push_src_bank,
  input  logic [17:0] push_src_reg,
  input  logic [2:0]  push_src_last,
  input  logic [95:0] push_src_value,

  input  logic        pop,
  output logic        head_valid,
  output logic [2:0]  head_op,
  output logic [3:0]  head_warp,
  output logic [5:0]  head_dest,
  output logic [2:0]  head_src_bank,
  output logic [17:0] head_src_reg,
  output logic [2:0]  head_src_last,
  output logic [95:0] head_src_value,
  output logic [5:0]  head_src_bank_number,
  output logic        credit
);

  localparam int WIDTH = 3 + 4 + 6 + 3 + 18 + 3 + 96 + 6;

  logic [5:0]       push_bank_number;
  logic [WIDTH-1:0] head_entry;

  // Bank of each source, (reg + warp) mod 4, worked out before P3
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      push_bank_number[2*s +: 2] = push_src_reg[6*s +: 2] + push_warp[1:0];
    end
  end

  orf_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({push_op, push_warp, push_dest, push_src_bank, push_src_reg,
                  push_src_last, push_src_value, push_bank_number}),
    .pop        (pop),
    .head_data  (head_entry),
    .head_valid (head_valid)
  );

  assign {head_op, head_warp, head_dest, head_src_bank, head_src_reg,
          head_src_last, head_src_value, head_src_bank_number} = head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
