// Bank-to-collector crossbar, one bank select per source
module orf_crossbar #(
  parameter int LANES = 4
) (
  input  logic [LANES*32-1:0] bank_data [4],
  input  logic [1:0]          source_bank [3],
  output logic [LANES*32-1:0] source_data [3]
);

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      source_data[s] = bank_data[source_bank[s]];
    end
  end

endmodule
