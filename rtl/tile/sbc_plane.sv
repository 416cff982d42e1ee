// Plane evaluator: int16 offset times FP32 scale plus FP32 bias, rounded once in a chosen direction.
module sbc_plane (
  input  logic        clk_e4,
  input  logic        clk_e5,
  input  logic        clk_e6,
  input  logic        clk_e7,
  input  logic        clk_e8,
  input  logic [15:0] offset,
  input  logic [31:0] scale,
  input  logic [31:0] bias,
  input  logic        round_up,      // 0 rounds toward minus infinity
  output logic [31:0] result
);

  // Booth sign-extension constant, minus the sum of 2^(25+2i) for i = 0..7, modulo 2^40
  localparam logic [39:0] SIGN_CONSTANT = 40'h55_5600_0000;

  // ====================================================================
  // E4 STAGE: OPERAND DECODE, BOOTH ROWS, CARRY-SAVE TREE, EXPONENTS
  // ====================================================================

  // operand fields
  logic         scale_sign;
  logic [7:0]   scale_field;
  logic         scale_field_zero;
  logic         scale_field_ones;
  logic         scale_fraction_zero;
  logic [23:0]  scale_mantissa;
  logic [7:0]   scale_exponent;
  logic         bias_sign;
  logic [7:0]   bias_field;
  logic         bias_field_zero;
  logic         bias_field_ones;
  logic         bias_fraction_zero;
  logic [23:0]  bias_mantissa;
  logic [7:0]   bias_exponent;
  logic         offset_zero;

  assign scale_sign = scale[31];
  assign scale_field = scale[30:23];
  assign scale_field_zero = (scale_field == 8'h00);
  assign scale_field_ones = (scale_field == 8'hFF);
  assign scale_fraction_zero = (scale[22:0] == 23'd0);
  assign scale_mantissa = {~scale_field_zero, scale[22:0]};
  assign scale_exponent = scale_field_zero ? 8'd1 : scale_field;
  assign bias_sign = bias[31];
  assign bias_field = bias[30:23];
  assign bias_field_zero = (bias_field == 8'h00);
  assign bias_field_ones = (bias_field == 8'hFF);
  assign bias_fraction_zero = (bias[22:0] == 23'd0);
  assign bias_mantissa = {~bias_field_zero, bias[22:0]};
  assign bias_exponent = bias_field_zero ? 8'd1 : bias_field;
  assign offset_zero = (offset == 16'd0);

  // special operands
  logic scale_nan;
  logic scale_inf;
  logic bias_nan;
  logic bias_inf;
  logic product_sign;
  logic product_inf;
  logic result_nan;
  logic result_inf;
  logic special_d4;
  logic special_sign_d4;
  logic effective_subtract_d4;
  logic zero_sign_d4;

  assign scale_nan = scale_field_ones & ~scale_fraction_zero;
  assign scale_inf = scale_field_ones & scale_fraction_zero;
  assign bias_nan = bias_field_ones & ~bias_fraction_zero;
  assign bias_inf = bias_field_ones & bias_fraction_zero;
  assign product_sign = offset[15] ^ scale_sign;
  assign product_inf = scale_inf & ~offset_zero;
  assign result_nan = scale_nan | bias_nan | (scale_inf & offset_zero) | (product_inf & bias_inf & (product_sign ^ bias_sign));
  assign result_inf = product_inf | bias_inf;
  assign special_d4 = result_nan | result_inf;
  assign special_sign_d4 = result_nan ? ~round_up : (product_inf ? product_sign : bias_sign);
  assign effective_subtract_d4 = product_sign ^ bias_sign;

  // An exact zero keeps the sign its terms share, otherwise it is -0 when rounding down.
  assign zero_sign_d4 = effective_subtract_d4 ? ~round_up : product_sign;

  // Booth radix-4 digits of the offset magnitude. The digits of a negative offset are negated
  // instead of negating the offset, so -32768 needs no extra bit.
  logic [16:0] offset_extended;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_negative;
  logic [25:0] row [0:7];
  logic [39:0] row_placed [0:8];

  assign offset_extended = {offset, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic [24:0] row_magnitude;

    assign digit_one[i] = offset_extended[2*i+1] ^ offset_extended[2*i];
    assign digit_two[i] = (offset_extended[2*i+2] & ~offset_extended[2*i+1] & ~offset_extended[2*i]) | (~offset_extended[2*i+2] & offset_extended[2*i+1] & offset_extended[2*i]);
    assign digit_negative[i] = offset_extended[2*i+2] ^ offset[15];
    assign row_magnitude = ({25{digit_one[i]}} & {1'b0, scale_mantissa}) | ({25{digit_two[i]}} & {scale_mantissa, 1'b0});
    assign row[i] = {digit_negative[i], row_magnitude ^ {25{digit_negative[i]}}};
    assign row_placed[i] = 40'({~row[i][25], row[i][24:0]}) << (2 * i);
  end

  // negation increments and sign-extension constant share one row
  logic [39:0] negate_bits;

  for (genvar i = 0; i < 8; i++) begin : g_negate
    assign negate_bits[2*i] = digit_negative[i];
    assign negate_bits[2*i+1] = 1'b0;
  end
  assign negate_bits[39:16] = 24'd0;
  assign row_placed[8] = negate_bits | SIGN_CONSTANT;

  // carry-save tree, nine rows to two
  logic [39:0] level1_sum [0:2];
  logic [39:0] level1_carry [0:2];
  logic [39:0] level2_sum [0:1];
  logic [39:0] level2_carry [0:1];
  logic [39:0] level3_sum;
  logic [39:0] level3_carry;
  logic [39:0] level4_sum;
  logic [39:0] level4_carry;

  for (genvar i = 0; i < 3; i++) begin : g_level1
    sbc_plane_csa u_csa (
      .a     (row_placed[3*i]),
      .b     (row_placed[3*i+1]),
      .c     (row_placed[3*i+2]),
      .sum   (level1_sum[i]),
      .carry (level1_carry[i])
    );
  end

  sbc_plane_csa u_level2_0 (
    .a     (level1_sum[0]),
    .b     (level1_carry[0]),
    .c     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  sbc_plane_csa u_level2_1 (
    .a     (level1_carry[1]),
    .b     (level1_sum[2]),
    .c     (level1_carry[2]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  sbc_plane_csa u_level3 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  sbc_plane_csa u_level4 (
    .a     (level3_sum),
    .b     (level3_carry),
    .c     (level2_carry[1]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // Alignment window of 67 bits. Bit 0 holds the sticky of the bias, the product sits at
  // bits 40:2 and the bias is shifted right from bits 66:43. When the bias lies more than
  // 41 bits above the product the shift is held at 0, so the product stays two empty bits
  // below the bias and only its nonzero value matters. A zero product also holds the
  // shift at 0, because the bias alone must never fall into the sticky.
  logic       product_zero;
  logic [9:0] scale_exponent_shifted;
  logic [9:0] shift_raw;           // two's complement
  logic       bias_anchor;
  logic [6:0] shift_d4;
  logic [9:0] window_exponent_d4;  // two's complement, plus 42

  assign product_zero = offset_zero | (scale_field_zero & scale_fraction_zero);
  assign scale_exponent_shifted = {2'b00, scale_exponent} + 10'd41;

  sbc_prefix_adder #(
    .WIDTH (10)
  ) u_shift_subtract (
    .a              (scale_exponent_shifted),
    .b              (~{2'b00, bias_exponent}),
    .sum            (),
    .sum_plus_one   (shift_raw)
  );

  assign bias_anchor = shift_raw[9] | product_zero;
  assign shift_d4 = bias_anchor ? 7'd0 : ((shift_raw[8:0] > 9'd66) ? 7'd66 : shift_raw[6:0]);

  // the normalize offset of 42 is added here, off the critical path
  assign window_exponent_d4 = bias_anchor ? ({2'b00, bias_exponent} + 10'd1) : ({2'b00, scale_exponent} + 10'd42);

  // E4 register
  logic [39:0] partial_sum_q4;
  logic [39:0] partial_carry_q4;
  logic [23:0] bias_mantissa_q4;
  logic [6:0]  shift_q4;
  logic [9:0]  window_exponent_q4;
  logic        product_sign_q4;
  logic        effective_subtract_q4;
  logic        zero_sign_q4;
  logic        special_q4;
  logic        special_sign_q4;
  logic        round_up_q4;

  always_ff @(posedge clk_e4) begin
    partial_sum_q4 <= level4_sum;
    partial_carry_q4 <= level4_carry;
    bias_mantissa_q4 <= bias_mantissa;
    shift_q4 <= shift_d4;
    window_exponent_q4 <= window_exponent_d4;
    product_sign_q4 <= product_sign;
    effective_subtract_q4 <= effective_subtract_d4;
    zero_sign_q4 <= zero_sign_d4;
    special_q4 <= special_d4;
    special_sign_q4 <= special_sign_d4;
    round_up_q4 <= round_up;
  end

  // ====================================================================
  // E5 STAGE: PRODUCT CARRY-PROPAGATE ADD, BIAS ALIGNMENT
  // ====================================================================

  logic [39:0] product_d5;
  logic [89:0] bias_shifted;
  logic        bias_sticky;
  logic [66:0] bias_window_d5;

  sbc_prefix_adder #(
    .WIDTH (40)
  ) u_product_adder (
    .a              (partial_sum_q4),
    .b              (partial_carry_q4),
    .sum            (product_d5),
    .sum_plus_one   ()
  );

  // bits 23:0 of the shifted bias fall below the window
  assign bias_shifted = {bias_mantissa_q4, 66'd0} >> shift_q4;
  assign bias_sticky = |bias_shifted[23:0];

  // a subtraction inverts the bias here to keep the wide select off the E6 adder input
  assign bias_window_d5 = {bias_shifted[89:24], bias_sticky} ^ {67{effective_subtract_q4}};

  // E5 register
  logic [38:0] product_q5;
  logic [66:0] bias_window_q5;
  logic [9:0]  window_exponent_q5;
  logic        product_sign_q5;
  logic        effective_subtract_q5;
  logic        zero_sign_q5;
  logic        special_q5;
  logic        special_sign_q5;
  logic        round_up_q5;

  always_ff @(posedge clk_e5) begin
    product_q5 <= product_d5[38:0];
    bias_window_q5 <= bias_window_d5;
    window_exponent_q5 <= window_exponent_q4;
    product_sign_q5 <= product_sign_q4;
    effective_subtract_q5 <= effective_subtract_q4;
    zero_sign_q5 <= zero_sign_q4;
    special_q5 <= special_q4;
    special_sign_q5 <= special_sign_q4;
    round_up_q5 <= round_up_q4;
  end

  // ====================================================================
  // E6 STAGE: SIGNED ADD OF PRODUCT AND BIAS
  // ====================================================================

  // The sum is exact except for the sticky, which stands in for a remainder strictly
  // between zero and one window step, so the true sum and the window sum lie between the
  // same two multiples of the step. A sticky needs a nonzero product of a normal scale
  // (at least 2^23 product steps) and a bias below 2^22 product steps, so the
  // sum keeps at least 2^22 product steps and every rounding and flush boundary near it is
  // a multiple of the window step. Cancellation of more than one bit needs the bias within
  // a bit of the product, where it lies wholly in the window with a zero sticky. The same
  // holds for a product moved up under a bias more than two bits above it.
  logic [67:0] product_window;
  logic [67:0] bias_operand;
  logic [67:0] sum_plain;
  logic [67:0] sum_plus_one;
  logic        product_not_less;
  logic [67:0] magnitude_d6;
  logic        sign_d6;

  assign product_window = {27'd0, product_q5, 2'b00};
  assign bias_operand = {1'b0, bias_window_q5};

  // The bias arrives inverted for a subtraction. Bit 67 of the sum plus one is then set
  // when the product is not less than the bias, and otherwise the inverted plain sum is
  // the bias minus the product.
  sbc_prefix_adder #(
    .WIDTH (68)
  ) u_bias_adder (
    .a              (product_window),
    .b              (bias_operand),
    .sum            (sum_plain),
    .sum_plus_one   (sum_plus_one)
  );

  assign product_not_less = sum_plus_one[67];
  assign magnitude_d6 = ~effective_subtract_q5 ? sum_plain : (product_not_less ? {1'b0, sum_plus_one[66:0]} : {1'b0, ~sum_plain[66:0]});
  assign sign_d6 = product_sign_q5 ^ (effective_subtract_q5 & ~product_not_less);

  // E6 register
  logic [67:0] magnitude_q6;
  logic [9:0]  window_exponent_q6;
  logic        sign_q6;
  logic        zero_sign_q6;
  logic        special_q6;
  logic        special_sign_q6;
  logic        round_up_q6;

  always_ff @(posedge clk_e6) begin
    magnitude_q6 <= magnitude_d6;
    window_exponent_q6 <= window_exponent_q5;
    sign_q6 <= sign_d6;
    zero_sign_q6 <= zero_sign_q5;
    special_q6 <= special_q5;
    special_sign_q6 <= special_sign_q5;
    round_up_q6 <= round_up_q5;
  end

  // ====================================================================
  // E7 STAGE: LEADING-ZERO COUNT AND NORMALIZE
  // ====================================================================

  logic [6:0]  leading_zeros;
  logic        magnitude_nonzero;
  logic [67:0] normalized;
  logic [10:0] low_groups;
  logic [9:0]  exponent_d7;        // two's complement

  sbc_plane_lzc u_lzc (
    .value   ({magnitude_q6, 60'd0}),
    .count   (leading_zeros),
    .nonzero (magnitude_nonzero)
  );

  // shift by the high count bits first, which the tree settles first
  logic [67:0] shift_stage [0:7];

  assign shift_stage[7] = magnitude_q6;
  for (genvar k = 6; k >= 0; k--) begin : g_normalize
    assign shift_stage[k] = leading_zeros[k] ? (shift_stage[k+1] << (1 << k)) : shift_stage[k+1];
  end
  assign normalized = shift_stage[0];

  // fold the bits below the significand into groups of four
  for (genvar g = 0; g < 11; g++) begin : g_low_groups
    assign low_groups[g] = |normalized[4*g+3:4*g];
  end

  // biased exponent of the normalized sum
  sbc_prefix_adder #(
    .WIDTH (10)
  ) u_exponent_subtract (
    .a              (window_exponent_q6),
    .b              (~{3'b000, leading_zeros}),
    .sum            (),
    .sum_plus_one   (exponent_d7)
  );

  // E7 register
  logic [23:0] significand_q7;
  logic [10:0] low_groups_q7;
  logic [9:0]  exponent_q7;
  logic        zero_q7;
  logic        sign_q7;
  logic        zero_sign_q7;
  logic        special_q7;
  logic        special_sign_q7;
  logic        round_up_q7;

  always_ff @(posedge clk_e7) begin
    significand_q7 <= normalized[67:44];
    low_groups_q7 <= low_groups;
    exponent_q7 <= exponent_d7;
    zero_q7 <= ~magnitude_nonzero;
    sign_q7 <= sign_q6;
    zero_sign_q7 <= zero_sign_q6;
    special_q7 <= special_q6;
    special_sign_q7 <= special_sign_q6;
    round_up_q7 <= round_up_q6;
  end

  // ====================================================================
  // E8 STAGE: DIRECTED ROUNDING, FLUSH, OVERFLOW AND PACK
  // ====================================================================

  logic        inexact;
  logic        away;
  logic        increment;
  logic [22:0] fraction_plus_one;
  logic [22:0] fraction_rounded;
  logic        round_carry;
  logic [7:0]  exponent_plus_one;
  logic [7:0]  exponent_rounded;
  logic        tiny;
  logic        overflow;
  logic [31:0] result_d8;

  // away from zero means up for a positive sum and down for a negative one
  assign inexact = |low_groups_q7;
  assign away = round_up_q7 ^ sign_q7;
  assign increment = inexact & away;

  // both increments start early and the late increment decision only selects
  assign fraction_plus_one = significand_q7[22:0] + 23'd1;
  assign exponent_plus_one = exponent_q7[7:0] + 8'd1;
  assign round_carry = increment & (&significand_q7);
  assign fraction_rounded = increment ? fraction_plus_one : significand_q7[22:0];
  assign exponent_rounded = round_carry ? exponent_plus_one : exponent_q7[7:0];

  // Flush is decided on the exact sum, so a tiny sum is never rounded up into range.
  assign tiny = exponent_q7[9] | (exponent_q7 == 10'd0);
  assign overflow = ~exponent_q7[9] & ((exponent_q7[8:0] > 9'd254) | ((exponent_q7[8:0] == 9'd254) & round_carry));

  always_comb begin
    if (special_q7) begin
      result_d8 = {special_sign_q7, 8'hFF, 23'd0};
    end else if (zero_q7) begin
      result_d8 = {zero_sign_q7, 31'd0};
    end else if (tiny) begin
      result_d8 = {sign_q7, 7'd0, away, 23'd0};
    end else if (overflow) begin
      result_d8 = away ? {sign_q7, 8'hFF, 23'd0} : {sign_q7, 8'hFE, 23'h7FFFFF};
    end else begin
      result_d8 = {sign_q7, exponent_rounded, fraction_rounded};
    end
  end

  // E8 register
  always_ff @(posedge clk_e8) begin
    result <= result_d8;
  end

endmodule
