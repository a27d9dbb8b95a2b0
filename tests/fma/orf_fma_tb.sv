// Unit testbench of the FMA lane against a vector file (+vectors=PATH)
module orf_fma_tb;

  logic        clk;
  logic        in_valid;
  logic        in_mov;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic        result_valid;
  logic [31:0] result;

  orf_fma u_dut (
    .clk          (clk),
    .in_valid     (in_valid),
    .in_mov       (in_mov),
    .in_a         (in_a),
    .in_b         (in_b),
    .in_c         (in_c),
    .result_valid (result_valid),
    .result       (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Expected results in flight, one slot per stage
  logic        expect_valid [4];
  logic [31:0] expect_value [4];
  logic [31:0] expect_a     [4];
  logic [31:0] expect_b     [4];
  logic [31:0] expect_c     [4];
  logic        expect_mov   [4];

  string       path;
  integer      file;
  integer      fields;
  integer      passed;
  integer      failed;
  integer      idle_cycles;
  logic        done;
  integer      mov_field;
  logic [31:0] a_field;
  logic [31:0] b_field;
  logic [31:0] c_field;
  logic [31:0] result_field;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=PATH given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    passed = 0;
    failed = 0;
    idle_cycles = 0;
    done = 1'b0;
    in_valid = 1'b0;
    in_mov = 1'b0;
    in_a = '0;
    in_b = '0;
    in_c = '0;
    for (int slot = 0; slot < 4; slot++) begin
      expect_valid[slot] = 1'b0;
    end
  end

  always @(posedge clk) begin
    // Idle cycles flush the valid chain, which has no reset
    if (idle_cycles < 4) begin
      idle_cycles <= idle_cycles + 1;
    end else if (!done) begin

      // Check the result captured at this edge
      if (result_valid !== expect_valid[3]) begin
        failed = failed + 1;
        if (failed <= 20) begin
          $display("result_valid %b, expected %b", result_valid, expect_valid[3]);
        end
      end else if (expect_valid[3]) begin
        if (result === expect_value[3]) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          if (failed <= 20) begin
            $display("mismatch: mov %0d a %08x b %08x c %08x result %08x expected %08x",
                     expect_mov[3], expect_a[3], expect_b[3], expect_c[3], result, expect_value[3]);
          end
        end
      end
      for (int slot = 3; slot > 0; slot--) begin
        expect_valid[slot] = expect_valid[slot - 1];
        expect_value[slot] = expect_value[slot - 1];
        expect_a[slot] = expect_a[slot - 1];
        expect_b[slot] = expect_b[slot - 1];
        expect_c[slot] = expect_c[slot - 1];
        expect_mov[slot] = expect_mov[slot - 1];
      end

      // Drive the next operation, with an idle cycle now and then
      fields = 0;
      if (!$feof(file) && ($urandom % 8 != 0)) begin
        fields = $fscanf(file, "%d %h %h %h %h\n", mov_field, a_field, b_field, c_field, result_field);
      end
      if (fields == 5) begin
        in_valid <= 1'b1;
        in_mov <= mov_field[0];
        in_a <= a_field;
        in_b <= b_field;
        in_c <= c_field;
        expect_valid[0] = 1'b1;
        expect_value[0] = result_field;
        expect_a[0] = a_field;
        expect_b[0] = b_field;
        expect_c[0] = c_field;
        expect_mov[0] = mov_field[0];
      end else begin
        in_valid <= 1'b0;
        in_mov <= 1'($urandom);
        in_a <= $urandom;
        in_b <= $urandom;
        in_c <= $urandom;
        expect_valid[0] = 1'b0;
      end

      // Finish once the file is read and the pipeline is empty
      if ($feof(file) && !expect_valid[0] && !expect_valid[1] && !expect_valid[2] && !expect_valid[3]) begin
        done = 1'b1;
        $fclose(file);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
          $fatal(1, "FMA lane mismatches");
        end
        $finish;
      end
    end
  end

endmodule
