// Eight-stage binary32 reciprocal by radix-4 restoring division.
module rst_fp32_recip (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  output logic [31:0] reciprocal
);

  localparam int DIVIDE_STAGES = 6;
  localparam int DIGITS_PER_STAGE = 2;
  localparam int QUOTIENT_BITS = 2 * DIGITS_PER_STAGE * DIVIDE_STAGES;

  // OPERAND FIELDS
  logic [7:0]  input_exponent;
  logic        input_zero;
  logic        input_special;
  logic        input_nan;
  logic        input_infinite;
  logic        power_of_two;
  logic [23:0] divisor;
  logic [25:0] divisor_triple;
  logic [23:0] first_remainder;
  logic [8:0]  exponent_base;

  assign input_exponent = a[30:23];
  assign input_zero = input_exponent == 8'd0;
  assign input_special = input_exponent == 8'd255;
  assign input_nan = input_special & (a[22:0] != 23'd0);
  assign input_infinite = input_special & (a[22:0] == 23'd0);
  assign power_of_two = a[22:0] == 23'd0;
  assign divisor = {1'b1, a[22:0]};
  assign divisor_triple = {2'b00, divisor} + {1'b0, divisor, 1'b0};

  // The quotient 2/divisor lies in (1, 2) for every fraction but zero, so its
  // integer bit is one and the division starts from the remainder 2 - divisor
  // (2^24 - divisor in units of the last fraction bit). A power of two takes
  // no part in the division and only sets the exponent.
  assign first_remainder = 24'd0 - divisor;

  // biased exponent of 2/divisor times 2^-(exponent-127+1)
  assign exponent_base = 9'd253 - {1'b0, input_exponent};

  // OPERAND STAGE
  logic [23:0] remainder_operand;
  logic [22:0] fraction_operand;
  logic [25:0] triple_operand;
  logic [8:0]  exponent_operand;
  logic        sign_operand;
  logic        nan_operand;
  logic        infinite_operand;
  logic        zero_operand;
  logic        power_operand;

  always_ff @(posedge clk) begin
    if (enable) begin
      remainder_operand <= first_remainder;
      fraction_operand <= a[22:0];
      triple_operand <= divisor_triple;
      exponent_operand <= exponent_base;
      sign_operand <= a[31];
      nan_operand <= input_nan;
      infinite_operand <= input_infinite;
      zero_operand <= input_zero;
      power_operand <= power_of_two;
    end
  end

  // DIVISION STAGES
  // Each stage takes two radix-4 digits, so the six stages deliver the 23
  // fraction bits of the quotient and its round bit.
  for (genvar stage = 1; stage <= DIVIDE_STAGES; stage++) begin : division
    localparam int WIDTH = 2 * DIGITS_PER_STAGE * stage;

    logic [23:0]      remainder_in;
    logic [22:0]      fraction_in;
    logic [25:0]      triple_in;
    logic [8:0]       exponent_in;
    logic             sign_in;
    logic             nan_in;
    logic             infinite_in;
    logic             zero_in;
    logic             power_in;

    if (stage == 1) begin : first
      assign remainder_in = remainder_operand;
      assign fraction_in = fraction_operand;
      assign triple_in = triple_operand;
      assign exponent_in = exponent_operand;
      assign sign_in = sign_operand;
      assign nan_in = nan_operand;
      assign infinite_in = infinite_operand;
      assign zero_in = zero_operand;
      assign power_in = power_operand;
    end else begin : later
      assign remainder_in = division[stage - 1].remainder;
      assign fraction_in = division[stage - 1].divisor_copy.fraction;
      assign triple_in = division[stage - 1].divisor_copy.triple;
      assign exponent_in = division[stage - 1].exponent;
      assign sign_in = division[stage - 1].sign;
      assign nan_in = division[stage - 1].nan;
      assign infinite_in = division[stage - 1].infinite;
      assign zero_in = division[stage - 1].zero;
      assign power_in = division[stage - 1].power;
    end

    // digit recurrence, first digit in the upper bits
    logic [23:0]                   partial [0:DIGITS_PER_STAGE];
    logic [2*DIGITS_PER_STAGE-1:0] digits;

    assign partial[0] = remainder_in;

    for (genvar step = 1; step <= DIGITS_PER_STAGE; step++) begin : steps
      rst_fp32_recip_step step_unit (
        .remainder      (partial[step - 1]),
        .divisor        ({1'b1, fraction_in}),
        .divisor_triple (triple_in),
        .digit          (digits[2 * (DIGITS_PER_STAGE - step) +: 2]),
        .next_remainder (partial[step])
      );
    end

    // stage registers
    logic [23:0]      remainder;
    logic [8:0]       exponent;
    logic             sign;
    logic             nan;
    logic             infinite;
    logic             zero;
    logic             power;
    logic [WIDTH-1:0] quotient;

    if (stage == 1) begin : first_quotient
      always_ff @(posedge clk) begin
        if (enable) begin
          quotient <= digits;
        end
      end
    end else begin : later_quotient
      always_ff @(posedge clk) begin
        if (enable) begin
          quotient <= {division[stage - 1].quotient, digits};
        end
      end
    end

    // the last stage no longer needs the divisor
    if (stage < DIVIDE_STAGES) begin : divisor_copy
      logic [22:0] fraction;
      logic [25:0] triple;

      always_ff @(posedge clk) begin
        if (enable) begin
          fraction <= fraction_in;
          triple <= triple_in;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        remainder <= partial[DIGITS_PER_STAGE];
        exponent <= exponent_in;
        sign <= sign_in;
        nan <= nan_in;
        infinite <= infinite_in;
        zero <= zero_in;
        power <= power_in;
      end
    end
  end

  // ROUNDING
  // The remainder left after the last digit gives the sticky bit.
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [23:0]              last_remainder;
  logic [8:0]               exponent_last;
  logic                     sign_last;
  logic                     nan_last;
  logic                     infinite_last;
  logic                     zero_last;
  logic                     power_last;

  assign quotient = division[DIVIDE_STAGES].quotient;
  assign last_remainder = division[DIVIDE_STAGES].remainder;
  assign exponent_last = division[DIVIDE_STAGES].exponent;
  assign sign_last = division[DIVIDE_STAGES].sign;
  assign nan_last = division[DIVIDE_STAGES].nan;
  assign infinite_last = division[DIVIDE_STAGES].infinite;
  assign zero_last = division[DIVIDE_STAGES].zero;
  assign power_last = division[DIVIDE_STAGES].power;

  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [22:0] rounded;
  logic [8:0]  exponent_result;
  logic [22:0] fraction_result;

  // 2/divisor stays below 2 - 2^-23 for a fraction above zero, so rounding
  // never carries out of the fraction.
  assign round_bit = quotient[0];
  assign sticky = last_remainder != 24'd0;
  assign round_up = round_bit & (sticky | quotient[1]);
  assign rounded = quotient[23:1] + {22'd0, round_up};

  // a power of two takes the next exponent and a zero fraction
  assign exponent_result = power_last ? exponent_last + 9'd1 : exponent_last;
  assign fraction_result = power_last ? 23'd0 : rounded;

  // RESULT SELECTION
  logic        underflow;
  logic [31:0] result;

  assign underflow = exponent_result[8] | (exponent_result == 9'd0);

  always_comb begin
    if (nan_last) begin
      result = 32'h7FC00000;
    end else if (zero_last) begin
      result = {sign_last, 8'hFF, 23'd0};
    end else if (infinite_last | underflow) begin
      result = {sign_last, 31'd0};
    end else begin
      result = {sign_last, exponent_result[7:0], fraction_result};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (enable) begin
      reciprocal <= result;
    end
  end

endmodule
