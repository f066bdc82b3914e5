// Two-stage binary32 adder that flushes denormal operands and results to zero.
module rst_fp32_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // OPERAND FIELDS
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_special = a_exponent == 8'd255;
  assign b_special = b_exponent == 8'd255;
  assign a_nan = a_special & (a[22:0] != 23'd0);
  assign b_nan = b_special & (b[22:0] != 23'd0);
  assign a_infinite = a_special & (a[22:0] == 23'd0);
  assign b_infinite = b_special & (b[22:0] == 23'd0);

  // denormal fraction read as zero
  assign a_fraction = a_zero ? 23'd0 : a[22:0];
  assign b_fraction = b_zero ? 23'd0 : b[22:0];

  // SPECIAL RESULTS
  logic nan_result;
  logic infinite_result;
  logic infinite_sign;

  assign nan_result = a_nan | b_nan | (a_infinite & b_infinite & (a_sign ^ b_sign));
  assign infinite_result = a_infinite | b_infinite;
  assign infinite_sign = a_infinite ? a_sign : b_sign;

  // MAGNITUDE ORDER
  logic        swap;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  exponent_difference;
  logic        large_sign;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;

  assign swap = {b_exponent, b_fraction} > {a_exponent, a_fraction};
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign exponent_difference = swap ? b_minus_a : a_minus_b;
  assign large_sign = swap ? b_sign : a_sign;
  assign large_exponent = swap ? b_exponent : a_exponent;
  assign large_significand = swap ? {~b_zero, b_fraction} : {~a_zero, a_fraction};
  assign small_significand = swap ? {~a_zero, a_fraction} : {~b_zero, b_fraction};

  // ALIGNMENT
  // The smaller significand is placed in a 26-bit window (two guard bits) and
  // every bit shifted out of the window is gathered into one sticky bit.
  logic [4:0]  shift;
  logic [25:0] window;
  logic [25:0] aligned;
  logic [25:0] lost_mask;
  logic        sticky;

  assign shift = (exponent_difference > 8'd26) ? 5'd27 : exponent_difference[4:0];
  assign window = {small_significand, 2'b00};
  assign aligned = window >> shift;
  assign lost_mask = ~(26'h3FFFFFF << shift);
  assign sticky = (window & lost_mask) != 26'd0;

  // SIGNIFICAND ADDITION
  logic        subtract;
  logic [27:0] large_term;
  logic [27:0] small_term;
  logic [27:0] raw_sum;

  assign subtract = a_sign ^ b_sign;
  assign large_term = {1'b0, large_significand, 3'b000};
  assign small_term = {1'b0, aligned, sticky};
  assign raw_sum = subtract ? large_term - small_term : large_term + small_term;

  // FIRST STAGE REGISTERS
  logic [27:0] sum_first;
  logic [7:0]  exponent_first;
  logic        sign_first;
  logic        zero_sign_first;
  logic        nan_first;
  logic        infinite_first;
  logic        infinite_sign_first;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_first <= raw_sum;
      exponent_first <= large_exponent;
      sign_first <= large_sign;
      zero_sign_first <= large_sign & ~subtract;
      nan_first <= nan_result;
      infinite_first <= infinite_result;
      infinite_sign_first <= infinite_sign;
    end
  end

  // ROUNDING PATH
  // Sums with the leading one at bit 27, 26 or 25 may carry discarded bits and
  // are rounded here. A lower leading one only follows cancellation with an
  // exponent difference of at most one, so that sum is exact.
  logic        carry_out;
  logic        leading_at_top;
  logic [23:0] kept;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  round_exponent;
  logic [9:0]  exponent_wide;

  assign carry_out = sum_first[27];
  assign leading_at_top = sum_first[26];
  assign exponent_wide = {2'b00, exponent_first};

  always_comb begin
    if (carry_out) begin
      kept = sum_first[27:4];
      round_bit = sum_first[3];
      sticky_bit = sum_first[2:0] != 3'd0;
      round_exponent = exponent_wide + 10'd1;
    end else if (leading_at_top) begin
      kept = sum_first[26:3];
      round_bit = sum_first[2];
      sticky_bit = sum_first[1:0] != 2'd0;
      round_exponent = exponent_wide;
    end else begin
      kept = sum_first[25:2];
      round_bit = sum_first[1];
      sticky_bit = sum_first[0];
      round_exponent = exponent_wide - 10'd1;
    end
  end

  assign round_up = round_bit & (sticky_bit | kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};

  logic [9:0]  final_round_exponent;
  logic [22:0] round_fraction;
  logic        round_overflow;
  logic        round_underflow;

  assign final_round_exponent = rounded[24] ? round_exponent + 10'd1 : round_exponent;
  assign round_fraction = rounded[24] ? 23'd0 : rounded[22:0];
  assign round_overflow = final_round_exponent >= 10'd255;
  assign round_underflow = final_round_exponent[9] | (final_round_exponent == 10'd0);

  // NORMALIZATION PATH
  logic [4:0]  leading_zeros;
  logic [26:0] normalized;
  logic [9:0]  normal_exponent;
  logic        normal_underflow;
  logic        sum_zero;

  always_comb begin
    leading_zeros = 5'd27;
    for (int position = 0; position < 27; position++) begin
      if (sum_first[position]) begin
        leading_zeros = 5'(26 - position);
      end
    end
  end

  assign normalized = sum_first[26:0] << leading_zeros;
  assign normal_exponent = exponent_wide - {5'd0, leading_zeros};
  assign normal_underflow = normal_exponent[9] | (normal_exponent == 10'd0);
  assign sum_zero = sum_first == 28'd0;

  // RESULT SELECTION
  logic        rounding_path;
  logic [31:0] result;

  assign rounding_path = sum_first[27:25] != 3'd0;

  always_comb begin
    if (nan_first) begin
      result = 32'h7FC00000;
    end else if (infinite_first) begin
      result = {infinite_sign_first, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {zero_sign_first, 31'd0};
    end else if (rounding_path) begin
      if (round_overflow) begin
        result = {sign_first, 8'hFF, 23'd0};
      end else if (round_underflow) begin
        result = {sign_first, 31'd0};
      end else begin
        result = {sign_first, final_round_exponent[7:0], round_fraction};
      end
    end else if (normal_underflow) begin
      result = {sign_first, 31'd0};
    end else begin
      result = {sign_first, normal_exponent[7:0], normalized[25:3]};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (enable) begin
      sum <= result;
    end
  end

endmodule
