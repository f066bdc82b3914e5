// Self-checking unit testbench for the binary32 adder, multiplier and reciprocal.
module rst_fp32_tb;

  localparam int ADD_LATENCY = 2;
  localparam int MUL_LATENCY = 2;
  localparam int RECIP_LATENCY = 8;
  localparam int CYCLES = 280000;
  localparam int MINIMUM_OPERATIONS = 200000;
  localparam int REPORT_LIMIT = 10;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // CLOCK AND WATCHDOG
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #(CYCLES + 1000);
    $display("BENCH FAIL watchdog expired");
    $fatal(1, "watchdog");
  end

  // DEVICES UNDER TEST
  logic        add_enable = 1'b0;
  logic        mul_enable = 1'b0;
  logic        recip_enable = 1'b0;
  logic [31:0] add_a = 32'd0;
  logic [31:0] add_b = 32'd0;
  logic [31:0] mul_a = 32'd0;
  logic [31:0] mul_b = 32'd0;
  logic [31:0] recip_a = 32'd0;
  logic [31:0] sum;
  logic [31:0] product;
  logic [31:0] reciprocal;

  rst_fp32_add add_unit (
    .clk    (clk),
    .enable (add_enable),
    .a      (add_a),
    .b      (add_b),
    .sum    (sum)
  );

  rst_fp32_mul mul_unit (
    .clk     (clk),
    .enable  (mul_enable),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  rst_fp32_recip recip_unit (
    .clk        (clk),
    .enable     (recip_enable),
    .a          (recip_a),
    .reciprocal (reciprocal)
  );

  // RANDOM NUMBERS
  // A bench-owned xorshift generator gives the same stream in every simulator.
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic logic [31:0] random_word();
    logic [63:0] value;
    value = next_random();
    return value[63:32];
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = next_random();
    return int'(value[62:31] % limit);
  endfunction

  function automatic logic random_bit();
    logic [63:0] value;
    value = next_random();
    return value[40];
  endfunction

  // REFERENCE ARITHMETIC
  // Operands are read as doubles after flushing denormals, the operation is
  // done in double precision, and the double is rounded to binary32 here with
  // round to nearest even and an unbounded exponent.
  localparam int CLASS_TIE = 0;
  localparam int CLASS_CARRY = 1;
  localparam int CLASS_OVERFLOW = 2;
  localparam int CLASS_FLUSH = 3;
  localparam int CLASS_LIFTED = 4;
  localparam int CLASS_EXACT_ZERO = 5;
  localparam int CLASS_NAN = 6;
  localparam int CLASS_INFINITE = 7;
  localparam int CLASS_ZERO_OPERAND = 8;
  localparam int CLASS_DENORMAL_OPERAND = 9;
  localparam int CLASS_MIN_NORMAL = 10;
  localparam int CLASS_POWER_OF_TWO = 11;
  localparam int CLASSES = 12;

  logic [CLASSES-1:0] reference_class;

  function automatic logic is_nan(logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic is_infinite(logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  function automatic logic is_zero(logic [31:0] value);
    return value[30:23] == 8'd0;
  endfunction

  function automatic real to_real(logic [31:0] value);
    logic [10:0] exponent;
    if (is_zero(value)) begin
      return $bitstoreal({value[31], 63'd0});
    end
    exponent = {3'b000, value[30:23]} + 11'd896;
    return $bitstoreal({value[31], exponent, value[22:0], 29'd0});
  endfunction

  function automatic logic [31:0] round_single(real value);
    logic [63:0] bits;
    logic [52:0] significand;
    logic [24:0] kept;
    logic        round_bit;
    logic        sticky;
    int          exponent;
    logic        below_normal;
    bits = $realtobits(value);
    if (bits[62:52] == 11'd0) begin
      reference_class[CLASS_EXACT_ZERO] = 1'b1;
      return {bits[63], 31'd0};
    end
    exponent = int'(bits[62:52]) - 1023;
    significand = {1'b1, bits[51:0]};
    kept = {1'b0, significand[52:29]};
    round_bit = significand[28];
    sticky = significand[27:0] != 28'd0;
    below_normal = exponent < -126;
    if (round_bit && !sticky) begin
      reference_class[CLASS_TIE] = 1'b1;
    end
    if (round_bit && (sticky || kept[0])) begin
      kept = kept + 25'd1;
    end
    if (kept[24]) begin
      reference_class[CLASS_CARRY] = 1'b1;
      kept = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent > 127) begin
      reference_class[CLASS_OVERFLOW] = 1'b1;
      return {bits[63], 8'hFF, 23'd0};
    end
    if (exponent < -126) begin
      reference_class[CLASS_FLUSH] = 1'b1;
      return {bits[63], 31'd0};
    end
    if (below_normal) begin
      reference_class[CLASS_LIFTED] = 1'b1;
    end
    if (exponent == -126) begin
      reference_class[CLASS_MIN_NORMAL] = 1'b1;
    end
    return {bits[63], 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic void note_operand(logic [31:0] value);
    if (is_zero(value)) begin
      reference_class[CLASS_ZERO_OPERAND] = 1'b1;
      if (value[22:0] != 23'd0) begin
        reference_class[CLASS_DENORMAL_OPERAND] = 1'b1;
      end
    end
  endfunction

  function automatic logic [31:0] reference_add(logic [31:0] a, logic [31:0] b);
    real exact;
    reference_class = '0;
    note_operand(a);
    note_operand(b);
    if (is_nan(a) || is_nan(b) || (is_infinite(a) && is_infinite(b) && (a[31] != b[31]))) begin
      reference_class[CLASS_NAN] = 1'b1;
      return QUIET_NAN;
    end
    if (is_infinite(a) || is_infinite(b)) begin
      reference_class[CLASS_INFINITE] = 1'b1;
      return is_infinite(a) ? {a[31], 8'hFF, 23'd0} : {b[31], 8'hFF, 23'd0};
    end
    exact = to_real(a) + to_real(b);
    if (exact == 0.0) begin
      reference_class[CLASS_EXACT_ZERO] = 1'b1;
      return {a[31] & b[31], 31'd0};
    end
    return round_single(exact);
  endfunction

  function automatic logic [31:0] reference_mul(logic [31:0] a, logic [31:0] b);
    logic sign;
    reference_class = '0;
    note_operand(a);
    note_operand(b);
    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b) || (is_infinite(a) && is_zero(b)) || (is_zero(a) && is_infinite(b))) begin
      reference_class[CLASS_NAN] = 1'b1;
      return QUIET_NAN;
    end
    if (is_infinite(a) || is_infinite(b)) begin
      reference_class[CLASS_INFINITE] = 1'b1;
      return {sign, 8'hFF, 23'd0};
    end
    if (is_zero(a) || is_zero(b)) begin
      return {sign, 31'd0};
    end
    return round_single(to_real(a) * to_real(b));
  endfunction

  function automatic logic [31:0] reference_recip(logic [31:0] a);
    reference_class = '0;
    note_operand(a);
    if (is_nan(a)) begin
      reference_class[CLASS_NAN] = 1'b1;
      return QUIET_NAN;
    end
    if (is_zero(a)) begin
      return {a[31], 8'hFF, 23'd0};
    end
    if (is_infinite(a)) begin
      reference_class[CLASS_INFINITE] = 1'b1;
      return {a[31], 31'd0};
    end
    if (a[22:0] == 23'd0) begin
      reference_class[CLASS_POWER_OF_TWO] = 1'b1;
    end
    return round_single(1.0 / to_real(a));
  endfunction

  // OPERAND GENERATION
  function automatic logic [31:0] pack(logic sign, int exponent, logic [22:0] fraction);
    int clamped;
    clamped = exponent < 0 ? 0 : (exponent > 255 ? 255 : exponent);
    return {sign, 8'(clamped), fraction};
  endfunction

  function automatic logic [22:0] random_fraction();
    logic [63:0] value;
    int          shift;
    value = next_random();
    shift = random_below(24);
    case (random_below(8))
      0: return 23'd0;
      1: return 23'h7FFFFF;
      2: return value[22:0] & (23'h7FFFFF << shift);
      3: return value[22:0] >> shift;
      4: return 23'h7FFFFF ^ (23'd1 << random_below(23));
      5: return 23'd1 << random_below(23);
      default: return value[22:0];
    endcase
  endfunction

  function automatic logic [31:0] special_operand();
    logic sign;
    sign = random_bit();
    case (random_below(14))
      0: return {sign, 31'd0};
      1: return {sign, 8'd0, 23'd1};
      2: return {sign, 8'd0, 23'h7FFFFF};
      3: return {sign, 8'd0, random_fraction() | 23'd1};
      4: return {sign, 8'hFF, 23'd0};
      5: return QUIET_NAN;
      6: return {sign, 8'hFF, 23'd1};
      7: return {sign, 8'hFF, random_fraction() | 23'h400000};
      8: return {sign, 8'd1, 23'd0};
      9: return {sign, 8'hFE, 23'h7FFFFF};
      10: return {sign, 8'd127, 23'd0};
      11: return {sign, 8'd1, random_fraction()};
      12: return {sign, 8'hFE, random_fraction()};
      default: return {sign, 8'(1 + random_below(254)), random_fraction()};
    endcase
  endfunction

  function automatic logic [31:0] random_normal();
    return pack(random_bit(), 1 + random_below(254), random_fraction());
  endfunction

  // the binary32 value nearest to a double, moved by a few units in the last place
  function automatic logic [31:0] near_value(real target);
    logic [31:0] nearest;
    nearest = round_single(target);
    return nearest + 32'(random_below(7)) - 32'd3;
  endfunction

  task automatic add_operands(output logic [31:0] a, output logic [31:0] b);
    int exponent;
    a = random_normal();
    exponent = int'(a[30:23]);
    case (random_below(12))
      0: begin
        a = random_word();
        b = random_word();
      end
      1: b = random_normal();
      2: b = pack(random_bit(), exponent + random_below(7) - 3, random_fraction());
      3: b = {~a[31], a[30:0]};
      4: b = {~a[31], a[30:0]} + 32'(random_below(9)) - 32'd4;
      5: b = pack(random_bit(), exponent - 20 - random_below(10), random_fraction());
      6: b = pack(random_bit(), exponent - 24 - random_below(2), random_bit() ? 23'd0 : 23'h400000);
      7: begin
        a = pack(random_bit(), 250 + random_below(5), random_fraction());
        b = pack(a[31], int'(a[30:23]) - random_below(26), random_fraction());
      end
      8: begin
        a = pack(random_bit(), 1 + random_below(4), random_fraction());
        b = pack(random_bit(), 1 + random_below(4), random_fraction());
      end
      9: begin
        a = special_operand();
        b = random_bit() ? special_operand() : random_normal();
      end
      10: b = special_operand();
      default: begin
        a = pack(random_bit(), exponent, 23'h7FFFFF);
        b = pack(a[31], exponent - 24 - random_below(3), random_fraction());
      end
    endcase
    if (random_bit()) begin
      {a, b} = {b, a};
    end
  endtask

  task automatic mul_operands(output logic [31:0] a, output logic [31:0] b);
    int  exponent;
    real boundary;
    a = random_normal();
    exponent = int'(a[30:23]);
    case (random_below(10))
      0: begin
        a = random_word();
        b = random_word();
      end
      1: b = pack(random_bit(), 254 - exponent + random_below(21) - 10, random_fraction());
      2: b = pack(random_bit(), 128 - exponent + random_below(5) - 2, random_fraction());
      3: b = pack(random_bit(), 381 - exponent + random_below(5) - 2, random_fraction());
      4: begin
        a = pack(random_bit(), 100 + random_below(55), random_fraction());
        case (random_below(3))
          0: boundary = 1.1754943508222875e-38;
          1: boundary = 3.4028234663852886e+38;
          default: boundary = 3.4028235677973366e+38;
        endcase
        b = near_value(boundary / to_real(a));
      end
      5: begin
        a = pack(random_bit(), exponent, a[22:0] & (23'h7FFFFF << (8 + random_below(15))));
        b = pack(random_bit(), 1 + random_below(254), random_fraction() & (23'h7FFFFF << (8 + random_below(15))));
      end
      6: begin
        a = special_operand();
        b = random_bit() ? special_operand() : random_normal();
      end
      7: b = special_operand();
      default: b = random_normal();
    endcase
    if (random_bit()) begin
      {a, b} = {b, a};
    end
  endtask

  function automatic logic [31:0] recip_operand();
    logic sign;
    sign = random_bit();
    case (random_below(8))
      0: return random_word();
      1: return pack(sign, random_below(256), 23'd0);
      2: return pack(sign, 252 + random_below(3), random_fraction());
      3: return pack(sign, 1 + random_below(3), random_fraction());
      4: return special_operand();
      default: return random_normal();
    endcase
  endfunction

  // EXPECTED PIPELINES
  // Each model pipeline advances only on an enabled edge, like the unit.
  logic [31:0] add_expected [0:ADD_LATENCY-1];
  logic [31:0] mul_expected [0:MUL_LATENCY-1];
  logic [31:0] recip_expected [0:RECIP_LATENCY-1];
  logic [31:0] add_operand_a [0:ADD_LATENCY-1];
  logic [31:0] add_operand_b [0:ADD_LATENCY-1];
  logic [31:0] mul_operand_a [0:MUL_LATENCY-1];
  logic [31:0] mul_operand_b [0:MUL_LATENCY-1];
  logic [31:0] recip_operand_a [0:RECIP_LATENCY-1];
  int          add_filled = 0;
  int          mul_filled = 0;
  int          recip_filled = 0;
  int          add_operations = 0;
  int          mul_operations = 0;
  int          recip_operations = 0;
  int          add_classes [0:CLASSES-1];
  int          mul_classes [0:CLASSES-1];
  int          recip_classes [0:CLASSES-1];

  initial begin
    for (int index = 0; index < CLASSES; index++) begin
      add_classes[index] = 0;
      mul_classes[index] = 0;
      recip_classes[index] = 0;
    end
  end

  always @(posedge clk) begin
    if (add_enable) begin
      add_expected[0] <= reference_add(add_a, add_b);
      for (int index = 0; index < CLASSES; index++) begin
        add_classes[index] <= add_classes[index] + int'(reference_class[index]);
      end
      add_operand_a[0] <= add_a;
      add_operand_b[0] <= add_b;
      for (int stage = 1; stage < ADD_LATENCY; stage++) begin
        add_expected[stage] <= add_expected[stage - 1];
        add_operand_a[stage] <= add_operand_a[stage - 1];
        add_operand_b[stage] <= add_operand_b[stage - 1];
      end
      add_filled <= add_filled + 1;
      if (add_filled >= ADD_LATENCY - 1) begin
        add_operations <= add_operations + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (mul_enable) begin
      mul_expected[0] <= reference_mul(mul_a, mul_b);
      for (int index = 0; index < CLASSES; index++) begin
        mul_classes[index] <= mul_classes[index] + int'(reference_class[index]);
      end
      mul_operand_a[0] <= mul_a;
      mul_operand_b[0] <= mul_b;
      for (int stage = 1; stage < MUL_LATENCY; stage++) begin
        mul_expected[stage] <= mul_expected[stage - 1];
        mul_operand_a[stage] <= mul_operand_a[stage - 1];
        mul_operand_b[stage] <= mul_operand_b[stage - 1];
      end
      mul_filled <= mul_filled + 1;
      if (mul_filled >= MUL_LATENCY - 1) begin
        mul_operations <= mul_operations + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (recip_enable) begin
      recip_expected[0] <= reference_recip(recip_a);
      for (int index = 0; index < CLASSES; index++) begin
        recip_classes[index] <= recip_classes[index] + int'(reference_class[index]);
      end
      recip_operand_a[0] <= recip_a;
      for (int stage = 1; stage < RECIP_LATENCY; stage++) begin
        recip_expected[stage] <= recip_expected[stage - 1];
        recip_operand_a[stage] <= recip_operand_a[stage - 1];
      end
      recip_filled <= recip_filled + 1;
      if (recip_filled >= RECIP_LATENCY - 1) begin
        recip_operations <= recip_operations + 1;
      end
    end
  end

  // STIMULUS AND CHECKS
  // Outputs are compared at every falling edge, stalled cycles included, and
  // operands change every cycle whether or not the unit is enabled.
  int add_errors = 0;
  int mul_errors = 0;
  int recip_errors = 0;
  int bench_errors = 0;

  function automatic logic draw_enable(inout int stall);
    if (stall > 0) begin
      stall = stall - 1;
      return 1'b0;
    end
    if (random_below(64) == 0) begin
      stall = 1 + random_below(12);
    end
    return random_below(8) != 0;
  endfunction

  function automatic void require_class(string unit, string name, int count);
    if (count == 0) begin
      $display("corner not reached: %s %s", unit, name);
      bench_errors = bench_errors + 1;
    end
  endfunction

  initial begin
    int          seed;
    int          add_stall;
    int          mul_stall;
    int          recip_stall;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    add_stall = 0;
    mul_stall = 0;
    recip_stall = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      if (add_filled >= ADD_LATENCY && sum !== add_expected[ADD_LATENCY - 1]) begin
        add_errors = add_errors + 1;
        if (add_errors <= REPORT_LIMIT) begin
          $display("add mismatch: %h + %h gave %h, expected %h", add_operand_a[ADD_LATENCY - 1],
                   add_operand_b[ADD_LATENCY - 1], sum, add_expected[ADD_LATENCY - 1]);
        end
      end
      if (mul_filled >= MUL_LATENCY && product !== mul_expected[MUL_LATENCY - 1]) begin
        mul_errors = mul_errors + 1;
        if (mul_errors <= REPORT_LIMIT) begin
          $display("mul mismatch: %h * %h gave %h, expected %h", mul_operand_a[MUL_LATENCY - 1],
                   mul_operand_b[MUL_LATENCY - 1], product, mul_expected[MUL_LATENCY - 1]);
        end
      end
      if (recip_filled >= RECIP_LATENCY && reciprocal !== recip_expected[RECIP_LATENCY - 1]) begin
        recip_errors = recip_errors + 1;
        if (recip_errors <= REPORT_LIMIT) begin
          $display("recip mismatch: 1 / %h gave %h, expected %h", recip_operand_a[RECIP_LATENCY - 1],
                   reciprocal, recip_expected[RECIP_LATENCY - 1]);
        end
      end

      add_operands(operand_a, operand_b);
      add_a = operand_a;
      add_b = operand_b;
      mul_operands(operand_a, operand_b);
      mul_a = operand_a;
      mul_b = operand_b;
      recip_a = recip_operand();
      add_enable = draw_enable(add_stall);
      mul_enable = draw_enable(mul_stall);
      recip_enable = draw_enable(recip_stall);
    end

    // SUMMARY
    $display("add: %0d operations, %0d mismatched cycles", add_operations, add_errors);
    $display("mul: %0d operations, %0d mismatched cycles", mul_operations, mul_errors);
    $display("recip: %0d operations, %0d mismatched cycles", recip_operations, recip_errors);
    $display("add corners: tie %0d, carry %0d, overflow %0d, flush %0d, cancel %0d, nan %0d, denormal %0d",
             add_classes[CLASS_TIE], add_classes[CLASS_CARRY], add_classes[CLASS_OVERFLOW],
             add_classes[CLASS_FLUSH], add_classes[CLASS_EXACT_ZERO], add_classes[CLASS_NAN],
             add_classes[CLASS_DENORMAL_OPERAND]);
    $display("mul corners: tie %0d, carry %0d, overflow %0d, flush %0d, lifted %0d, nan %0d, denormal %0d",
             mul_classes[CLASS_TIE], mul_classes[CLASS_CARRY], mul_classes[CLASS_OVERFLOW],
             mul_classes[CLASS_FLUSH], mul_classes[CLASS_LIFTED], mul_classes[CLASS_NAN],
             mul_classes[CLASS_DENORMAL_OPERAND]);
    $display("recip corners: power %0d, flush %0d, minimum normal %0d, infinite %0d, nan %0d, denormal %0d",
             recip_classes[CLASS_POWER_OF_TWO], recip_classes[CLASS_FLUSH],
             recip_classes[CLASS_MIN_NORMAL], recip_classes[CLASS_INFINITE],
             recip_classes[CLASS_NAN], recip_classes[CLASS_DENORMAL_OPERAND]);

    require_class("add", "tie", add_classes[CLASS_TIE]);
    require_class("add", "carry", add_classes[CLASS_CARRY]);
    require_class("add", "overflow", add_classes[CLASS_OVERFLOW]);
    require_class("add", "flush", add_classes[CLASS_FLUSH]);
    require_class("add", "cancel", add_classes[CLASS_EXACT_ZERO]);
    require_class("add", "nan", add_classes[CLASS_NAN]);
    require_class("add", "denormal", add_classes[CLASS_DENORMAL_OPERAND]);
    require_class("mul", "tie", mul_classes[CLASS_TIE]);
    require_class("mul", "carry", mul_classes[CLASS_CARRY]);
    require_class("mul", "overflow", mul_classes[CLASS_OVERFLOW]);
    require_class("mul", "flush", mul_classes[CLASS_FLUSH]);
    require_class("mul", "lifted", mul_classes[CLASS_LIFTED]);
    require_class("mul", "nan", mul_classes[CLASS_NAN]);
    require_class("mul", "denormal", mul_classes[CLASS_DENORMAL_OPERAND]);
    require_class("recip", "power", recip_classes[CLASS_POWER_OF_TWO]);
    require_class("recip", "flush", recip_classes[CLASS_FLUSH]);
    require_class("recip", "minimum normal", recip_classes[CLASS_MIN_NORMAL]);
    require_class("recip", "infinite", recip_classes[CLASS_INFINITE]);
    require_class("recip", "nan", recip_classes[CLASS_NAN]);
    require_class("recip", "denormal", recip_classes[CLASS_DENORMAL_OPERAND]);

    if (add_operations < MINIMUM_OPERATIONS || mul_operations < MINIMUM_OPERATIONS
        || recip_operations < MINIMUM_OPERATIONS) begin
      $display("too few operations");
      bench_errors = bench_errors + 1;
    end

    if (add_errors + mul_errors + recip_errors + bench_errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
