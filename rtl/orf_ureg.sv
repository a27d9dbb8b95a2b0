// Uniform registers: two single-port SRAMs shared by the sequencer's reads and the
// register port. Even registers are in SRAM 0 and odd ones in SRAM 1, at {warp, reg[4:1]}.
// A register-port access takes its SRAM at an edge at which the sequencer cannot want
// it; after four blocked edges it takes the SRAM anyway and the sequencer's read waits.
// It never takes an SRAM between two reads of one operation, so that every source of an
// operation sees the same contents.
module orf_ureg (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            rst_n,
  input  logic [1:0]      op_want,
  input  logic [1:0][7:0] op_address,
  input  logic [1:0]      op_busy,
  input  logic [1:0]      op_hold,
  output logic [1:0]      op_granted,
  input  logic            cfg_pending,
  input  logic            cfg_write,
  input  logic            cfg_bank,
  input  logic [7:0]      cfg_address,
  input  logic [31:0]     cfg_write_data,
  output logic            cfg_take,
  output logic [1:0][31:0] read_data
);

  localparam int MAX_WAIT = 4;

  logic [2:0] wait_count;
  logic       cfg_blocked;
  logic [1:0] cfg_take_bank;

  // The decision uses the sequencer's early busy signal, so the pins' decode stays off
  // the SRAM write enable and address select
  assign cfg_blocked = (op_busy[cfg_bank] && (wait_count != MAX_WAIT[2:0])) || op_hold[cfg_bank];
  assign cfg_take    = cfg_pending && !cfg_blocked;

  assign cfg_take_bank[0] = cfg_take && !cfg_bank;
  assign cfg_take_bank[1] = cfg_take && cfg_bank;

  assign op_granted = op_want & ~cfg_take_bank;

  // Blocked-edge count of the waiting access
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_pending || cfg_take)
      wait_count <= '0;
    else if (wait_count != MAX_WAIT[2:0])
      wait_count <= wait_count + 3'd1;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    orf_ureg_sram u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .chip_enable(op_want[b] || (cfg_pending && cfg_bank == b[0])),
      .write_enable(cfg_take_bank[b] && cfg_write),
      .address(cfg_take_bank[b] ? cfg_address : op_address[b]),
      .write_data(cfg_write_data),
      .read_data(read_data[b])
    );
  end

endmodule
