// Elko-ORF top level.
// The top accepts operations, checks them against the scoreboard, resolves uniform and
// immediate sources and issues the same packet to the four partitions. It carries load
// returns to the partitions, collects their load-store beats, runs the register port
// and the power controller, and clamps every partition output on the logic rail.
module elko_orf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [95:0]  op_data,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         pwr_req,
  input  logic         pwr_rail_good,
  output logic         pwr_ack,

  output logic         lsu_valid,
  input  logic         lsu_ready,
  output logic [511:0] lsu_data,
  output logic [9:0]   lsu_tag,
  output logic         lsu_store,
  output logic         lsu_last,

  input  logic         lr_valid,
  output logic         lr_ready,
  input  logic [511:0] lr_data,
  input  logic [9:0]   lr_tag,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  localparam int PARTS = 4;
  localparam int SLICE = 128;

  localparam logic [1:0] STATE_ON    = 2'd0;
  localparam logic [1:0] STATE_DRAIN = 2'd1;
  localparam logic [1:0] STATE_OFF   = 2'd2;

  // Reset synchronizers. The port gates get their own, because the domain reset fans
  // out to every register and would be too late for the 455 ps output budget.
  logic reset_n;
  logic port_reset_n;
  logic cfg_reset_n;
  logic cfg_main_reset_n;

  orf_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(reset_n)
  );

  orf_reset_sync u_port_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(port_reset_n)
  );

  orf_reset_sync u_cfg_rst_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(cfg_reset_n)
  );

  // rst_n on cfg_clk, for the register port's view of a clk reset
  orf_reset_sync u_cfg_main_rst_sync (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(cfg_main_reset_n)
  );

  // Power controller
  logic       pwr_req_sync;
  logic       rail_good_sync;
  logic [1:0] power_state;
  logic [1:0] power_state_next;
  logic [3:0] clamp_open;
  logic [3:0] clamp_enable;
  logic       part_clock_enable;
  logic       part_rst_n;
  logic       drained;
  logic       flush;
  logic       rail_off;
  logic       op_accept_next;
  logic       lr_accept_next;

  orf_sync #(
    .WIDTH(2)
  ) u_pwr_sync (
    .clk(clk),
    .rst_n(reset_n),
    .data_in({pwr_req, pwr_rail_good}),
    .data_out({pwr_req_sync, rail_good_sync})
  );

  orf_pwr_ctrl u_pwr (
    .clk(clk),
    .rst_n(reset_n),
    .pwr_req(pwr_req_sync),
    .rail_good(rail_good_sync),
    .drained(drained),
    .state(power_state),
    .state_next(power_state_next),
    .clamp_open(clamp_open),
    .part_clock_enable(part_clock_enable),
    .part_rst_n(part_rst_n),
    .pwr_ack(pwr_ack)
  );

  assign clamp_enable   = clamp_open | {4{scan_mode}};
  assign flush          = (power_state_next == STATE_OFF);
  assign rail_off       = (power_state == STATE_OFF);
  assign op_accept_next = (power_state_next == STATE_ON);
  assign lr_accept_next = (power_state_next == STATE_ON) || (power_state_next == STATE_DRAIN);

  // Partition outputs before the clamps
  logic [PARTS-1:0]            gated_clk;
  logic [PARTS-1:0]            raw_iss_credit;
  logic [PARTS-1:0]            raw_disp_valid;
  logic [PARTS-1:0][9:0]       raw_disp_tag;
  logic [PARTS-1:0]            raw_lsu_valid;
  logic [PARTS-1:0][SLICE-1:0] raw_lsu_data;
  logic [PARTS-1:0][9:0]       raw_lsu_tag;
  logic [PARTS-1:0]            raw_lsu_store;
  logic [PARTS-1:0]            raw_lsu_last;
  logic [PARTS-1:0]            raw_lr_credit;
  logic [PARTS-1:0][9:0]       raw_lr_done_tag;
  logic [PARTS-1:0]            raw_idle;
  logic [PARTS-1:0][3:0]       raw_scan_out;

  // Partition outputs after the clamps
  logic [PARTS-1:0]            part_iss_credit;
  logic [PARTS-1:0]            part_disp_valid;
  logic [PARTS-1:0][9:0]       part_disp_tag;
  logic [PARTS-1:0]            part_lsu_valid;
  logic [PARTS-1:0][SLICE-1:0] part_lsu_data;
  logic [PARTS-1:0][9:0]       part_lsu_tag;
  logic [PARTS-1:0]            part_lsu_store;
  logic [PARTS-1:0]            part_lsu_last;
  logic [PARTS-1:0]            part_lr_credit;
  logic [PARTS-1:0][9:0]       part_lr_done_tag;
  logic [PARTS-1:0]            part_idle;
  logic [PARTS-1:0][3:0]       part_scan_out;

  // Partition inputs
  logic [PARTS-1:0]            iss_valid;
  logic [PARTS-1:0][2:0]       iss_op;
  logic [PARTS-1:0][3:0]       iss_warp;
  logic [PARTS-1:0][5:0]       iss_dest;
  logic [PARTS-1:0][2:0]       iss_src_bank;
  logic [PARTS-1:0][17:0]      iss_src_reg;
  logic [PARTS-1:0][2:0]       iss_src_last;
  logic [PARTS-1:0][95:0]      iss_src_value;
  logic [PARTS-1:0]            lsu_pop;
  logic                        part_lr_valid;
  logic [511:0]                part_lr_data;
  logic [9:0]                  part_lr_tag;

  // Combined reports; the partitions run in lockstep
  logic credit_return;
  logic disp_valid;
  logic load_done;
  logic lsu_beat_valid;

  assign credit_return  = &part_iss_credit;
  assign disp_valid     = &part_disp_valid;
  assign load_done      = &part_lr_credit;
  assign lsu_beat_valid = &part_lsu_valid;

  // Uniform registers and sequencer
  logic [1:0]       ureg_want;
  logic [1:0][7:0]  ureg_address;
  logic [1:0]       ureg_busy;
  logic [1:0]       ureg_hold;
  logic [1:0]       ureg_granted;
  logic [1:0][31:0] ureg_data;
  logic             cfg_ureg_pending;
  logic             cfg_ureg_write;
  logic             cfg_ureg_bank;
  logic [7:0]       cfg_ureg_address;
  logic [31:0]      cfg_ureg_write_data;
  logic             cfg_ureg_take;
  logic             op_ready_raw;
  logic             issued;
  logic             sequencer_idle;
  logic             lsq_beat_return;
  logic             load_sent;
  logic [9:0]       load_sent_tag;
  logic             load_returned;

  orf_ureg u_ureg (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(reset_n),
    .op_want(ureg_want),
    .op_address(ureg_address),
    .op_busy(ureg_busy),
    .op_hold(ureg_hold),
    .op_granted(ureg_granted),
    .cfg_pending(cfg_ureg_pending),
    .cfg_write(cfg_ureg_write),
    .cfg_bank(cfg_ureg_bank),
    .cfg_address(cfg_ureg_address),
    .cfg_write_data(cfg_ureg_write_data),
    .cfg_take(cfg_ureg_take),
    .read_data(ureg_data)
  );

  orf_sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .flush(flush),
    .rail_off(rail_off),
    .accept_enable_next(op_accept_next),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_ready(op_ready_raw),
    .ureg_want(ureg_want),
    .ureg_address(ureg_address),
    .ureg_busy(ureg_busy),
    .ureg_hold(ureg_hold),
    .ureg_granted(ureg_granted),
    .ureg_data(ureg_data),
    .credit_return(credit_return),
    .lsq_beat_return(lsq_beat_return),
    .disp_valid(disp_valid),
    .disp_tag(part_disp_tag[0]),
    .load_done(load_done),
    .load_done_tag(part_lr_done_tag[0]),
    .load_sent(load_sent),
    .load_sent_tag(load_sent_tag),
    .load_returned(load_returned),
    .load_returned_tag(part_lr_tag),
    .iss_valid(iss_valid),
    .iss_op(iss_op),
    .iss_warp(iss_warp),
    .iss_dest(iss_dest),
    .iss_src_bank(iss_src_bank),
    .iss_src_reg(iss_src_reg),
    .iss_src_last(iss_src_last),
    .iss_src_value(iss_src_value),
    .issued(issued),
    .idle(sequencer_idle)
  );

  assign op_ready = op_ready_raw && port_reset_n;

  // Load return
  logic lr_ready_raw;
  logic lr_idle;

  orf_lr_path u_lr (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(reset_n),
    .flush(flush),
    .accept_enable_next(lr_accept_next),
    .lr_valid(lr_valid),
    .lr_ready(lr_ready_raw),
    .lr_data(lr_data),
    .lr_tag(lr_tag),
    .part_lr_valid(part_lr_valid),
    .part_lr_data(part_lr_data),
    .part_lr_tag(part_lr_tag),
    .load_done(load_done),
    .idle(lr_idle)
  );

  assign lr_ready = lr_ready_raw && port_reset_n;

  // Load-store output
  logic lsu_valid_raw;
  logic lsu_idle;

  orf_lsu_out #(
    .PARTS(PARTS)
  ) u_lsu (
    .clk(clk),
    .rst_n(reset_n),
    .rail_off(rail_off),
    .rail_off_next(flush),
    .part_valid(lsu_beat_valid),
    .part_data(part_lsu_data),
    .part_tag(part_lsu_tag[0]),
    .part_store(part_lsu_store[0]),
    .part_last(part_lsu_last[0]),
    .part_pop(lsu_pop),
    .lsu_valid(lsu_valid_raw),
    .lsu_ready(lsu_ready),
    .lsu_data(lsu_data),
    .lsu_tag(lsu_tag),
    .lsu_store(lsu_store),
    .lsu_last(lsu_last),
    .idle(lsu_idle)
  );

  assign lsu_valid = lsu_valid_raw && port_reset_n;

  // A beat leaves the load-store queues at this edge. Partition 0 alone is looked at, near
  // the sequencer, since the partitions run in lockstep.
  assign lsq_beat_return = lsu_pop[0] && part_lsu_valid[0];

  // Loads that leave the partitions, and returns taken at the port, for the scoreboard's
  // record of the loads that survive a rail loss. The load-return path keeps the tag of a
  // taken return in its input register for the following cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_sent     <= 1'b0;
      load_returned <= 1'b0;
    end else begin
      load_sent     <= lsq_beat_return && !part_lsu_store[0];
      load_returned <= lr_valid && lr_ready_raw;
    end
    load_sent_tag <= part_lsu_tag[0];
  end

  // Drain detection; nothing may be in flight for two cycles in a row
  logic quiet;
  logic quiet_seen;

  // A partition behind closed clamps is empty, being off or in reset, and its clamped
  // idle output reads 0, so it counts as idle there
  assign quiet = sequencer_idle && lr_idle && lsu_idle && (&(part_idle | ~clamp_open));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_seen <= 1'b0;
      drained    <= 1'b0;
    end else begin
      quiet_seen <= quiet;
      drained    <= quiet_seen && quiet;
    end
  end

  // Register port
  logic        cfg_request;
  logic        cfg_command_write;
  logic [11:0] cfg_command_address;
  logic [31:0] cfg_command_data;
  logic        cfg_acknowledge;
  logic [31:0] cfg_read_data;
  logic        cfg_ack_raw;

  orf_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .target_rst_n(cfg_main_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack_raw),
    .cfg_rdata(cfg_rdata),
    .request(cfg_request),
    .command_write(cfg_command_write),
    .command_address(cfg_command_address),
    .command_data(cfg_command_data),
    .acknowledge(cfg_acknowledge),
    .read_data(cfg_read_data)
  );

  assign cfg_ack = cfg_ack_raw && cfg_reset_n;

  orf_cfg_target u_cfg_target (
    .clk(clk),
    .rst_n(reset_n),
    .request(cfg_request),
    .command_write(cfg_command_write),
    .command_address(cfg_command_address),
    .command_data(cfg_command_data),
    .acknowledge(cfg_acknowledge),
    .read_data(cfg_read_data),
    .ureg_pending(cfg_ureg_pending),
    .ureg_write(cfg_ureg_write),
    .ureg_bank(cfg_ureg_bank),
    .ureg_address(cfg_ureg_address),
    .ureg_write_data(cfg_ureg_write_data),
    .ureg_take(cfg_ureg_take),
    .ureg_read_data(ureg_data),
    .power_state(power_state),
    .clamps_closed(!clamp_open[0]),
    .rail_good(rail_good_sync),
    .power_request(pwr_req_sync),
    .idle(quiet_seen),
    .issued(issued)
  );

  // Partitions, their clock gates and clamps
  logic [17:0] chain_tail;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    orf_clock_gate u_gate (
      .clk(clk),
      .enable(part_clock_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk[p])
    );

    orf_clamp #(
      .WIDTH(169)
    ) u_clamp (
      .data_in({raw_scan_out[p], raw_iss_credit[p], raw_disp_valid[p], raw_disp_tag[p],
                raw_lsu_valid[p], raw_lsu_data[p], raw_lsu_tag[p], raw_lsu_store[p],
                raw_lsu_last[p], raw_lr_credit[p], raw_lr_done_tag[p], raw_idle[p]}),
      .open(clamp_enable[p]),
      .data_out({part_scan_out[p], part_iss_credit[p], part_disp_valid[p], part_disp_tag[p],
                 part_lsu_valid[p], part_lsu_data[p], part_lsu_tag[p], part_lsu_store[p],
                 part_lsu_last[p], part_lr_credit[p], part_lr_done_tag[p], part_idle[p]})
    );

    assign chain_tail[4 * p +: 4] = part_scan_out[p];
  end

  // Partition scan inputs pass only while shifting. The flow stitches a share of the
  // top's own flops ahead of each partition chain, onto the gate in place of the port.
  logic [15:0] part_scan_in;

  orf_scan_gate #(
    .WIDTH(16)
  ) u_part_scan_gate (
    .data_in(scan_in[15:0]),
    .enable(scan_en),
    .data_out(part_scan_in)
  );

  orf_part u_part0 (
    .clk(gated_clk[0]),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(part_scan_in[3:0]),
    .scan_out(raw_scan_out[0]),
    .iss_valid(iss_valid[0]),
    .iss_op(iss_op[0]),
    .iss_warp(iss_warp[0]),
    .iss_dest(iss_dest[0]),
    .iss_src_bank(iss_src_bank[0]),
    .iss_src_reg(iss_src_reg[0]),
    .iss_src_last(iss_src_last[0]),
    .iss_src_value(iss_src_value[0]),
    .iss_credit(raw_iss_credit[0]),
    .disp_valid(raw_disp_valid[0]),
    .disp_tag(raw_disp_tag[0]),
    .lsu_valid(raw_lsu_valid[0]),
    .lsu_data(raw_lsu_data[0]),
    .lsu_tag(raw_lsu_tag[0]),
    .lsu_store(raw_lsu_store[0]),
    .lsu_last(raw_lsu_last[0]),
    .lsu_pop(lsu_pop[0]),
    .lr_valid(part_lr_valid),
    .lr_data(part_lr_data[0 * SLICE +: SLICE]),
    .lr_tag(part_lr_tag),
    .lr_credit(raw_lr_credit[0]),
    .lr_done_tag(raw_lr_done_tag[0]),
    .idle(raw_idle[0])
  );

  orf_part u_part1 (
    .clk(gated_clk[1]),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(part_scan_in[7:4]),
    .scan_out(raw_scan_out[1]),
    .iss_valid(iss_valid[1]),
    .iss_op(iss_op[1]),
    .iss_warp(iss_warp[1]),
    .iss_dest(iss_dest[1]),
    .iss_src_bank(iss_src_bank[1]),
    .iss_src_reg(iss_src_reg[1]),
    .iss_src_last(iss_src_last[1]),
    .iss_src_value(iss_src_value[1]),
    .iss_credit(raw_iss_credit[1]),
    .disp_valid(raw_disp_valid[1]),
    .disp_tag(raw_disp_tag[1]),
    .lsu_valid(raw_lsu_valid[1]),
    .lsu_data(raw_lsu_data[1]),
    .lsu_tag(raw_lsu_tag[1]),
    .lsu_store(raw_lsu_store[1]),
    .lsu_last(raw_lsu_last[1]),
    .lsu_pop(lsu_pop[1]),
    .lr_valid(part_lr_valid),
    .lr_data(part_lr_data[1 * SLICE +: SLICE]),
    .lr_tag(part_lr_tag),
    .lr_credit(raw_lr_credit[1]),
    .lr_done_tag(raw_lr_done_tag[1]),
    .idle(raw_idle[1])
  );

  orf_part u_part2 (
    .clk(gated_clk[2]),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(part_scan_in[11:8]),
    .scan_out(raw_scan_out[2]),
    .iss_valid(iss_valid[2]),
    .iss_op(iss_op[2]),
    .iss_warp(iss_warp[2]),
    .iss_dest(iss_dest[2]),
    .iss_src_bank(iss_src_bank[2]),
    .iss_src_reg(iss_src_reg[2]),
    .iss_src_last(iss_src_last[2]),
    .iss_src_value(iss_src_value[2]),
    .iss_credit(raw_iss_credit[2]),
    .disp_valid(raw_disp_valid[2]),
    .disp_tag(raw_disp_tag[2]),
    .lsu_valid(raw_lsu_valid[2]),
    .lsu_data(raw_lsu_data[2]),
    .lsu_tag(raw_lsu_tag[2]),
    .lsu_store(raw_lsu_store[2]),
    .lsu_last(raw_lsu_last[2]),
    .lsu_pop(lsu_pop[2]),
    .lr_valid(part_lr_valid),
    .lr_data(part_lr_data[2 * SLICE +: SLICE]),
    .lr_tag(part_lr_tag),
    .lr_credit(raw_lr_credit[2]),
    .lr_done_tag(raw_lr_done_tag[2]),
    .idle(raw_idle[2])
  );

  orf_part u_part3 (
    .clk(gated_clk[3]),
    .rst_n(part_rst_n),
    .scan_en(scan_en),
    .scan_in(part_scan_in[15:12]),
    .scan_out(raw_scan_out[3]),
    .iss_valid(iss_valid[3]),
    .iss_op(iss_op[3]),
    .iss_warp(iss_warp[3]),
    .iss_dest(iss_dest[3]),
    .iss_src_bank(iss_src_bank[3]),
    .iss_src_reg(iss_src_reg[3]),
    .iss_src_last(iss_src_last[3]),
    .iss_src_value(iss_src_value[3]),
    .iss_credit(raw_iss_credit[3]),
    .disp_valid(raw_disp_valid[3]),
    .disp_tag(raw_disp_tag[3]),
    .lsu_valid(raw_lsu_valid[3]),
    .lsu_data(raw_lsu_data[3]),
    .lsu_tag(raw_lsu_tag[3]),
    .lsu_store(raw_lsu_store[3]),
    .lsu_last(raw_lsu_last[3]),
    .lsu_pop(lsu_pop[3]),
    .lr_valid(part_lr_valid),
    .lr_data(part_lr_data[3 * SLICE +: SLICE]),
    .lr_tag(part_lr_tag),
    .lr_credit(raw_lr_credit[3]),
    .lr_done_tag(raw_lr_done_tag[3]),
    .idle(raw_idle[3])
  );

  // Scan outputs, held at 0 outside scan mode. The flow stitches the last flop of the
  // top's own chains to the gate in place of this tie-off.
  assign chain_tail[17:16] = 2'b00;

  orf_scan_gate #(
    .WIDTH(18)
  ) u_scan_gate (
    .data_in(chain_tail),
    .enable(scan_mode),
    .data_out(scan_out)
  );

  // Lockstep of the partitions' reports. Each partition pops its load-store head on its
  // own lsu_valid, so a disagreement would lose a beat in some of them.
  for (genvar p = 1; p < PARTS; p++) begin : g_lockstep
    assert property (@(posedge clk) disable iff (!reset_n || scan_mode || $time == 0)
      (part_iss_credit[p] == part_iss_credit[0]) && (part_disp_valid[p] == part_disp_valid[0])
      && (part_lr_credit[p] == part_lr_credit[0]) && (part_lsu_valid[p] == part_lsu_valid[0])
      && (lsu_pop[p] == lsu_pop[0])
      && (!part_disp_valid[0] || part_disp_tag[p] == part_disp_tag[0])
      && (!part_lr_credit[0] || part_lr_done_tag[p] == part_lr_done_tag[0])
      && (!part_lsu_valid[0] || {part_lsu_tag[p], part_lsu_store[p], part_lsu_last[p]}
                                == {part_lsu_tag[0], part_lsu_store[0], part_lsu_last[0]}));
  end

endmodule
