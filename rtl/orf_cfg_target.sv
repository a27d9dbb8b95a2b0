// Register port, clk side.
// A synchronized request level starts one access to the register map; uniform
// registers wait for their SRAM. The acknowledge level rises only while the request is
// still up and falls when it drops, so an access abandoned by a cfg_clk reset is never
// acknowledged to the next one. Holds the ISSUED counter.
// The read data has no reset, so that it keeps the access's value while a reset of this
// domain reaches the cfg_clk side.
module orf_cfg_target (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        command_write,
  input  logic [11:0] command_address,
  input  logic [31:0] command_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        ureg_pending,
  output logic        ureg_write,
  output logic        ureg_bank,
  output logic [7:0]  ureg_address,
  output logic [31:0] ureg_write_data,
  input  logic        ureg_take,
  input  logic [1:0][31:0] ureg_read_data,

  input  logic [1:0]  power_state,
  input  logic        clamps_closed,
  input  logic        rail_good,
  input  logic        power_request,
  input  logic        idle,
  input  logic        issued
);

  localparam logic [11:0] ADDR_ID     = 12'h800;
  localparam logic [11:0] ADDR_STATUS = 12'h804;
  localparam logic [11:0] ADDR_ISSUED = 12'h808;
  localparam logic [31:0] ID_VALUE    = 32'h454C_4B01;

  typedef enum logic [1:0] {
    IDLE,
    UREG_WAIT,
    UREG_DATA,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        write;
  logic [11:0] address;
  logic [31:0] data;
  logic [31:0] issued_count;
  logic [31:0] map_data;
  logic        is_ureg;
  logic        access_ureg;
  logic        start;

  orf_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_sync)
  );

  assign is_ureg = (command_address[11:9] == 3'd0);
  assign start   = (state == IDLE) && request_sync && !acknowledge;

  // Register map reads
  always_comb begin
    case (address)
      ADDR_ID:     map_data = ID_VALUE;
      ADDR_STATUS: map_data = {26'd0, idle, power_request, rail_good, clamps_closed, power_state};
      ADDR_ISSUED: map_data = issued_count;
      default:     map_data = '0;
    endcase
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= is_ureg ? UREG_WAIT : DONE;
        end
        UREG_WAIT: begin
          if (!request_sync)
            state <= IDLE;
          else if (ureg_take)
            state <= write ? DONE : UREG_DATA;
        end
        UREG_DATA: begin
          read_data <= ureg_read_data[ureg_bank];
          state     <= DONE;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end else if (!acknowledge) begin
            if (!access_ureg)
              read_data <= map_data;
            acknowledge <= 1'b1;
          end
        end
      endcase
    end
  end

  // Command copy, taken at the start of an access
  always_ff @(posedge clk) begin
    if (start) begin
      access_ureg <= is_ureg;
      write       <= command_write;
      address     <= command_address;
      data        <= command_data;
    end
  end

  assign ureg_pending    = (state == UREG_WAIT);
  assign ureg_write      = write;
  assign ureg_bank       = address[0];
  assign ureg_address    = address[8:1];
  assign ureg_write_data = data;

  // Operations issued; a write sets the count
  always_ff @(posedge clk) begin
    if (!rst_n)
      issued_count <= '0;
    else if (state == DONE && !acknowledge && request_sync && write && address == ADDR_ISSUED)
      issued_count <= data;
    else if (issued)
      issued_count <= issued_count + 32'd1;
  end

endmodule
