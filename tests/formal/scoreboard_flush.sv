// Sequencer twice, the second with the scoreboard flush of mutation survivor 18
module scoreboard_flush (
  input logic             clk,
  input logic             rst_n,
  input logic             pwr_req,
  input logic             rail_good,
  input logic             drained,

  input logic             op_valid,
  input logic [95:0]      op_data,
  input logic [1:0]       ureg_granted,
  input logic [1:0][31:0] ureg_data,
  input logic             credit_return,
  input logic             lsq_beat_return,
  input logic             disp_valid,
  input logic [9:0]       disp_tag,
  input logic             load_done,
  input logic [9:0]       load_done_tag,
  input logic             load_sent,
  input logic [9:0]       load_sent_tag,
  input logic             load_returned,
  input logic [9:0]       load_returned_tag
);

  localparam logic [1:0] STATE_ON      = 2'd0;
  localparam logic [1:0] STATE_OFF     = 2'd2;
  localparam logic [1:0] STATE_RESTORE = 2'd3;

  // Power states as the top makes them
  logic [1:0] power_state;
  logic [1:0] power_state_next;
  logic [3:0] clamp_open;
  logic       part_clock_enable;
  logic       part_rst_n;
  logic       pwr_ack;
  logic       flush;
  logic       rail_off;
  logic       accept_enable_next;
  logic       mutant_flush;

  orf_pwr_ctrl u_pwr (
    .clk(clk),
    .rst_n(rst_n),
    .pwr_req(pwr_req),
    .rail_good(rail_good),
    .drained(drained),
    .state(power_state),
    .state_next(power_state_next),
    .clamp_open(clamp_open),
    .part_clock_enable(part_clock_enable),
    .part_rst_n(part_rst_n),
    .pwr_ack(pwr_ack)
  );

  assign flush              = (power_state_next == STATE_OFF);
  assign rail_off           = (power_state == STATE_OFF);
  assign accept_enable_next = (power_state_next == STATE_ON);

  // The job's script connects this to the mutant copy's scoreboard alone
  assign mutant_flush = (power_state_next == STATE_RESTORE);

  // Both copies
  logic [1:0]       op_ready;
  logic [1:0][1:0]  ureg_want;
  logic [1:0][15:0] ureg_address;
  logic [1:0][1:0]  ureg_busy;
  logic [1:0][1:0]  ureg_hold;
  logic [1:0][3:0]  iss_valid;
  logic [1:0][11:0] iss_op;
  logic [1:0][15:0] iss_warp;
  logic [1:0][23:0] iss_dest;
  logic [1:0][11:0] iss_src_bank;
  logic [1:0][71:0] iss_src_reg;
  logic [1:0][11:0] iss_src_last;
  logic [1:0][383:0] iss_src_value;
  logic [1:0]       issued;
  logic [1:0]       idle;

  orf_sequencer u_design (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .rail_off(rail_off),
    .accept_enable_next(accept_enable_next),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready[0]),
    .ureg_want(ureg_want[0]),
    .ureg_address(ureg_address[0]),
    .ureg_busy(ureg_busy[0]),
    .ureg_hold(ureg_hold[0]),
    .ureg_granted(ureg_granted),
    .ureg_data(ureg_data),
    .credit_return(credit_return),
    .lsq_beat_return(lsq_beat_return),
    .disp_valid(disp_valid),
    .disp_tag(disp_tag),
    .load_done(load_done),
    .load_done_tag(load_done_tag),
    .load_sent(load_sent),
    .load_sent_tag(load_sent_tag),
    .load_returned(load_returned),
    .load_returned_tag(load_returned_tag),
    .iss_valid(iss_valid[0]),
    .iss_op(iss_op[0]),
    .iss_warp(iss_warp[0]),
    .iss_dest(iss_dest[0]),
    .iss_src_bank(iss_src_bank[0]),
    .iss_src_reg(iss_src_reg[0]),
    .iss_src_last(iss_src_last[0]),
    .iss_src_value(iss_src_value[0]),
    .issued(issued[0]),
    .idle(idle[0])
  );

  orf_sequencer u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .rail_off(rail_off),
    .accept_enable_next(accept_enable_next),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready[1]),
    .ureg_want(ureg_want[1]),
    .ureg_address(ureg_address[1]),
    .ureg_busy(ureg_busy[1]),
    .ureg_hold(ureg_hold[1]),
    .ureg_granted(ureg_granted),
    .ureg_data(ureg_data),
    .credit_return(credit_return),
    .lsq_beat_return(lsq_beat_return),
    .disp_valid(disp_valid),
    .disp_tag(disp_tag),
    .load_done(load_done),
    .load_done_tag(load_done_tag),
    .load_sent(load_sent),
    .load_sent_tag(load_sent_tag),
    .load_returned(load_returned),
    .load_returned_tag(load_returned_tag),
    .iss_valid(iss_valid[1]),
    .iss_op(iss_op[1]),
    .iss_warp(iss_warp[1]),
    .iss_dest(iss_dest[1]),
    .iss_src_bank(iss_src_bank[1]),
    .iss_src_reg(iss_src_reg[1]),
    .iss_src_last(iss_src_last[1]),
    .iss_src_value(iss_src_value[1]),
    .issued(issued[1]),
    .idle(idle[1])
  );

  // First cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Every register of the two copies but the head row. The pending and sent bits are the
  // design's in both copies (registers task).
  logic state_equal;

  assign state_equal = u_design.u_skid.head_valid == u_mutant.u_skid.head_valid
                       && u_design.u_skid.spare_valid == u_mutant.u_skid.spare_valid
                       && u_design.u_skid.op_ready == u_mutant.u_skid.op_ready
                       && u_design.u_skid.head_data == u_mutant.u_skid.head_data
                       && u_design.u_skid.spare_data == u_mutant.u_skid.spare_data
                       && u_design.read_done == u_mutant.read_done
                       && u_design.fresh == u_mutant.fresh
                       && u_design.held_value == u_mutant.held_value
                       && u_design.set_valid == u_mutant.set_valid
                       && u_design.set_tag == u_mutant.set_tag
                       && u_design.result_clear_valid == u_mutant.result_clear_valid
                       && u_design.result_clear_tag == u_mutant.result_clear_tag
                       && u_design.load_clear_valid == u_mutant.load_clear_valid
                       && u_design.load_clear_tag == u_mutant.load_clear_tag
                       && u_design.credits == u_mutant.credits
                       && u_design.lsq_credits == u_mutant.lsq_credits
                       && iss_valid[0] == iss_valid[1]
                       && iss_op[0] == iss_op[1]
                       && iss_warp[0] == iss_warp[1]
                       && iss_dest[0] == iss_dest[1]
                       && iss_src_bank[0] == iss_src_bank[1]
                       && iss_src_reg[0] == iss_src_reg[1]
                       && iss_src_last[0] == iss_src_last[1]
                       && iss_src_value[0] == iss_src_value[1]
                       && u_design.u_scoreboard.empty == u_mutant.u_scoreboard.empty;

  logic rows_equal;

  assign rows_equal = u_design.u_scoreboard.head_row == u_mutant.u_scoreboard.head_row;

  // Both copies start alike, also in the registers without a reset, and reset is held in
  // the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (state_equal && rows_equal);
    end
  end

  // Every scoreboard input but flush, as the registers task requires
  logic scoreboard_inputs_equal;

  assign scoreboard_inputs_equal = u_design.u_scoreboard.load_row == u_mutant.u_scoreboard.load_row
                                   && u_design.u_scoreboard.load_from_spare
                                      == u_mutant.u_scoreboard.load_from_spare
                                   && u_design.u_scoreboard.spare_warp == u_mutant.u_scoreboard.spare_warp
                                   && u_design.u_scoreboard.port_warp == u_mutant.u_scoreboard.port_warp
                                   && u_design.u_scoreboard.head_warp == u_mutant.u_scoreboard.head_warp
                                   && u_design.u_scoreboard.set_valid == u_mutant.u_scoreboard.set_valid
                                   && u_design.u_scoreboard.set_tag == u_mutant.u_scoreboard.set_tag
                                   && u_design.u_scoreboard.result_clear_valid
                                      == u_mutant.u_scoreboard.result_clear_valid
                                   && u_design.u_scoreboard.result_clear_tag
                                      == u_mutant.u_scoreboard.result_clear_tag
                                   && u_design.u_scoreboard.load_clear_valid
                                      == u_mutant.u_scoreboard.load_clear_valid
                                   && u_design.u_scoreboard.load_clear_tag
                                      == u_mutant.u_scoreboard.load_clear_tag
                                   && u_design.u_scoreboard.sent_valid == u_mutant.u_scoreboard.sent_valid
                                   && u_design.u_scoreboard.sent_tag == u_mutant.u_scoreboard.sent_tag
                                   && u_design.u_scoreboard.returned_valid
                                      == u_mutant.u_scoreboard.returned_valid
                                   && u_design.u_scoreboard.returned_tag == u_mutant.u_scoreboard.returned_tag
                                   && u_design.u_scoreboard.rail_off == u_mutant.u_scoreboard.rail_off;

  // The rows differ only while the sequencer has no head to check against them
  logic outputs_equal;
  logic head_row_equal;
  logic no_head_powered_down;

  assign outputs_equal = op_ready[0] == op_ready[1]
                         && ureg_want[0] == ureg_want[1]
                         && ureg_address[0] == ureg_address[1]
                         && ureg_busy[0] == ureg_busy[1]
                         && ureg_hold[0] == ureg_hold[1]
                         && iss_valid[0] == iss_valid[1]
                         && iss_op[0] == iss_op[1]
                         && iss_warp[0] == iss_warp[1]
                         && iss_dest[0] == iss_dest[1]
                         && iss_src_bank[0] == iss_src_bank[1]
                         && iss_src_reg[0] == iss_src_reg[1]
                         && iss_src_last[0] == iss_src_last[1]
                         && iss_src_value[0] == iss_src_value[1]
                         && issued[0] == issued[1]
                         && idle[0] == idle[1];

  assign head_row_equal = !u_design.head_valid || rows_equal;

  assign no_head_powered_down = !(power_state == STATE_OFF || power_state == STATE_RESTORE)
                                || (!u_design.head_valid && !u_design.spare_valid
                                    && !u_design.op_ready);

  always_comb begin
    if (started) begin
      outputs: assert (outputs_equal);
      state: assert (state_equal);
      head_row: assert (head_row_equal);
      no_head: assert (no_head_powered_down);
      scoreboard_inputs: assert (scoreboard_inputs_equal);
    end
  end

endmodule
