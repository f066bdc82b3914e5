// Two-stage binary32 multiplier that flushes denormal operands and results to zero.
module rst_fp32_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // OPERAND FIELDS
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
  logic [23:0] a_significand;
  logic [23:0] b_significand;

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
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // SPECIAL RESULTS
  logic nan_result;
  logic infinite_result;
  logic zero_result;

  assign nan_result = a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);
  assign infinite_result = a_infinite | b_infinite;
  assign zero_result = a_zero | b_zero;

  // EXPONENT
  logic [9:0] exponent_base;

  assign exponent_base = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;

  // STICKY FROM TRAILING ZEROS
  // The product has as many trailing zeros as both significands together, so
  // the sticky bits below each rounding position are known before the sum.
  logic [4:0] a_trailing;
  logic [4:0] b_trailing;
  logic [5:0] trailing_zeros;

  always_comb begin
    a_trailing = 5'd23;
    for (int position = 22; position >= 0; position--) begin
      if (a[position]) begin
        a_trailing = 5'(position);
      end
    end
  end

  always_comb begin
    b_trailing = 5'd23;
    for (int position = 22; position >= 0; position--) begin
      if (b[position]) begin
        b_trailing = 5'(position);
      end
    end
  end

  assign trailing_zeros = {1'b0, a_trailing} + {1'b0, b_trailing};

  // PARTIAL PRODUCTS
  logic [35:0] upper_product;
  logic [35:0] lower_product;

  assign upper_product = a_significand[23:12] * b_significand;
  assign lower_product = a_significand[11:0] * b_significand;

  // FIRST STAGE REGISTERS
  logic [35:0] upper_first;
  logic [35:0] lower_first;
  logic [9:0]  exponent_base_first;
  logic        sticky_low_first;
  logic        sticky_high_first;
  logic        sign_first;
  logic        nan_first;
  logic        infinite_first;
  logic        zero_first;

  always_ff @(posedge clk) begin
    if (enable) begin
      upper_first <= upper_product;
      lower_first <= lower_product;
      exponent_base_first <= exponent_base;
      sticky_low_first <= trailing_zeros < 6'd22;
      sticky_high_first <= trailing_zeros < 6'd23;
      sign_first <= a[31] ^ b[31];
      nan_first <= nan_result;
      infinite_first <= infinite_result;
      zero_first <= zero_result;
    end
  end

  // ROUNDED SUMS
  // Both rounding positions get their half unit added in the final sum. The
  // sum rounded at bit 23 decides which one holds: when it reaches bit 47 the
  // product is taken as rounded at bit 24, which also covers a round-up to 2.
  // The largest product, (2^24 - 1)^2, stays below 2^48 with its half unit,
  // so no rounding reaches 4.
  logic [47:0] upper_aligned;
  logic [47:0] lower_aligned;
  logic [47:0] low_sum;
  logic [47:0] high_sum;
  logic [9:0]  exponent_next;

  assign upper_aligned = {upper_first, 12'd0};
  assign lower_aligned = {12'd0, lower_first};
  assign low_sum = upper_aligned + lower_aligned + 48'h000000400000;
  assign high_sum = upper_aligned + lower_aligned + 48'h000000800000;
  assign exponent_next = exponent_base_first + 10'd1;

  logic        high_range;
  logic        low_tie;
  logic        high_tie;
  logic [22:0] fraction;
  logic [9:0]  exponent;

  assign high_range = low_sum[47];
  assign low_tie = ~low_sum[22] & ~sticky_low_first;
  assign high_tie = ~high_sum[23] & ~sticky_high_first;

  always_comb begin
    if (high_range) begin
      fraction = {high_sum[46:25], high_sum[24] & ~high_tie};
      exponent = exponent_next;
    end else begin
      fraction = {low_sum[45:24], low_sum[23] & ~low_tie};
      exponent = exponent_base_first;
    end
  end

  // RESULT SELECTION
  logic        overflow;
  logic        underflow;
  logic [31:0] result;

  assign overflow = ~exponent[9] & (exponent[8:0] >= 9'd255);
  assign underflow = exponent[9] | (exponent == 10'd0);

  always_comb begin
    if (nan_first) begin
      result = 32'h7FC00000;
    end else if (infinite_first) begin
      result = {sign_first, 8'hFF, 23'd0};
    end else if (zero_first | underflow) begin
      result = {sign_first, 31'd0};
    end else if (overflow) begin
      result = {sign_first, 8'hFF, 23'd0};
    end else begin
      result = {sign_first, exponent[7:0], fraction};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (enable) begin
      product <= result;
    end
  end

endmodule
