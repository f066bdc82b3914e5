// Bit-exact reference of the unit's arithmetic, ray setup and vertex transform.
package rst_ref_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // RAY DATA
  // Packed so that bits [191:0] follow the ray write payload: origin, then shear factors.
  typedef struct packed {
    logic [1:0] axis_z;
    logic [1:0] axis_y;
    logic [1:0] axis_x;
    logic [31:0] shear_z;
    logic [31:0] shear_y;
    logic [31:0] shear_x;
    logic [31:0] origin_z;           // o[kz]
    logic [31:0] origin_y;           // o[ky]
    logic [31:0] origin_x;           // o[kx]
  } ray_data_t;

  // OPERAND CLASSES
  function automatic logic [31:0] fp_read(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    return value;
  endfunction

  function automatic logic fp_is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic fp_is_infinity(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  function automatic logic fp_is_zero(input logic [31:0] value);
    return value[30:0] == 31'd0;
  endfunction

  // CONVERSION TO DOUBLE
  // Exact for zeros and normal numbers, the only finite operands left after fp_read.
  function automatic real fp_to_real(input logic [31:0] value);
    logic [63:0] bits;
    logic [10:0] exponent;
    if (value[30:0] == 31'd0) begin
      bits = {value[31], 63'd0};
    end
    else begin
      exponent = 11'(value[30:23]) + 11'd896;
      bits = {value[31], exponent, value[22:0], 29'd0};
    end
    return $bitstoreal(bits);
  endfunction

  // ROUNDING TO BINARY32
  // The double holds the exact result, or a rounding of it to 53 bits, which is innocuous for a
  // later rounding to 24 bits of a sum, product or quotient of binary32 numbers. Rounding is to
  // nearest even with an unbounded exponent; the flush and overflow rules are applied afterwards.
  function automatic logic [31:0] fp_round(input real value);
    logic [63:0] bits;
    logic sign;
    logic round_bit;
    logic sticky;
    logic [24:0] significand;
    int exponent;
    bits = $realtobits(value);
    sign = bits[63];
    if (bits[62:52] == 11'h7FF) begin
      if (bits[51:0] != 52'd0) begin
        return CANONICAL_NAN;
      end
      return {sign, 8'hFF, 23'd0};
    end
    if (bits[62:52] == 11'd0) begin
      return {sign, 31'd0};
    end
    exponent = int'(bits[62:52]) - 1023;
    significand = {2'b01, bits[51:29]};
    round_bit = bits[28];
    sticky = bits[27:0] != 28'd0;
    if (round_bit && (sticky || significand[0])) begin
      significand = significand + 25'd1;
    end
    if (significand[24]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end
    if (exponent < -126) begin
      return {sign, 31'd0};
    end
    if (exponent > 127) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, 8'(exponent + 127), significand[22:0]};
  endfunction

  // SUBTRACTION
  function automatic logic [31:0] fp_sub(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic [31:0] a;
    logic [31:0] b;
    real difference;
    a = fp_read(minuend);
    b = fp_read(subtrahend);
    if (fp_is_nan(a) || fp_is_nan(b)) begin
      return CANONICAL_NAN;
    end
    if (fp_is_infinity(a) && fp_is_infinity(b)) begin
      if (a[31] == b[31]) begin
        return CANONICAL_NAN;
      end
      return a;
    end
    if (fp_is_infinity(a)) begin
      return a;
    end
    if (fp_is_infinity(b)) begin
      return {~b[31], b[30:0]};
    end
    if (fp_is_zero(a) && fp_is_zero(b)) begin
      return {a[31] & ~b[31], 31'd0};
    end
    difference = fp_to_real(a) - fp_to_real(b);
    if (difference == 0.0) begin
      return 32'd0;
    end
    return fp_round(difference);
  endfunction

  // MULTIPLICATION
  function automatic logic [31:0] fp_mul(input logic [31:0] multiplicand, input logic [31:0] multiplier);
    logic [31:0] a;
    logic [31:0] b;
    logic sign;
    a = fp_read(multiplicand);
    b = fp_read(multiplier);
    sign = a[31] ^ b[31];
    if (fp_is_nan(a) || fp_is_nan(b)) begin
      return CANONICAL_NAN;
    end
    if ((fp_is_zero(a) && fp_is_infinity(b)) || (fp_is_infinity(a) && fp_is_zero(b))) begin
      return CANONICAL_NAN;
    end
    if (fp_is_infinity(a) || fp_is_infinity(b)) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (fp_is_zero(a) || fp_is_zero(b)) begin
      return {sign, 31'd0};
    end
    return fp_round(fp_to_real(a) * fp_to_real(b));
  endfunction

  // RECIPROCAL
  function automatic logic [31:0] fp_recip(input logic [31:0] divisor);
    logic [31:0] a;
    a = fp_read(divisor);
    if (fp_is_nan(a)) begin
      return CANONICAL_NAN;
    end
    if (fp_is_zero(a)) begin
      return {a[31], 8'hFF, 23'd0};
    end
    if (fp_is_infinity(a)) begin
      return {a[31], 31'd0};
    end
    return fp_round(1.0 / fp_to_real(a));
  endfunction

  // RAY SETUP
  function automatic ray_data_t ray_setup(input logic [2:0][31:0] origin, input logic [2:0][31:0] direction);
    ray_data_t ray;
    logic [2:0][30:0] magnitude;
    int axis_x;
    int axis_y;
    int axis_z;
    int swap;
    logic [31:0] component;
    for (int axis = 0; axis < 3; axis++) begin
      component = fp_read(direction[axis]);
      magnitude[axis] = component[30:0];
    end
    if (magnitude[0] >= magnitude[1] && magnitude[0] >= magnitude[2]) begin
      axis_z = 0;
    end
    else if (magnitude[1] >= magnitude[2]) begin
      axis_z = 1;
    end
    else begin
      axis_z = 2;
    end
    axis_x = (axis_z + 1) % 3;
    axis_y = (axis_x + 1) % 3;
    if (direction[axis_z][31]) begin
      swap = axis_x;
      axis_x = axis_y;
      axis_y = swap;
    end
    ray.axis_x = 2'(axis_x);
    ray.axis_y = 2'(axis_y);
    ray.axis_z = 2'(axis_z);
    ray.origin_x = origin[axis_x];
    ray.origin_y = origin[axis_y];
    ray.origin_z = origin[axis_z];
    ray.shear_z = fp_recip(direction[axis_z]);
    ray.shear_x = fp_mul(direction[axis_x], ray.shear_z);
    ray.shear_y = fp_mul(direction[axis_y], ray.shear_z);
    return ray;
  endfunction

  // VERTEX TRANSFORM
  // Returns x' in bits [31:0], y' in [63:32] and z' in [95:64], as on the result port.
  function automatic logic [95:0] vertex_transform(input ray_data_t ray, input logic [2:0][31:0] vertex);
    logic [31:0] translated_x;
    logic [31:0] translated_y;
    logic [31:0] translated_z;
    logic [31:0] sheared_x;
    logic [31:0] sheared_y;
    logic [31:0] sheared_z;
    translated_x = fp_sub(vertex[ray.axis_x], ray.origin_x);
    translated_y = fp_sub(vertex[ray.axis_y], ray.origin_y);
    translated_z = fp_sub(vertex[ray.axis_z], ray.origin_z);
    sheared_x = fp_sub(translated_x, fp_mul(ray.shear_x, translated_z));
    sheared_y = fp_sub(translated_y, fp_mul(ray.shear_y, translated_z));
    sheared_z = fp_mul(ray.shear_z, translated_z);
    return {sheared_z, sheared_y, sheared_x};
  endfunction

endpackage
