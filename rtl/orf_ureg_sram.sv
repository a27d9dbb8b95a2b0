// Uniform-register SRAM wrapper
module orf_ureg_sram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Clock runs only in cycles with an access
  logic ram_clk;

  orf_clock_gate u_gate (
    .clk        (clk),
    .enable     (chip_enable),
    .test_enable(test_enable),
    .gated_clk  (ram_clk)
  );

  fakeram7_256x32 u_sram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(ram_clk),
    .ce_in(chip_enable)
  );

endmodule
