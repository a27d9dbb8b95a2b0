// Kit flip-flops with a 1 ps clock-to-output delay, for the netlist runs
`timescale 1ps/1ps

// The kit's flops change their output in the time step of the clock edge. Without a
// delay, a flop behind a deeper clock tree branch or the partition clock gate would take
// the new value of the flop before it.

`define SCAN_FLOP(cell) \
module cell``_delayed (output QN, input D, SE, SI, CLK); \
  wire state; \
  cell u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  assign #1 QN = state; \
endmodule

`define FLOP(cell) \
module cell``_delayed (output QN, input D, CLK); \
  wire state; \
  cell u_cell (.QN(state), .D(D), .CLK(CLK)); \
  assign #1 QN = state; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R)
`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)
`FLOP(DFFLQNx1_ASAP7_75t_R)
`FLOP(DFFLQNx2_ASAP7_75t_R)
`FLOP(DFFLQNx3_ASAP7_75t_R)

// Reset synchronizer stages
module DFFASRHQNx1_ASAP7_75t_R_delayed (output QN, input D, RESETN, SETN, CLK);
  wire state;
  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #1 QN = state;
endmodule
