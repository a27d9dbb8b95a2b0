// Load-return path: no return is accepted while a buffer read is pending
module lr_path_check (
  input logic       clk,
  input logic       rst_n,
  input logic       read_pending,
  input logic       lr_ready,
  input logic       accept,
  input logic       path_empty,
  input logic [6:0] stored_count,
  input logic       store
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // accept_empty is what the path_empty survivor needs: while a return is accepted,
  // path_empty is the same without its read_pending term
  always_comb begin
    if (started) begin
      pending_not_ready: assert (!(read_pending && lr_ready));
      accept_empty: assert (!accept || path_empty == (stored_count == '0 && !store));
    end
  end

endmodule

bind orf_lr_path lr_path_check u_check (.*);
