// Kit flip-flops with a 1 ps clock-to-output delay, for the netlist runs
`timescale 1ps/1ps

// The kit's flops change their output in the time step of the clock edge. Without a
// delay, a flop behind a deeper clock tree branch or the partition clock gate would take
// the new value of the flop before it.

// Power state of the partitions, which the power-cycle bench sets while the partitions'
// rail is off. A partition's flop then loses its state: from the rail's going off until
// its next clock edge it reads a value drawn at random, as after a real power cycle,
// where the kit's model would keep the old one. Other benches leave part_off at 0.
package netlist_power;
  bit [3:0] part_off = '0;
  // Flops that have lost their state, and of them those whose value is still drawn
  int lost_flops = 0;
  int still_lost = 0;

  // The partition (0 to 3) that a flop's instance path lies in, or -1 for the top's own
  function automatic int part_of(input string path);
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 6) == ".u_part" && path[i + 7] >= "0" && path[i + 7] <= "3")
        return path[i + 7] - "0";
    return -1;
  endfunction
endpackage

`define LOSES_STATE(clock_edge) \
  int part = -1; \
  bit lost = 1'b0; \
  bit drawn; \
  initial part = netlist_power::part_of($sformatf("%m")); \
  always @(netlist_power::part_off) \
    if (part >= 0 && netlist_power::part_off[part] && !lost) begin \
      lost = 1'b1; \
      drawn = $urandom; \
      netlist_power::lost_flops++; \
      netlist_power::still_lost++; \
    end \
  always @(clock_edge CLK) \
    if (lost) begin \
      lost <= 1'b0; \
      netlist_power::still_lost--; \
    end

`define SCAN_FLOP(cell, clock_edge) \
module cell``_delayed (output QN, input D, SE, SI, CLK); \
  wire state; \
  cell u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  `LOSES_STATE(clock_edge) \
  assign #1 QN = lost ? drawn : state; \
endmodule

`define FLOP(cell, clock_edge) \
module cell``_delayed (output QN, input D, CLK); \
  wire state; \
  cell u_cell (.QN(state), .D(D), .CLK(CLK)); \
  `LOSES_STATE(clock_edge) \
  assign #1 QN = lost ? drawn : state; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)
`FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP(DFFLQNx3_ASAP7_75t_R, negedge)

// Reset synchronizer stages
module DFFASRHQNx1_ASAP7_75t_R_delayed (output QN, input D, RESETN, SETN, CLK);
  wire state;
  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  `LOSES_STATE(posedge)
  always @(negedge RESETN or negedge SETN)
    if (lost) begin
      lost <= 1'b0;
      netlist_power::still_lost--;
    end
  assign #1 QN = lost ? drawn : state;
endmodule
