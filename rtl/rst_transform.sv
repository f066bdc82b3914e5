// Vertex transform: permute, translate by the ray origin and shear into ray space.
module rst_transform
  import rst_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic                        in_valid,
  input  logic [VERTEX_WIDTH-1:0]     in_vertex,
  input  logic [AXIS_ORDER_WIDTH-1:0] in_axis,
  input  logic [RAY_DATA_WIDTH-1:0]   in_ray,
  input  logic [TAG_WIDTH-1:0]        in_tags,
  output logic                        out_valid,
  output logic [RESULT_WIDTH-1:0]     out_data,
  output logic                        busy
);

  localparam int STAGES = ADD_LATENCY + MUL_LATENCY + ADD_LATENCY;
  localparam int W = FLOAT_WIDTH;

  function automatic logic [W-1:0] component(
    input logic [VERTEX_WIDTH-1:0] vertex,
    input logic [1:0]              axis
  );
    case (axis)
      2'd0:    return vertex[W-1:0];
      2'd1:    return vertex[2*W-1:W];
      default: return vertex[3*W-1:2*W];
    endcase
  endfunction

  function automatic logic [W-1:0] negate(input logic [W-1:0] value);
    return {~value[W-1], value[W-2:0]};
  endfunction

  // CLOCK GATES
  // The whole transform moves on one enable. It gates the clocks of the data registers,
  // one gate for each arithmetic unit and one for each group of side registers.
  localparam int INPUT_GATE = 0;
  localparam int DELAY_GATE = 1;
  localparam int TAG_GATE = 2;
  localparam int TRANSLATE_GATE = 3;
  localparam int PRODUCT_GATE = 6;
  localparam int SHEAR_GATE = 9;
  localparam int GATES = 11;

  logic [GATES-1:0] gated_clock;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    rst_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clock[gate])
    );
  end

  // VALID AND TAGS
  logic [STAGES:0]        valid;
  logic [TAG_WIDTH-1:0]   tags [STAGES+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (enable) begin
      valid <= {valid[STAGES-1:0], in_valid};
    end
  end

  always_ff @(posedge gated_clock[TAG_GATE]) begin
    tags[0] <= in_tags;
    for (int stage = 1; stage <= STAGES; stage++) begin
      tags[stage] <= tags[stage-1];
    end
  end

  assign out_valid = valid[STAGES];
  assign busy = |valid;

  // INPUT STAGE
  // axis order: kx in bits 1:0, ky in 3:2, kz in 5:4
  logic [W-1:0] vertex_x;
  logic [W-1:0] vertex_y;
  logic [W-1:0] vertex_z;
  logic [W-1:0] origin_x;
  logic [W-1:0] origin_y;
  logic [W-1:0] origin_z;
  logic [W-1:0] shear_x [3];
  logic [W-1:0] shear_y [3];
  logic [W-1:0] shear_z [3];

  always_ff @(posedge gated_clock[INPUT_GATE]) begin
    vertex_x <= component(in_vertex, in_axis[1:0]);
    vertex_y <= component(in_vertex, in_axis[3:2]);
    vertex_z <= component(in_vertex, in_axis[5:4]);
    origin_x <= in_ray[W-1:0];
    origin_y <= in_ray[2*W-1:W];
    origin_z <= in_ray[3*W-1:2*W];
  end

  // TRANSLATE
  logic [W-1:0] translated_x [3];
  logic [W-1:0] translated_y [3];
  logic [W-1:0] translated_z;

  rst_fp32_add u_translate_x (
    .clk    (gated_clock[TRANSLATE_GATE]),
    .enable (1'b1),
    .a      (vertex_x),
    .b      (negate(origin_x)),
    .sum    (translated_x[0])
  );

  rst_fp32_add u_translate_y (
    .clk    (gated_clock[TRANSLATE_GATE + 1]),
    .enable (1'b1),
    .a      (vertex_y),
    .b      (negate(origin_y)),
    .sum    (translated_y[0])
  );

  rst_fp32_add u_translate_z (
    .clk    (gated_clock[TRANSLATE_GATE + 2]),
    .enable (1'b1),
    .a      (vertex_z),
    .b      (negate(origin_z)),
    .sum    (translated_z)
  );

  // shear factors wait for the translation
  always_ff @(posedge gated_clock[DELAY_GATE]) begin
    shear_x[0] <= in_ray[4*W-1:3*W];
    shear_y[0] <= in_ray[5*W-1:4*W];
    shear_z[0] <= in_ray[6*W-1:5*W];
    shear_x[1] <= shear_x[0];
    shear_y[1] <= shear_y[0];
    shear_z[1] <= shear_z[0];
    shear_x[2] <= shear_x[1];
    shear_y[2] <= shear_y[1];
    shear_z[2] <= shear_z[1];
  end

  // SHEAR PRODUCTS
  logic [W-1:0] product_x;
  logic [W-1:0] product_y;
  logic [W-1:0] product_z [3];

  rst_fp32_mul u_product_x (
    .clk     (gated_clock[PRODUCT_GATE]),
    .enable  (1'b1),
    .a       (shear_x[2]),
    .b       (translated_z),
    .product (product_x)
  );

  rst_fp32_mul u_product_y (
    .clk     (gated_clock[PRODUCT_GATE + 1]),
    .enable  (1'b1),
    .a       (shear_y[2]),
    .b       (translated_z),
    .product (product_y)
  );

  rst_fp32_mul u_product_z (
    .clk     (gated_clock[PRODUCT_GATE + 2]),
    .enable  (1'b1),
    .a       (shear_z[2]),
    .b       (translated_z),
    .product (product_z[0])
  );

  // translated x and y wait for the products
  always_ff @(posedge gated_clock[DELAY_GATE]) begin
    translated_x[1] <= translated_x[0];
    translated_y[1] <= translated_y[0];
    translated_x[2] <= translated_x[1];
    translated_y[2] <= translated_y[1];
  end

  // SHEAR
  logic [W-1:0] result_x;
  logic [W-1:0] result_y;

  rst_fp32_add u_shear_x (
    .clk    (gated_clock[SHEAR_GATE]),
    .enable (1'b1),
    .a      (translated_x[2]),
    .b      (negate(product_x)),
    .sum    (result_x)
  );

  rst_fp32_add u_shear_y (
    .clk    (gated_clock[SHEAR_GATE + 1]),
    .enable (1'b1),
    .a      (translated_y[2]),
    .b      (negate(product_y)),
    .sum    (result_y)
  );

  // z' waits for the second subtraction
  always_ff @(posedge gated_clock[DELAY_GATE]) begin
    product_z[1] <= product_z[0];
    product_z[2] <= product_z[1];
  end

  assign out_data = {tags[STAGES], product_z[2], result_y, result_x};

endmodule
