// Scan outputs: one kit AND gate per chain tail, 0 outside scan mode
module orf_scan_gate #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] chain_tail,
  input  logic             scan_mode,
  output logic [WIDTH-1:0] scan_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_gate (
      .A(chain_tail[i]),
      .B(scan_mode),
      .Y(scan_out[i])
    );
  end

endmodule
