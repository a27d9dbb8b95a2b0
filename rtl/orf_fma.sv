// FP32 fused multiply-add lane, result = round(A * B + C) with one rounding, or A
// unchanged for a MOV. F1 unpacks and forms three 24x8 partial products, F2 adds them
// into the exact product and aligns C against it in a 75-bit window, F3 adds or
// subtracts the two and counts leading zeros, and F4 normalises, rounds and packs.
// Special results (NaN, infinity, two zeros, MOV) are decided in F1 and carried along.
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
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_unpacked;
  logic [23:0] c_significand;

  orf_fma_unpack u_unpack_a (
    .operand     (in_a[30:0]),
    .exponent    (a_exponent),
    .zero        (a_zero),
    .inf         (a_inf),
    .nan         (a_nan),
    .significand (a_significand)
  );

  orf_fma_unpack u_unpack_b (
    .operand     (in_b[30:0]),
    .exponent    (b_exponent),
    .zero        (b_zero),
    .inf         (b_inf),
    .nan         (b_nan),
    .significand (b_significand)
  );

  orf_fma_unpack u_unpack_c (
    .operand     (in_c[30:0]),
    .exponent    (c_exponent),
    .zero        (c_zero),
    .inf         (c_inf),
    .nan         (c_nan),
    .significand (c_unpacked)
  );

  // Subnormal A and B are cleared in F2 with the product, off the multiplier path
  assign c_significand = c_zero ? 24'd0 : c_unpacked;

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

  // F1 alignment amount and exponent base
  // C is placed with its LSB at window bit 51 - shift. A shift of 0 or less keeps C at
  // the top, where the product (at most bit 48) only adds sticky bits.
  logic signed [10:0] product_exponent;
  logic signed [10:0] shift;
  logic               addend_on_top;
  logic [6:0]         align_amount;
  logic signed [10:0] exponent_base;

  assign product_exponent = 11'(a_exponent) + 11'(b_exponent) - 11'sd100;
  assign shift = product_exponent - 11'(c_exponent);
  assign addend_on_top = product_zero | (shift <= 11'sd0);

  always_comb begin
    if (addend_on_top) begin
      align_amount = 7'd0;
    end else if (shift > 11'sd75) begin
      align_amount = 7'd75;
    end else begin
      align_amount = shift[6:0];
    end
  end

  assign exponent_base = (addend_on_top & ~c_zero) ? 11'(c_exponent) : product_exponent;

  // F1 partial products
  logic [31:0] product_low;
  logic [31:0] product_middle;
  logic [31:0] product_high;

  assign product_low = a_significand * b_significand[7:0];
  assign product_middle = a_significand * b_significand[15:8];
  assign product_high = a_significand * b_significand[23:16];

  // F1 registers
  logic               f1_valid;
  logic [31:0]        f1_product_low;
  logic [31:0]        f1_product_middle;
  logic [31:0]        f1_product_high;
  logic               f1_product_zero;
  logic [23:0]        f1_c_significand;
  logic [6:0]         f1_align_amount;
  logic signed [10:0] f1_exponent_base;
  logic               f1_product_sign;
  logic               f1_addend_sign;
  logic               f1_special;
  logic [31:0]        f1_special_value;

  always_ff @(posedge clk) begin
    f1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      f1_product_low <= product_low;
      f1_product_middle <= product_middle;
      f1_product_high <= product_high;
      f1_product_zero <= product_zero;
      f1_c_significand <= c_significand;
      f1_align_amount <= align_amount;
      f1_exponent_base <= exponent_base;
      f1_product_sign <= product_sign;
      f1_addend_sign <= addend_sign;
      f1_special <= special;
      f1_special_value <= special_value;
    end
  end

  // F2 product
  logic [47:0] product;

  assign product = f1_product_zero ? 48'd0 : 48'(f1_product_low) + 48'({f1_product_middle, 8'd0}) + {f1_product_high, 16'd0};

  // F2 addend alignment
  logic [98:0] addend_shifted;
  logic [74:0] addend_window;
  logic        addend_sticky;

  assign addend_shifted = {f1_c_significand, 75'd0} >> f1_align_amount;
  assign addend_window = addend_shifted[98:24];
  assign addend_sticky = |addend_shifted[23:0];

  // F2 registers
  logic               f2_valid;
  logic [47:0]        f2_product;
  logic [74:0]        f2_addend;
  logic               f2_subtract;
  logic signed [10:0] f2_exponent_base;
  logic               f2_product_sign;
  logic               f2_addend_sign;
  logic               f2_special;
  logic [31:0]        f2_special_value;

  always_ff @(posedge clk) begin
    f2_valid <= f1_valid;
  end

  // Bits of C below the window are jammed into window bit 0, which lies below the
  // product, so they keep the sum strictly between its neighbours for rounding.
  always_ff @(posedge clk) begin
    if (f1_valid) begin
      f2_product <= product;
      f2_addend <= {addend_window[74:1], addend_window[0] | addend_sticky};
      f2_subtract <= f1_product_sign ^ f1_addend_sign;
      f2_exponent_base <= f1_exponent_base;
      f2_product_sign <= f1_product_sign;
      f2_addend_sign <= f1_addend_sign;
      f2_special <= f1_special;
      f2_special_value <= f1_special_value;
    end
  end

  // F3 add or subtract
  // Both differences are formed so that the magnitude needs no second negation.
  logic [75:0] product_window;
  logic [75:0] addend_operand;
  logic [75:0] forward_sum;
  logic [74:0] reverse_difference;
  logic        negative;
  logic [74:0] magnitude;

  assign product_window = {27'd0, f2_product, 1'b0};
  assign addend_operand = f2_subtract ? ~{1'b0, f2_addend} : {1'b0, f2_addend};
  assign forward_sum = product_window + addend_operand + 76'(f2_subtract);
  assign reverse_difference = f2_addend - product_window[74:0];
  assign negative = f2_subtract & forward_sum[75];
  assign magnitude = negative ? reverse_difference : forward_sum[74:0];

  // F3 leading zeros
  logic [6:0] leading_zeros;
  logic       magnitude_zero;

  orf_fma_lzc u_lzc (
    .value ({magnitude, 53'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  // F3 registers
  logic               f3_valid;
  logic [74:0]        f3_magnitude;
  logic [6:0]         f3_leading_zeros;
  logic               f3_zero;
  logic               f3_sign;
  logic signed [10:0] f3_exponent_base;
  logic               f3_special;
  logic [31:0]        f3_special_value;

  always_ff @(posedge clk) begin
    f3_valid <= f2_valid;
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      f3_magnitude <= magnitude;
      f3_leading_zeros <= leading_zeros;
      f3_zero <= magnitude_zero;
      f3_sign <= negative ? f2_addend_sign : f2_product_sign;
      f3_exponent_base <= f2_exponent_base;
      f3_special <= f2_special;
      f3_special_value <= f2_special_value;
    end
  end

  // F4 normalise
  logic [73:0] normalised;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;

  assign normalised = 74'(f3_magnitude << f3_leading_zeros);
  assign round_bit = normalised[50];
  assign sticky = |normalised[49:0];

  // F4 round to nearest even
  assign round_up = round_bit & (sticky | normalised[51]);
  assign rounded = {1'b0, normalised[73:51]} + 24'(round_up);

  // F4 exponent and range
  logic signed [10:0] exponent;
  logic               overflow;
  logic               underflow;

  assign exponent = f3_exponent_base - 11'(f3_leading_zeros) + 11'(rounded[23]);
  assign overflow = exponent >= 11'sd255;
  assign underflow = exponent <= 11'sd0;

  // F4 pack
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
      result = {f3_sign, exponent[7:0], rounded[22:0]};
    end
  end

  assign result_valid = f3_valid;

endmodule
