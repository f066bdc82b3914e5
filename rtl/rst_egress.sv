// Result buffers beside the east edge, one for each slice.
module rst_egress
  import rst_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [SLICES-1:0]                    slice_valid,
  output logic [SLICES-1:0]                    slice_ready,
  input  logic [SLICES-1:0][RESULT_WIDTH-1:0]  slice_data,
  output logic [SLICES-1:0]                    res_valid,
  input  logic [SLICES-1:0]                    res_ready,
  output logic [RESULT_WIDTH*SLICES-1:0]       res_data
);

  for (genvar slice = 0; slice < SLICES; slice++) begin : result
    rst_skid_buffer #(
      .WIDTH (RESULT_WIDTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_valid[slice]),
      .in_ready  (slice_ready[slice]),
      .in_data   (slice_data[slice]),
      .out_valid (res_valid[slice]),
      .out_ready (res_ready[slice]),
      .out_data  (res_data[RESULT_WIDTH*slice +: RESULT_WIDTH])
    );
  end

endmodule
