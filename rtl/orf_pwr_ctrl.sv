// Power controller of the partitions' rail.
// Four states (ON, DRAIN, OFF, RESTORE) follow the PMIC's pwr_req and pwr_rail_good,
// both already synchronized. OFF closes the clamps, stops the partition clocks and holds
// the partition reset; RESTORE runs the clocks with the reset held for 16 cycles, opens
// the clamps one cycle after the release and enters ON one cycle later. A reset enters OFF.
// Once pwr_ack is up it stays up until ON, even if the rail is lost again in RESTORE.
module orf_pwr_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pwr_req,
  input  logic       rail_good,
  input  logic       drained,
  output logic [1:0] state,
  output logic [1:0] state_next,
  output logic [3:0] clamp_open,
  output logic       part_clock_enable,
  output logic       part_rst_n,
  output logic       pwr_ack
);

  localparam logic [1:0] ON      = 2'd0;
  localparam logic [1:0] DRAIN   = 2'd1;
  localparam logic [1:0] OFF     = 2'd2;
  localparam logic [1:0] RESTORE = 2'd3;

  localparam int RESET_CYCLES = 16;
  localparam int OPEN_CYCLE   = RESET_CYCLES + 1;

  logic [4:0] restore_count;
  logic [4:0] restore_count_next;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      ON: begin
        if (!rail_good)
          state_next = OFF;
        else if (pwr_req)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (!rail_good)
          state_next = OFF;
        else if (!pwr_req)
          state_next = ON;
        else if (drained)
          state_next = OFF;
      end
      OFF: begin
        if (!pwr_req && rail_good)
          state_next = RESTORE;
      end
      default: begin
        if (!rail_good)
          state_next = OFF;
        else if (restore_count == OPEN_CYCLE[4:0])
          state_next = ON;
      end
    endcase
  end

  assign restore_count_next = (state == RESTORE) ? restore_count + 5'd1 : 5'd0;

  // Registered outputs, all set from the next state. The clamp register is kept once per
  // partition to split the fan-out of 169 gates each.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= OFF;
      restore_count     <= '0;
      clamp_open        <= '0;
      part_clock_enable <= 1'b0;
      part_rst_n        <= 1'b0;
      pwr_ack           <= 1'b0;
    end else begin
      state             <= state_next;
      restore_count     <= restore_count_next;
      part_clock_enable <= (state_next != OFF);

      case (state_next)
        ON, DRAIN: begin
          clamp_open <= '1;
          part_rst_n <= 1'b1;
          pwr_ack    <= 1'b0;
        end
        OFF: begin
          clamp_open <= '0;
          part_rst_n <= 1'b0;
          pwr_ack    <= pwr_ack || ((state == OFF) && pwr_req);
        end
        default: begin
          clamp_open <= {4{restore_count_next >= OPEN_CYCLE[4:0]}};
          part_rst_n <= (restore_count_next >= RESET_CYCLES[4:0]);
        end
      endcase
    end
  end

endmodule
