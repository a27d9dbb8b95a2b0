// Scan paths through one kit AND gate per bit, at 0 while the enable is low
module orf_scan_gate #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             enable,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_gate (
      .A(data_in[i]),
      .B(enable),
      .Y(data_out[i])
    );
  end

endmodule
