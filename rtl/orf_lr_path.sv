// Load-return path.
// A return is taken into the input register and sent from there to the four partitions
// when they hold a credit and nothing is buffered. Otherwise it is written into the
// load-return buffer (two SRAMs, tags in flops), which drains in arrival order back
// through the input register while the port waits. Every register's contents leave
// it in the following cycle, either to the partitions or into the buffer.
module orf_lr_path (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         accept_enable_next,

  input  logic         lr_valid,
  output logic         lr_ready,
  input  logic [511:0] lr_data,
  input  logic [9:0]   lr_tag,

  output logic         part_lr_valid,
  output logic [511:0] part_lr_data,
  output logic [9:0]   part_lr_tag,
  input  logic         load_done,

  output logic         idle
);

  localparam int          DEPTH   = 64;
  localparam logic [2:0]  CREDITS = 3'd4;

  logic              send;
  logic              store;
  logic [511:0]      in_data;
  logic [9:0]        in_tag;
  logic [6:0]        stored_count;
  logic [5:0]        write_pointer;
  logic [5:0]        read_pointer;
  logic              read_pending;
  logic [9:0]        drain_tag;
  logic [2:0]        credits;
  logic [DEPTH-1:0][9:0] tags;
  logic [511:0]      buffer_data;

  logic       accept;
  logic       path_empty;
  logic       direct;
  logic       buffer_write;
  logic       buffer_read;
  logic [2:0] credits_next;
  logic [6:0] stored_next;
  logic       store_next;
  logic [6:0] committed_next;

  assign accept       = lr_valid && lr_ready;
  assign path_empty   = (stored_count == '0) && !store && !read_pending;
  assign direct       = path_empty && (credits != '0);
  assign buffer_write = store;
  assign buffer_read  = !store && (stored_count != '0) && (credits != '0);

  assign credits_next   = credits - {2'b00, accept && direct} - {2'b00, buffer_read}
                          + {2'b00, load_done};
  assign stored_next    = stored_count + {6'd0, buffer_write} - {6'd0, buffer_read};
  assign store_next     = accept && !direct;
  assign committed_next = stored_next + {6'd0, store_next};

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      send          <= 1'b0;
      store         <= 1'b0;
      stored_count  <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
      credits       <= CREDITS;
      lr_ready      <= 1'b0;
    end else begin
      send          <= (accept && direct) || read_pending;
      store         <= store_next;
      stored_count  <= stored_next;
      read_pending  <= buffer_read;
      credits       <= credits_next;
      if (buffer_write)
        write_pointer <= write_pointer + 6'd1;
      if (buffer_read)
        read_pointer <= read_pointer + 6'd1;

      // While entries wait and the partitions can take them, the port pauses to drain
      lr_ready <= accept_enable_next && !buffer_read && (committed_next < 7'(DEPTH))
                  && ((committed_next == '0) || (credits_next == '0));
    end
  end

  // Input register, loaded from the pins or from the buffer
  always_ff @(posedge clk) begin
    if (read_pending) begin
      in_data <= buffer_data;
      in_tag  <= drain_tag;
    end else if (accept) begin
      in_data <= lr_data;
      in_tag  <= lr_tag;
    end
  end

  // Buffer tags
  always_ff @(posedge clk) begin
    if (buffer_write)
      tags[write_pointer] <= in_tag;
    if (buffer_read)
      drain_tag <= tags[read_pointer];
  end

  for (genvar m = 0; m < 2; m++) begin : g_sram
    orf_lr_sram u_sram (
      .clk(clk),
      .test_enable(scan_en),
      .chip_enable(buffer_write || buffer_read),
      .write_enable(buffer_write),
      .address(buffer_write ? write_pointer : read_pointer),
      .write_data(in_data[256 * m +: 256]),
      .read_data(buffer_data[256 * m +: 256])
    );
  end

  assign part_lr_valid = send;
  assign part_lr_data  = in_data;
  assign part_lr_tag   = in_tag;

  assign idle = !send && !store && (stored_count == '0) && !read_pending && (credits == CREDITS);

endmodule
