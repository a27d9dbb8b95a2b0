// Operand collector: two slots used in turn by successive operations.
// A slot is filled from buffer hits and value sources in the first P3 cycle and from the
// crossbar in the cycle after each granted bank read. The dispatch slot is read in P5.
module orf_collector #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                fill_start,
  input  logic                fill_slot,
  input  logic [2:0]          fill_op,
  input  logic [9:0]          fill_tag,
  input  logic [2:0]          fill_source,
  input  logic [LANES*32-1:0] fill_data [3],

  input  logic                bank_slot,
  input  logic [2:0]          bank_source,
  input  logic [LANES*32-1:0] bank_data [3],

  input  logic [1:0]          complete,

  input  logic                dispatch,
  input  logic                dispatch_slot,
  output logic                dispatch_ready,
  output logic [2:0]          dispatch_op,
  output logic [9:0]          dispatch_tag,
  output logic [LANES*32-1:0] dispatch_data [3]
);

  logic [LANES*32-1:0] data [2][3];
  logic [2:0]          op [2];
  logic [9:0]          tag [2];
  logic [1:0]          ready;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (fill_start && fill_slot == slot) begin
        op[slot] <= fill_op;
        tag[slot] <= fill_tag;
      end
      for (int s = 0; s < 3; s++) begin
        if (bank_source[s] && bank_slot == slot) begin
          data[slot][s] <= bank_data[s];
        end else if (fill_source[s] && fill_slot == slot) begin
          data[slot][s] <= fill_data[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (complete[slot]) begin
          ready[slot] <= 1'b1;
        end else if (dispatch && dispatch_slot == slot) begin
          ready[slot] <= 1'b0;
        end
      end
    end
  end

  assign dispatch_ready = ready[dispatch_slot];
  assign dispatch_op = op[dispatch_slot];
  assign dispatch_tag = tag[dispatch_slot];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      dispatch_data[s] = data[dispatch_slot][s];
    end
  end

endmodule
