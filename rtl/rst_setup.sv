// Setup pipeline that turns a ray setup into the ray-table write of its slice.
module rst_setup
  import rst_pkg::*;
#(
  parameter int STAGES = 1 + RECIP_LATENCY + MUL_LATENCY
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 start,
  input  logic [RAY_ID_WIDTH-1:0]              start_ray,
  input  logic [95:0]                          start_origin,
  input  logic [95:0]                          start_direction,
  input  logic                                 advance,
  output logic [STAGES-1:0]                    stage_valid,
  output logic [STAGES-1:0][RAY_ID_WIDTH-1:0]  stage_ray,
  output logic                                 out_valid,
  output logic [DISP_WIDTH-1:0]                out_item
);

  // Stage 0 holds the permuted ray. The reciprocal registers are stages 1 to
  // RECIP_STAGE and the products the last MUL_LATENCY stages.
  localparam int RECIP_STAGE = RECIP_LATENCY;
  localparam int LAST = STAGES - 1;

  // CLOCK GATE
  // The whole pipeline moves or stalls together, so one gate replaces the
  // load enable of every register; it stays open in reset to clear the valid bits.
  logic load;
  logic pipeline_clk;

  assign load = advance & (start | (|stage_valid));

  rst_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // DOMINANT AXIS
  logic [5:0]  axis_order;
  logic [95:0] origin_permuted;
  logic [95:0] direction_permuted;

  rst_dominant_axis u_dominant_axis (
    .origin             (start_origin),
    .direction          (start_direction),
    .axis_order         (axis_order),
    .origin_permuted    (origin_permuted),
    .direction_permuted (direction_permuted)
  );

  // VALID AND RAY ID
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:0], start};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage_ray <= {stage_ray[LAST-1:0], start_ray};
  end

  // PERMUTED RAY AND CARRY
  logic [LAST:0][5:0]         axis_pipe;
  logic [LAST:0][95:0]        origin_pipe;
  logic [RECIP_STAGE:0][63:0] shear_pipe;
  logic [31:0]                direction_z;

  always_ff @(posedge pipeline_clk) begin
    axis_pipe <= {axis_pipe[LAST-1:0], axis_order};
    origin_pipe <= {origin_pipe[LAST-1:0], origin_permuted};
    shear_pipe <= {shear_pipe[RECIP_STAGE-1:0], direction_permuted[63:0]};
    direction_z <= direction_permuted[95:64];
  end

  // SHEAR FACTORS
  logic [31:0] scale_z;
  logic [31:0] shear_x;
  logic [31:0] shear_y;
  logic [LAST:RECIP_STAGE+1][31:0] scale_pipe;

  rst_fp32_recip u_recip (
    .clk        (pipeline_clk),
    .enable     (1'b1),
    .a          (direction_z),
    .reciprocal (scale_z)
  );

  rst_fp32_mul u_shear_x (
    .clk     (pipeline_clk),
    .enable  (1'b1),
    .a       (shear_pipe[RECIP_STAGE][31:0]),
    .b       (scale_z),
    .product (shear_x)
  );

  rst_fp32_mul u_shear_y (
    .clk     (pipeline_clk),
    .enable  (1'b1),
    .a       (shear_pipe[RECIP_STAGE][63:32]),
    .b       (scale_z),
    .product (shear_y)
  );

  always_ff @(posedge pipeline_clk) begin
    scale_pipe <= {scale_pipe[LAST-1:RECIP_STAGE+1], scale_z};
  end

  // RAY WRITE
  assign out_valid = stage_valid[LAST];
  assign out_item = {axis_pipe[LAST], scale_pipe[LAST], shear_y, shear_x, origin_pipe[LAST],
                     stage_ray[LAST], ITEM_RAY_WRITE};

endmodule
