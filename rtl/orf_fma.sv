// FP32 fused multiply-add lane, result = round(A * B + C) with one rounding, or A
// unchanged for a MOV. F1 forms the radix-4 Booth partial products and reduces them
// in a carry-save tree, and aligns C beside it. F2 finishes the tree and adds the
// product and C in both orders to keep the magnitude, F3 counts leading zeros and
// normalises, and F4 rounds and packs. Special results are decided in F1.
module orf_fma (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_mov,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        result_valid,
  output logic [31:0] result
);

  localparam logic [31:0] QuietNan = 32'h7FC00000;
  localparam logic [30:0] Infinity = 31'h7F800000;

  // Rows that F1 hands to F2 out of the 13 partial products
  localparam int TreeRows = 3;

  // Booth bias (2^25 + 2^27 + ... + 2^49) doubled into the window, negated for P and
  // for -P plus the 2 that the two inverted product vectors need
  localparam logic [75:0] PlusBias = 76'hFFFFFFAAAAAAC000000;
  localparam logic [75:0] MinusBias = 76'h5555554000002;

  // F1 unpack
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic [23:0] c_unpacked;

  orf_fma_unpack u_unpack_a (
    .operand     (in_a[30:0]),
    .exponent    (a_exponent),
    .zero        (a_zero),
    .inf         (a_inf),
    .nan         (a_nan),
    .significand ()
  );

  orf_fma_unpack u_unpack_b (
    .operand     (in_b[30:0]),
    .exponent    (b_exponent),
    .zero        (b_zero),
    .inf         (b_inf),
    .nan         (b_nan),
    .significand ()
  );

  orf_fma_unpack u_unpack_c (
    .operand     (in_c[30:0]),
    .exponent    (c_exponent),
    .zero        (c_zero),
    .inf         (c_inf),
    .nan         (c_nan),
    .significand (c_unpacked)
  );

  // F1 signs and special results
  logic        product_sign;
  logic        addend_sign;
  logic        product_zero;
  logic        product_inf;
  logic        invalid;
  logic        special;
  logic [31:0] special_value;

  assign product_sign = in_a[31] ^ in_b[31];
  assign addend_sign = in_c[31];
  assign product_zero = a_zero | b_zero;
  assign product_inf = a_inf | b_inf;
  assign invalid = a_nan | b_nan | c_nan | (product_inf & product_zero) | (product_inf & c_inf & (product_sign ^ addend_sign));
  assign special = in_mov | invalid | product_inf | c_inf | (product_zero & c_zero);

  always_comb begin
    if (in_mov) begin
      special_value = in_a;
    end else if (invalid) begin
      special_value = QuietNan;
    end else if (product_inf) begin
      special_value = {product_sign, Infinity};
    end else if (c_inf) begin
      special_value = {addend_sign, Infinity};
    end else begin
      special_value = {product_sign & addend_sign, 31'd0};
    end
  end

  // F1 shift and exponent base
  // C is placed with its LSB at window bit 51 - shift. A shift of 0 or less keeps C at
  // the top, where the product (at most bit 48) only adds sticky bits, and one above
  // 75 takes all of C below the window.
  logic signed [10:0] product_exponent;
  logic signed [10:0] shift;
  logic               addend_on_top;
  logic               addend_below;
  logic signed [10:0] exponent_base;

  assign product_exponent = 11'(a_exponent) + 11'(b_exponent) - 11'sd100;
  assign shift = product_exponent - 11'(c_exponent);
  assign addend_on_top = product_zero | (shift <= 11'sd0);
  assign addend_below = shift > 11'sd75;
  assign exponent_base = (addend_on_top & ~c_zero) ? 11'(c_exponent) : product_exponent;

  // F1 addend alignment
  // The shifter and the sticky mask take the low bits of the shift at once, and the
  // two range checks only pick the result, to keep the compares off the shifter.
  // C bit i leaves the window when the shift exceeds 51 + i.
  logic [23:0] c_significand;
  logic [74:0] addend_shifted;
  logic [23:0] below_window;
  logic        shifted_sticky;
  logic [74:0] addend_window;
  logic        addend_sticky;

  assign c_significand = c_zero ? 24'd0 : c_unpacked;
  assign addend_shifted = 75'({c_significand, 51'd0} >> shift[6:0]);

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_below
    assign below_window[bit_index] = shift[6:0] > 7'(51 + bit_index);
  end

  assign shifted_sticky = |(c_significand & below_window);

  always_comb begin
    if (addend_on_top) begin
      addend_window = {c_significand, 51'd0};
      addend_sticky = 1'b0;
    end else if (addend_below) begin
      addend_window = '0;
      addend_sticky = |c_significand;
    end else begin
      addend_window = addend_shifted;
      addend_sticky = shifted_sticky;
    end
  end

  // F1 partial products and first tree levels
  // The hidden bits are taken as 1 to keep the exponent checks off the multiplier. The
  // rows of a zero or subnormal A or B are cleared after the tree instead, and F2 then
  // drops the Booth bias too.
  logic [49:0] partial_products [13];
  logic [49:0] tree_rows [TreeRows];
  logic [49:0] kept_rows [TreeRows];

  orf_fma_booth u_booth (
    .multiplicand ({1'b1, in_a[22:0]}),
    .multiplier   ({1'b1, in_b[22:0]}),
    .rows         (partial_products)
  );

  orf_fma_compress #(
    .Width      (50),
    .InputRows  (13),
    .OutputRows (TreeRows)
  ) u_tree_f1 (
    .in_rows  (partial_products),
    .out_rows (tree_rows)
  );

  for (genvar row = 0; row < TreeRows; row++) begin : g_kept
    assign kept_rows[row] = product_zero ? '0 : tree_rows[row];
  end

  // F1 registers
  logic               f1_valid;
  logic [49:0]        f1_tree_rows [TreeRows];
  logic [74:0]        f1_addend;
  logic               f1_product_zero;
  logic               f1_subtract;
  logic signed [10:0] f1_exponent_base;
  logic               f1_product_sign;
  logic               f1_addend_sign;
  logic               f1_special;
  logic [31:0]        f1_special_value;

  always_ff @(posedge clk) begin
    f1_valid <= in_valid;
  end

  // Bits of C below the window are jammed into window bit 0, which lies below the
  // product, so they keep the sum strictly between its neighbours for rounding.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      f1_tree_rows <= kept_rows;
      f1_addend <= {addend_window[74:1], addend_window[0] | addend_sticky};
      f1_product_zero <= product_zero;
      f1_subtract <= product_sign ^ addend_sign;
      f1_exponent_base <= exponent_base;
      f1_product_sign <= product_sign;
      f1_addend_sign <= addend_sign;
      f1_special <= special;
      f1_special_value <= special_value;
    end
  end

  // F2 product tree to a sum and a carry vector
  logic [49:0] product_vectors [2];
  logic [75:0] product_sum;
  logic [75:0] product_carry;

  orf_fma_compress #(
    .Width      (50),
    .InputRows  (TreeRows),
    .OutputRows (2)
  ) u_tree_f2 (
    .in_rows  (f1_tree_rows),
    .out_rows (product_vectors)
  );

  assign product_sum = {25'd0, product_vectors[0], 1'b0};
  assign product_carry = {25'd0, product_vectors[1], 1'b0};

  // F2 bias removal, giving P and -P as vector pairs in the window
  logic [75:0] plus_bias;
  logic [75:0] minus_bias;
  logic [75:0] plus_sum;
  logic [75:0] plus_carry;
  logic [75:0] minus_sum;
  logic [75:0] minus_carry;

  assign plus_bias = f1_product_zero ? '0 : PlusBias;
  assign minus_bias = f1_product_zero ? 76'd2 : MinusBias;

  orf_fma_csa #(
    .Width (76)
  ) u_plus_bias (
    .first  (product_sum),
    .second (product_carry),
    .third  (plus_bias),
    .sum    (plus_sum),
    .carry  (plus_carry)
  );

  orf_fma_csa #(
    .Width (76)
  ) u_minus_bias (
    .first  (~product_sum),
    .second (~product_carry),
    .third  (minus_bias),
    .sum    (minus_sum),
    .carry  (minus_carry)
  );

  // F2 forward sum, P + C or P - C
  logic [75:0] addend_operand;
  logic [75:0] forward_sum_vector;
  logic [75:0] forward_carry_vector;
  logic [75:0] forward_sum;

  assign addend_operand = f1_subtract ? ~{1'b0, f1_addend} : {1'b0, f1_addend};

  orf_fma_csa #(
    .Width (76)
  ) u_forward (
    .first  (plus_sum),
    .second (plus_carry),
    .third  (addend_operand),
    .sum    (forward_sum_vector),
    .carry  (forward_carry_vector)
  );

  assign forward_sum = forward_sum_vector + forward_carry_vector + 76'(f1_subtract);

  // F2 reverse difference, C - P
  logic [75:0] reverse_sum_vector;
  logic [75:0] reverse_carry_vector;
  logic [74:0] reverse_difference;

  orf_fma_csa #(
    .Width (76)
  ) u_reverse (
    .first  (minus_sum),
    .second (minus_carry),
    .third  ({1'b0, f1_addend}),
    .sum    (reverse_sum_vector),
    .carry  (reverse_carry_vector)
  );

  assign reverse_difference = 75'(reverse_sum_vector + reverse_carry_vector);

  // F2 magnitude
  logic        negative;
  logic [74:0] magnitude;

  assign negative = f1_subtract & forward_sum[75];
  assign magnitude = negative ? reverse_difference : forward_sum[74:0];

  // F2 registers
  logic               f2_valid;
  logic [74:0]        f2_magnitude;
  logic               f2_sign;
  logic signed [10:0] f2_exponent_base;
  logic signed [10:0] f2_exponent_base_up;
  logic               f2_special;
  logic [31:0]        f2_special_value;

  always_ff @(posedge clk) begin
    f2_valid <= f1_valid;
  end

  always_ff @(posedge clk) begin
    if (f1_valid) begin
      f2_magnitude <= magnitude;
      f2_sign <= negative ? f1_addend_sign : f1_product_sign;
      f2_exponent_base <= f1_exponent_base;
      f2_exponent_base_up <= f1_exponent_base + 11'sd1;
      f2_special <= f1_special;
      f2_special_value <= f1_special_value;
    end
  end

  // F3 leading zeros and normalising shift
  logic [6:0]  leading_zeros;
  logic        magnitude_zero;
  logic [73:0] normalised;

  orf_fma_lzc u_lzc (
    .value ({f2_magnitude, 53'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  assign normalised = 74'(f2_magnitude << leading_zeros);

  // F3 exponent, with and without a carry out of the rounding
  logic signed [10:0] exponent;
  logic signed [10:0] exponent_up;

  assign exponent = f2_exponent_base - 11'(leading_zeros);
  assign exponent_up = f2_exponent_base_up - 11'(leading_zeros);

  // F3 registers
  logic        f3_valid;
  logic [73:0] f3_normalised;
  logic [7:0]  f3_exponent;
  logic [7:0]  f3_exponent_up;
  logic        f3_overflow;
  logic        f3_overflow_up;
  logic        f3_underflow;
  logic        f3_underflow_up;
  logic        f3_zero;
  logic        f3_sign;
  logic        f3_special;
  logic [31:0] f3_special_value;

  always_ff @(posedge clk) begin
    f3_valid <= f2_valid;
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      f3_normalised <= normalised;
      f3_exponent <= exponent[7:0];
      f3_exponent_up <= exponent_up[7:0];
      f3_overflow <= exponent >= 11'sd255;
      f3_overflow_up <= exponent_up >= 11'sd255;
      f3_underflow <= exponent <= 11'sd0;
      f3_underflow_up <= exponent_up <= 11'sd0;
      f3_zero <= magnitude_zero;
      f3_sign <= f2_sign;
      f3_special <= f2_special;
      f3_special_value <= f2_special_value;
    end
  end

  // F4 round to nearest even
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic        carry_out;

  assign round_bit = f3_normalised[50];
  assign sticky = |f3_normalised[49:0];
  assign round_up = round_bit & (sticky | f3_normalised[51]);
  assign rounded = {1'b0, f3_normalised[73:51]} + 24'(round_up);
  assign carry_out = rounded[23];

  // F4 range and pack
  logic [7:0] exponent_field;
  logic       overflow;
  logic       underflow;

  assign exponent_field = carry_out ? f3_exponent_up : f3_exponent;
  assign overflow = carry_out ? f3_overflow_up : f3_overflow;
  assign underflow = carry_out ? f3_underflow_up : f3_underflow;

  always_comb begin
    if (f3_special) begin
      result = f3_special_value;
    end else if (f3_zero) begin
      result = 32'd0;
    end else if (underflow) begin
      result = {f3_sign, 31'd0};
    end else if (overflow) begin
      result = {f3_sign, Infinity};
    end else begin
      result = {f3_sign, exponent_field, rounded[22:0]};
    end
  end

  assign result_valid = f3_valid;

endmodule
