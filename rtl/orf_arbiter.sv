// Bank arbiter: one access per bank per cycle.
// Priority at each bank is the forced write-back, the P3 reads in source order, the
// load-return write and the early write-back. The write data select depends only on
// registered requests, which keeps the P3 tag match off the write data path.
module orf_arbiter (
  input  logic       read_request [3],
  input  logic [1:0] read_bank [3],
  input  logic [7:0] read_address [3],
  output logic       read_grant [3],

  input  logic       writeback_forced,
  input  logic       writeback_early,
  input  logic [3:0] writeback_bank,
  input  logic [7:0] writeback_address,
  output logic       writeback_grant,

  input  logic       return_request,
  input  logic [1:0] return_bank,
  input  logic [7:0] return_address,
  output logic       return_grant,

  output logic [3:0] bank_enable,
  output logic [3:0] bank_write,
  output logic [3:0] bank_return_data,
  output logic [7:0] bank_address [4]
);

  logic [3:0] forced_at;
  logic [3:0] early_at;
  logic [3:0] return_at;
  logic [3:0] read_at;
  logic [7:0] read_address_at [4];
  logic       early_grant;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      forced_at[b] = writeback_forced && writeback_bank[b];
      early_at[b] = writeback_early && writeback_bank[b];
      return_at[b] = return_request && return_bank == b;
    end
  end

  // Reads in source order
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_at[b] = 1'b0;
      read_address_at[b] = '0;
    end
    for (int s = 0; s < 3; s++) begin
      read_grant[s] = read_request[s] && !read_at[read_bank[s]] && !forced_at[read_bank[s]];
      if (read_request[s] && !read_at[read_bank[s]]) begin
        read_at[read_bank[s]] = 1'b1;
        read_address_at[read_bank[s]] = read_address[s];
      end
    end
  end

  assign return_grant = return_request && !forced_at[return_bank] && !read_at[return_bank];
  assign early_grant = (early_at & ~read_at & ~return_at) != '0;
  assign writeback_grant = writeback_forced || early_grant;

  // Bank controls
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_return_data[b] = !forced_at[b] && return_at[b];
      bank_write[b] = forced_at[b] || (!read_at[b] && (return_at[b] || early_at[b]));
      bank_enable[b] = bank_write[b] || read_at[b];
      if (read_at[b] && !forced_at[b]) begin
        bank_address[b] = read_address_at[b];
      end else if (bank_return_data[b]) begin
        bank_address[b] = return_address;
      end else begin
        bank_address[b] = writeback_address;
      end
    end
  end

endmodule
