// Sequencer: the partition's issue and load-store credits, counted at the issue register
module sequencer_check (
  input logic            clk,
  input logic            rst_n,
  input logic            flush,
  input logic [3:0]      iss_valid,
  input logic [3:0][2:0] iss_op,
  input logic            credit_return,
  input logic            lsq_beat_return,
  input logic [2:0]      credits,
  input logic [3:0]      lsq_credits
);

  logic       started = 1'b0;
  logic [2:0] issue_credits;
  logic [3:0] beat_credits;
  logic [3:0] beats;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign beats = (iss_op[0] == 3'd5) ? 4'd1 : (iss_op[0] == 3'd6) ? 4'd2 : 4'd0;

  // Credits as a partition sees them
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      issue_credits <= 3'd6;
      beat_credits <= 4'd6;
    end else begin
      issue_credits <= issue_credits - 3'(iss_valid[0]) + 3'(credit_return);
      beat_credits <= beat_credits - (iss_valid[0] ? beats : 4'd0) + 4'(lsq_beat_return);
    end
  end

  // Reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The partition returns only credits that it holds, which its own job proves
  always_comb begin
    if (started) begin
      assume (!credit_return || issue_credits < 3'd6);
      assume (!lsq_beat_return || beat_credits < 4'd6);
    end
  end

  always_comb begin
    if (started) begin
      issue_credit_held: assert (!iss_valid[0] || issue_credits != '0);
      beat_credit_held: assert (!iss_valid[0] || beat_credits >= beats);
      issue_count: assert (issue_credits == credits + 3'(iss_valid[0]) && credits <= 3'd6);
      beat_count: assert (beat_credits == lsq_credits + (iss_valid[0] ? beats : 4'd0)
                          && lsq_credits <= 4'd6);
      same_issue: assert (iss_valid == {4{iss_valid[0]}});
    end
  end

endmodule

bind orf_sequencer sequencer_check u_check (.*);
