// Load-store queue of operand beats, head entry drives the partition outputs directly
module orf_lsu_queue #(
  parameter int LANES = 4,
  parameter int DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push_one,
  input  logic                push_two,
  input  logic [LANES*32-1:0] first_data,
  input  logic [LANES*32-1:0] second_data,
  input  logic [9:0]          push_tag,
  input  logic                push_store,
  output logic                room_one,
  output logic                room_two,

  input  logic                pop,
  output logic                head_valid,
  output logic [LANES*32-1:0] head_data,
  output logic [9:0]          head_tag,
  output logic                head_store,
  output logic                head_last
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef enum logic [1:0] {
    HOLD,
    SHIFT,
    FIRST,
    SECOND
  } load_t;

  logic [LANES*32-1:0]   data [DEPTH];
  logic [11:0]           control [DEPTH];
  load_t                 load [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] kept;
  logic [COUNT_BITS-1:0] count_next;
  logic [11:0]           first_control;
  logic [11:0]           second_control;
  logic                  take;

  // A store pushes its address beat and data beat together
  assign first_control = {push_tag, push_store, !push_store};
  assign second_control = {push_tag, 1'b1, 1'b1};

  // The top raises pop whenever it has room, so only a head that is there leaves
  assign take = pop && head_valid;

  assign kept = count - take;
  assign count_next = kept + (push_one || push_two) + push_two;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = HOLD;
      if (i < kept) begin
        if (take && i < DEPTH - 1) begin
          load[i] = SHIFT;
        end
      end else if (i == kept) begin
        if (push_one || push_two) begin
          load[i] = FIRST;
        end
      end else if (i == kept + 1) begin
        if (push_two) begin
          load[i] = SECOND;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      case (load[i])
        SHIFT: data[i] <= data[(i + 1) % DEPTH];
        FIRST: data[i] <= first_data;
        SECOND: data[i] <= second_data;
        default: ;
      endcase
    end
  end

  // Tags and flags are reset so that the outputs are known while the queue is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        control[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        case (load[i])
          SHIFT: control[i] <= control[(i + 1) % DEPTH];
          FIRST: control[i] <= first_control;
          SECOND: control[i] <= second_control;
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 0;
    end
  end

  // No check at time zero: a simulation from a random start can clock the state it
  // started with there, before any edge has written it or the reset has reached it.
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) head_valid == (count != 0));

  assign room_one = count <= DEPTH - 1;
  assign room_two = count <= DEPTH - 2;
  assign head_data = data[0];
  assign {head_tag, head_store, head_last} = control[0];

endmodule
