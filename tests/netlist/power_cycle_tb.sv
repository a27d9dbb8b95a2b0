// Power cycle of the netlists, with partition outputs unknown while the clamps are closed
`timescale 1ps/1ps

module power_cycle_tb;

  localparam int CLK_HALF = 455;
  localparam int CFG_HALF = 2500;
  localparam int RESET_EDGES = 16;

  // Phases as the testbench sees them
  typedef enum int {RESET, FIRST_RESTORE, ON, DRAIN, OFF, RESTORE, ON_AGAIN} phase_t;
  localparam int PHASES = 7;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic [95:0]  op_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         pwr_req = 1'b0;
  logic         pwr_rail_good = 1'b1;
  logic         lsu_ready = 1'b1;
  logic         lr_valid = 1'b0;
  logic [511:0] lr_data = '0;
  logic [9:0]   lr_tag = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [17:0]  scan_in = '0;

  `include "bench.svh"

  always #CLK_HALF clk = ~clk;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  elko_orf dut (.*);

  // Every clamp gate's output, listed from the layout database by the netlist step
  `include "elko_orf_clamps.svh"

  // Clamp enables at the first clamp gate of each partition, and the partition resets
  // and clocks
  wire [3:0] clamp_enable = {dut.\g_part[3].u_clamp.g_bit[0].u_gate .B,
                             dut.\g_part[2].u_clamp.g_bit[0].u_gate .B,
                             dut.\g_part[1].u_clamp.g_bit[0].u_gate .B,
                             dut.\g_part[0].u_clamp.g_bit[0].u_gate .B};
  wire       clamp_input = dut.\g_part[0].u_clamp.g_bit[0].u_gate .A;
  wire [3:0] part_reset_n = {dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};
  wire [3:0] part_clk = {dut.u_part3.clk, dut.u_part2.clk, dut.u_part1.clk, dut.u_part0.clk};

  // Partition outputs unknown
  `define UNKNOWN_OUTPUTS(part) \
    force dut.part.iss_credit = 1'bx; \
    force dut.part.disp_valid = 1'bx; \
    force dut.part.disp_tag = 'x; \
    force dut.part.lsu_valid = 1'bx; \
    force dut.part.lsu_data = 'x; \
    force dut.part.lsu_tag = 'x; \
    force dut.part.lsu_store = 1'bx; \
    force dut.part.lsu_last = 1'bx; \
    force dut.part.lr_credit = 1'bx; \
    force dut.part.lr_done_tag = 'x; \
    force dut.part.idle = 1'bx; \
    force dut.part.scan_out = 'x;

  `define RELEASE_OUTPUTS(part) \
    release dut.part.iss_credit; \
    release dut.part.disp_valid; \
    release dut.part.disp_tag; \
    release dut.part.lsu_valid; \
    release dut.part.lsu_data; \
    release dut.part.lsu_tag; \
    release dut.part.lsu_store; \
    release dut.part.lsu_last; \
    release dut.part.lr_credit; \
    release dut.part.lr_done_tag; \
    release dut.part.idle; \
    release dut.part.scan_out;

  // Forced from the clamps' closing until the partition reset ends. The force follows
  // the closing edge in the same time step, so an open clamp never passes it.
  bit forced = 1'b0;
  bit clamps_closed = 1'b0;
  time closed_at = 0;

  always @(clamp_enable) begin
    if (clamp_enable === 4'b0000 && !clamps_closed) begin
      clamps_closed = 1'b1;
      closed_at = $time;
      `UNKNOWN_OUTPUTS(u_part0)
      `UNKNOWN_OUTPUTS(u_part1)
      `UNKNOWN_OUTPUTS(u_part2)
      `UNKNOWN_OUTPUTS(u_part3)
      forced = 1'b1;
    end else if (clamp_enable === 4'b1111) begin
      clamps_closed = 1'b0;
    end
  end

  always @(posedge part_reset_n[0]) begin
    if (forced) begin
      `RELEASE_OUTPUTS(u_part0)
      `RELEASE_OUTPUTS(u_part1)
      `RELEASE_OUTPUTS(u_part2)
      `RELEASE_OUTPUTS(u_part3)
      forced = 1'b0;
    end
  end

  // The partitions' flops lose their state while the rail is off (tests/netlist/flops.v)
  int lost_at_rail_on = 0;
  int still_lost_at_rail_on = 0;

  always @(pwr_rail_good) begin
    netlist_power::part_off = pwr_rail_good === 1'b0 ? 4'b1111 : 4'b0000;
    if (pwr_rail_good === 1'b1 && phase == OFF) begin
      lost_at_rail_on = netlist_power::lost_flops;
      still_lost_at_rail_on = netlist_power::still_lost;
    end
  end

  // Phase, from the testbench's own requests and the clamps
  phase_t phase = RESET;

  always @(posedge clamps_closed) begin
    if (phase == DRAIN)
      phase = OFF;
  end

  always @(posedge part_clk[0]) begin
    if (phase == OFF && rst_n)
      phase = RESTORE;
  end

  // Partition clock edges with the reset held. The count starts again when the clamps
  // close, because a count that ran on through OFF would take an edge at the end of DRAIN
  // with the reset already low as one of the 16.
  int held_edges [4];
  int held_at_release [4];

  for (genvar p = 0; p < 4; p++) begin : g_held
    always @(posedge clamps_closed)
      held_edges[p] = 0;

    always @(posedge part_clk[p]) begin
      if (part_reset_n[p] === 1'b0)
        held_edges[p]++;
      else
        held_edges[p] = 0;
    end

    always @(posedge part_reset_n[p]) begin
      held_at_release[p] = held_edges[p];
      if (held_edges[p] != RESET_EDGES)
        $display("%t partition %0d reset released after %0d edges", $time, p, held_edges[p]);
    end
  end

  // SRAM clock edges with the partition's reset held low. With +sram_reset_check each one
  // fails, for a netlist that has change G7; without it the count is only printed.
  int sram_edges_in_reset = 0;
  int sram_edges_by_phase [PHASES];
  string sram_edge_first = "";

  `define SRAM_EDGE(part, index, ram) \
    always @(posedge dut.part.ram .clk) \
      if (part_reset_n[index] === 1'b0) begin \
        sram_edges_in_reset++; \
        sram_edges_by_phase[phase]++; \
        if (sram_edge_first == "") \
          sram_edge_first = $sformatf("%s at %0t ps in %s", `"part`", $time, phase.name()); \
      end

  `define SRAM_EDGES(part, index) \
    `SRAM_EDGE(part, index, \g_bank[0].g_sram[0].u_sram.u_ram ) \
    `SRAM_EDGE(part, index, \g_bank[0].g_sram[1].u_sram.u_ram ) \
    `SRAM_EDGE(part, index, \g_bank[1].g_sram[0].u_sram.u_ram ) \
    `SRAM_EDGE(part, index, \g_bank[1].g_sram[1].u_sram.u_ram ) \
    `SRAM_EDGE(part, index, \g_bank[2].g_sram[0].u_sram.u_ram ) \
    `SRAM_EDGE(part, index, \g_bank[2].g_sram[1].u_sram.u_ram ) \
    `SRAM_EDGE(part, index, \g_bank[3].g_sram[0].u_sram.u_ram ) \
    `SRAM_EDGE(part, index, \g_bank[3].g_sram[1].u_sram.u_ram )

  `SRAM_EDGES(u_part0, 0)
  `SRAM_EDGES(u_part1, 1)
  `SRAM_EDGES(u_part2, 2)
  `SRAM_EDGES(u_part3, 3)

  // Order of clamps, acknowledge and partition reset
  int ack_checks = 0;
  int ack_errors = 0;
  int open_checks = 0;
  int open_errors = 0;

  always @(posedge pwr_ack) begin
    ack_checks++;
    if (!(clamp_enable === 4'b0000 && closed_at < $time)) begin
      ack_errors++;
      $display("%t pwr_ack rose with clamps %b", $time, clamp_enable);
    end
  end

  string held_counts = "no";

  function automatic bit held_exactly();
    foreach (held_at_release[p])
      if (held_at_release[p] != RESET_EDGES)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clamps_closed) begin
    open_checks++;
    held_counts = $sformatf("%0d, %0d, %0d, %0d", held_at_release[0], held_at_release[1],
                            held_at_release[2], held_at_release[3]);
    if (part_reset_n !== 4'b1111 || !held_exactly()) begin
      open_errors++;
      $display("%t clamps opened with the partition resets at %b after %s edges", $time,
               part_reset_n, held_counts);
    end
    if (phase == FIRST_RESTORE)
      phase = ON;
    else if (phase == RESTORE)
      phase = ON_AGAIN;
  end

  // Every clamp gate at 0 from the clamps' closing to their opening
  int clamp_samples [PHASES];
  bit clamp_open_seen [CLAMP_GATES];
  int clamps_open = 0;

  always @(negedge clk) begin
    if (clamps_closed) begin
      clamp_samples[phase]++;
      if (clamp_output !== '0) begin
        for (int i = 0; i < CLAMP_GATES; i++) begin
          if (clamp_output[i] !== 1'b0 && !clamp_open_seen[i]) begin
            clamp_open_seen[i] = 1'b1;
            clamps_open++;
            $display("%t %s: clamp of %s reads %b", $time, phase.name(), clamp_names[i], clamp_output[i]);
          end
        end
      end
    end
  end

  // The first four open clamps by name
  function automatic string open_clamps();
    string names = "";
    int count = 0;
    foreach (clamp_open_seen[i]) begin
      if (!clamp_open_seen[i]) continue;
      count++;
      if (count <= 4)
        names = {names, count > 1 ? ", " : " (", clamp_names[i]};
    end
    if (count > 4)
      names = {names, $sformatf(" and %0d more", count - 4)};
    return count ? {names, ")"} : "";
  endfunction

  // Every top output known at every falling clock edge after the initial reset
  int samples [PHASES];
  int unknown [PHASES];
  string unknown_names [PHASES];
  string last_unknown [PHASES];
  int forced_seen = 0;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(op_ready)) names = {names, " op_ready"};
    if ($isunknown(cfg_ack)) names = {names, " cfg_ack"};
    if ($isunknown(cfg_rdata)) names = {names, " cfg_rdata"};
    if ($isunknown(pwr_ack)) names = {names, " pwr_ack"};
    if ($isunknown(lsu_valid)) names = {names, " lsu_valid"};
    if ($isunknown(lsu_data)) names = {names, " lsu_data"};
    if ($isunknown(lsu_tag)) names = {names, " lsu_tag"};
    if ($isunknown(lsu_store)) names = {names, " lsu_store"};
    if ($isunknown(lsu_last)) names = {names, " lsu_last"};
    if ($isunknown(lr_ready)) names = {names, " lr_ready"};
    for (int i = 17; i >= 0; i--)
      if ($isunknown(scan_out[i])) names = {names, $sformatf(" scan_out[%0d]", i)};
    return names;
  endfunction

  // Names of the second list that the first lacks, added to it
  function automatic string merge(input string names, input string more);
    string word = "";
    for (int i = 0; i <= more.len(); i++) begin
      if (i == more.len() || more[i] == " ") begin
        if (word != "" && !contains(names, word))
          names = {names, " ", word};
        word = "";
      end else begin
        word = {word, more.substr(i, i)};
      end
    end
    return names;
  endfunction

  function automatic bit contains(input string names, input string word);
    string padded = {names, " "};
    string wanted = {" ", word, " "};
    for (int i = 0; i + wanted.len() <= padded.len(); i++)
      if (padded.substr(i, i + wanted.len() - 1) == wanted)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (phase != RESET) begin
      automatic string names = unknown_outputs();
      samples[phase]++;
      if (names != "") begin
        if (unknown[phase] == 0)
          $display("%t %s: unknown%s", $time, phase.name(), names);
        if (names != last_unknown[phase])
          unknown_names[phase] = merge(unknown_names[phase], names);
        last_unknown[phase] = names;
        unknown[phase]++;
      end
    end
    if (phase == OFF && forced && $isunknown(clamp_input))
      forced_seen++;
  end

  // Load-store unit: each load comes back 20 cycles after its beat
  int returns_due = 0;
  logic [9:0] return_tag;

  always @(posedge clk) begin
    if (lsu_valid && lsu_ready && lsu_last && !lsu_store) begin
      return_tag <= lsu_tag;
      returns_due <= 20;
    end else if (returns_due > 1) begin
      returns_due <= returns_due - 1;
    end else if (returns_due == 1) begin
      lr_valid <= 1'b1;
      lr_tag <= return_tag;
      lr_data <= {16{32'h3f80_0000}};
      returns_due <= 0;
    end
    if (lr_valid && lr_ready)
      lr_valid <= 1'b0;
  end

  // Operations: opcode, warp, destination, three immediate sources and the immediate
  localparam logic [8:0] IMMEDIATE = 9'h080;

  function automatic logic [95:0] operation(input logic [3:0] opcode, input logic [3:0] warp,
                                            input logic [5:0] dest);
    return {32'h4000_0000, 23'b0, IMMEDIATE, IMMEDIATE, IMMEDIATE, dest, warp, opcode};
  endfunction

  // Gives up after 100 cycles, which the phase checks then show
  task automatic send(input logic [95:0] data);
    int waited = 0;
    @(negedge clk);
    op_valid = 1'b1;
    op_data = data;
    do begin
      @(posedge clk);
      waited++;
    end while (op_ready !== 1'b1 && waited < 100);
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    wait_clk(10);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    phase = FIRST_RESTORE;

    // A controller that never reaches a phase must end in the checks, not hang
    fork
      wait (phase == ON);
      wait_clk(400);
    join_any
    wait_clk(5);
    send(operation(4'd1, 4'd0, 6'd1));
    send(operation(4'd4, 4'd1, 6'd2));
    send(operation(4'd0, 4'd2, 6'd0));
    send(operation(4'd5, 4'd0, 6'd3));
    wait_clk(4);

    // A load is still out when the request comes, so DRAIN lasts until its return
    phase = DRAIN;
    pwr_req = 1'b1;
    fork
      wait (phase == OFF);
      wait_clk(400);
    join_any
    fork
      wait (pwr_ack === 1'b1);
      wait_clk(400);
    join_any
    wait_clk(4);
    pwr_rail_good = 1'b0;
    wait_clk(30);
    pwr_rail_good = 1'b1;
    wait_clk(10);
    pwr_req = 1'b0;

    fork
      wait (phase == ON_AGAIN);
      wait_clk(400);
    join_any
    wait_clk(5);
    send(operation(4'd1, 4'd3, 6'd4));
    wait_clk(30);

    foreach (samples[i]) begin
      automatic phase_t each = phase_t'(i);
      if (each == RESET) continue;
      check(samples[i] > 0 && unknown[i] == 0,
            $sformatf("%s: %0d samples, %0d with an unknown output%s", each.name(), samples[i],
                      unknown[i], unknown[i] ? {" (", unknown_names[i].substr(1, unknown_names[i].len() - 1), ")"} : ""));
    end
    check(forced_seen > 0, $sformatf("forced unknowns seen at the clamp inputs in %0d samples of OFF", forced_seen));
    check(lost_at_rail_on > 0 && still_lost_at_rail_on == lost_at_rail_on,
          $sformatf("partition flops at random values when the rail came back: %0d of %0d that lost their state, %0d still drawn at the end",
                    still_lost_at_rail_on, lost_at_rail_on, netlist_power::still_lost));
    check(ack_checks == 1 && ack_errors == 0, "clamps closed before pwr_ack rose");
    check(open_checks == 2 && open_errors == 0,
          $sformatf("clamps opened after the partition resets, held %s partition clock edges in RESTORE (%0d required)",
                    held_counts, RESET_EDGES));
    check(UNCLAMPED == "" && clamp_samples[OFF] > 0 && clamp_samples[RESTORE] > 0 && clamps_open == 0,
          $sformatf("clamp gates at 0 while closed: %0d gates on %0d partition outputs, %0d samples (%0d in OFF, %0d in RESTORE), %0d not at 0%s%s",
                    CLAMP_GATES, CLAMPED_OUTPUTS, clamp_samples.sum(), clamp_samples[OFF], clamp_samples[RESTORE],
                    clamps_open, open_clamps(), UNCLAMPED == "" ? "" : {", unclamped: ", UNCLAMPED}));
    check(pwr_ack === 1'b0 && op_ready === 1'b1, "back in ON: pwr_ack low, operations accepted");
    if ($test$plusargs("sram_reset_check"))
      check(sram_edges_in_reset == 0,
            $sformatf("no SRAM clock edge with the partition's reset held: %0d edges (%0d in FIRST_RESTORE, %0d in RESTORE after the rail was off)%s",
                      sram_edges_in_reset, sram_edges_by_phase[FIRST_RESTORE], sram_edges_by_phase[RESTORE],
                      sram_edge_first == "" ? "" : {", the first in ", sram_edge_first}));
    else
      $display("note: %0d SRAM clock edges with the partition's reset held, %0d in FIRST_RESTORE and %0d in RESTORE after the rail was off (not judged without +sram_reset_check)",
               sram_edges_in_reset, sram_edges_by_phase[FIRST_RESTORE], sram_edges_by_phase[RESTORE]);

    if (failed)
      $error("power cycle failed");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
