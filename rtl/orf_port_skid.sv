// Operation port register with a two-entry skid buffer.
// The head entry is the T1 stage. The spare entry catches the operation accepted in
// the cycle in which the head stalls, so op_ready can come from a flop. The candidate
// output is the operation that becomes the head if the head leaves at this edge.
module orf_port_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        accept_enable_next,
  input  logic        op_valid,
  input  logic [95:0] op_data,
  output logic        op_ready,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [95:0] head_data,
  output logic        candidate_valid,
  output logic [95:0] candidate_data,
  output logic        spare_valid,
  output logic [95:0] spare_data,
  output logic        empty
);

  logic        accept;
  logic        head_free;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign accept    = op_valid && op_ready;
  assign head_free = !head_valid || head_pop;

  assign candidate_valid = spare_valid || accept;
  assign candidate_data  = spare_valid ? spare_data : op_data;

  // Occupancy
  always_comb begin
    if (head_free) begin
      head_valid_next  = spare_valid || accept;
      spare_valid_next = spare_valid && accept;
    end else begin
      head_valid_next  = 1'b1;
      spare_valid_next = spare_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      op_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      op_ready    <= accept_enable_next && !spare_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (head_free)
      head_data <= spare_valid ? spare_data : op_data;
    if (accept && (spare_valid || !head_free))
      spare_data <= op_data;
  end

  assign empty = !head_valid && !spare_valid;

endmodule
