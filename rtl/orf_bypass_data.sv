// Bypass buffer data of one lane
module orf_bypass_data #(
  parameter int ENTRIES = 8
) (
  input  logic               clk,

  input  logic               result_valid,
  input  logic [ENTRIES-1:0] result_select,
  input  logic [31:0]        result,

  input  logic [ENTRIES-1:0] hit [3],
  output logic [31:0]        hit_data [3],

  input  logic [ENTRIES-1:0] writeback_select,
  output logic [31:0]        writeback_data
);

  logic [31:0] data [ENTRIES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (result_valid && result_select[e]) begin
        data[e] <= result;
      end
    end
  end

  // One-hot selects
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      hit_data[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        hit_data[s] = hit_data[s] | ({32{hit[s][e]}} & data[e]);
      end
    end
  end

  always_comb begin
    writeback_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      writeback_data = writeback_data | ({32{writeback_select[e]}} & data[e]);
    end
  end

endmodule
