// Register port, cfg_clk side.
// A host request is captured and passed to the clk domain as a request level; the
// acknowledge level comes back through a synchronizer, with the read data held stable
// behind it. A new request starts only once the clk side has dropped its acknowledge.
// A reset of the clk domain clears the acknowledge synchronizer and holds the access until
// that reset is released, since the clk side then carries the access out again.
module orf_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        target_rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        command_write,
  output logic [11:0] command_address,
  output logic [31:0] command_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;

  orf_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .rst_n(rst_n && target_rst_n),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      request   <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else if (cfg_ack) begin
      if (!cfg_req)
        cfg_ack <= 1'b0;
    end else if (request) begin
      if (acknowledge_sync && target_rst_n) begin
        request   <= 1'b0;
        cfg_ack   <= 1'b1;
        cfg_rdata <= read_data;
      end
    end else if (cfg_req && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // Command, held while the request is up; not reset, so a port reset cannot change it
  // under an access that the clk side is carrying out
  always_ff @(posedge cfg_clk) begin
    if (!request && !cfg_ack && cfg_req && !acknowledge_sync) begin
      command_write   <= cfg_write;
      command_address <= cfg_addr;
      command_data    <= cfg_wdata;
    end
  end

endmodule
