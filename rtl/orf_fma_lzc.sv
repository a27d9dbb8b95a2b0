// Leading-zero count of a 128-bit word as a binary tree
module orf_fma_lzc (
  input  logic [127:0] value,
  output logic [6:0]   count,
  output logic         zero
);

  logic [127:0] node_set;
  logic [6:0]   node_count [128];
  logic [127:0] merged_set;
  logic [6:0]   merged_count [128];

  // Each node takes its upper half's count, or the lower half's plus the upper width
  always_comb begin
    node_set = value;
    for (int node = 0; node < 128; node++) begin
      node_count[node] = '0;
    end
    for (int level = 1; level < 8; level++) begin
      merged_set = '0;
      for (int node = 0; node < 128; node++) begin
        merged_count[node] = '0;
      end
      for (int node = 0; node < (128 >> level); node++) begin
        merged_set[node] = node_set[2 * node + 1] | node_set[2 * node];
        if (node_set[2 * node + 1]) begin
          merged_count[node] = node_count[2 * node + 1];
        end else begin
          merged_count[node] = node_count[2 * node] | 7'(1 << (level - 1));
        end
      end
      node_set = merged_set;
      node_count = merged_count;
    end
  end

  assign count = node_count[0];
  assign zero = ~node_set[0];

endmodule
