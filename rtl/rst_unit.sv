// Ray-space shear transform unit: top logic and its slices.
module rst_unit
  import rst_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            in_valid,
  output logic                            in_ready,
  input  logic [IN_WIDTH-1:0]             in_data,
  output logic                            mreq_valid,
  input  logic                            mreq_ready,
  output logic [MREQ_WIDTH-1:0]           mreq_data,
  input  logic                            fill_valid,
  input  logic [FILL_WIDTH-1:0]           fill_data,
  output logic [SLICES-1:0]               res_valid,
  input  logic [SLICES-1:0]               res_ready,
  output logic [RESULT_WIDTH*SLICES-1:0]  res_data,
  input  logic                            scan_en,
  input  logic [SCAN_WIDTH-1:0]           scan_in,
  output logic [SCAN_WIDTH-1:0]           scan_out
);

  // The ingress keeps the packet kind above the ray id and drops the bits
  // that no packet uses.
  localparam int PACKET_WIDTH = 3 + IN_RAY_ID_LSB + RAY_ID_WIDTH;
  localparam int LEAF_WIDTH = INDEX_WIDTH + COUNT_WIDTH;
  localparam int SETUP_STAGES = 1 + RECIP_LATENCY + MUL_LATENCY;

  // RESET
  logic reset_n;
  logic slice_reset_n;
  logic open;

  rst_reset_pipeline u_reset_pipeline (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_n       (reset_n),
    .slice_reset_n (slice_reset_n),
    .open          (open)
  );

  // INGRESS
  logic                    head_valid;
  logic                    head_ready;
  logic [PACKET_WIDTH-1:0] head_packet;

  rst_ingress #(
    .WIDTH (PACKET_WIDTH)
  ) u_ingress (
    .clk       (clk),
    .rst_n     (reset_n),
    .open      (open),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_data[IN_KIND_LSB +: 3], in_data[PACKET_WIDTH-4:0]}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_packet)
  );

  // SETUP PIPELINE
  logic                                      setup_start;
  logic                                      setup_advance;
  logic [SETUP_STAGES-1:0]                   stage_valid;
  logic [SETUP_STAGES-1:0][RAY_ID_WIDTH-1:0] stage_ray;
  logic                                      setup_valid;
  logic [DISP_WIDTH-1:0]                     setup_item;

  rst_setup #(
    .STAGES (SETUP_STAGES)
  ) u_setup (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .start           (setup_start),
    .start_ray       (head_packet[IN_RAY_ID_LSB +: RAY_ID_WIDTH]),
    .start_origin    (head_packet[95:0]),
    .start_direction (head_packet[IN_DIRECTION_LSB +: 96]),
    .advance         (setup_advance),
    .stage_valid     (stage_valid),
    .stage_ray       (stage_ray),
    .out_valid       (setup_valid),
    .out_item        (setup_item)
  );

  // PARKING BUFFER
  logic                    head_parked;
  logic                    park;
  logic                    parking_full;
  logic                    parking_empty;
  logic [SLICES-1:0]       credit_available;
  logic                    release_valid;
  logic [RAY_ID_WIDTH-1:0] release_ray;
  logic [LEAF_WIDTH-1:0]   release_leaf;
  logic                    release_take;

  rst_parking_buffer #(
    .LEAF_WIDTH (LEAF_WIDTH),
    .STAGES     (SETUP_STAGES)
  ) u_parking_buffer (
    .clk              (clk),
    .rst_n            (reset_n),
    .stage_valid      (stage_valid),
    .stage_ray        (stage_ray),
    .query_ray        (head_packet[IN_RAY_ID_LSB +: RAY_ID_WIDTH]),
    .query_parked     (head_parked),
    .insert           (park),
    .insert_ray       (head_packet[IN_RAY_ID_LSB +: RAY_ID_WIDTH]),
    .insert_leaf      (head_packet[LEAF_WIDTH-1:0]),
    .full             (parking_full),
    .empty            (parking_empty),
    .credit_available (credit_available),
    .release_valid    (release_valid),
    .release_ray      (release_ray),
    .release_leaf     (release_leaf),
    .release_take     (release_take)
  );

  // DISPATCHER
  logic                   miss_empty;
  logic                   fill_busy;
  logic [INDEX_WIDTH-1:0] base;
  logic [SLICES-1:0]      disp_credit;
  logic [SLICES-1:0]      slice_idle;
  logic                   disp_valid;
  logic [DISP_WIDTH-1:0]  disp_data;

  rst_dispatcher #(
    .STAGES       (SETUP_STAGES),
    .PACKET_WIDTH (PACKET_WIDTH),
    .LEAF_WIDTH   (LEAF_WIDTH)
  ) u_dispatcher (
    .clk              (clk),
    .rst_n            (reset_n),
    .head_valid       (head_valid),
    .head_ready       (head_ready),
    .head_packet      (head_packet),
    .stage_valid      (stage_valid),
    .stage_ray        (stage_ray),
    .setup_start      (setup_start),
    .setup_advance    (setup_advance),
    .setup_valid      (setup_valid),
    .setup_item       (setup_item),
    .head_parked      (head_parked),
    .parking_full     (parking_full),
    .parking_empty    (parking_empty),
    .park             (park),
    .release_valid    (release_valid),
    .release_ray      (release_ray),
    .release_leaf     (release_leaf),
    .release_take     (release_take),
    .credit_available (credit_available),
    .miss_empty       (miss_empty),
    .fill_busy        (fill_busy),
    .base             (base),
    .disp_credit      (disp_credit),
    .slice_idle       (slice_idle),
    .disp_valid       (disp_valid),
    .disp_data        (disp_data)
  );

  // MISS MERGE
  logic [SLICES-1:0]                  miss_valid;
  logic [SLICES-1:0]                  miss_ready;
  logic [SLICES-1:0][INDEX_WIDTH-1:0] miss_index;
  logic                               lookup_valid;
  logic [INDEX_WIDTH-1:0]             lookup_index;
  logic [MERGE_TABLE_DEPTH-1:0]       lookup_entry;
  logic [MERGE_TABLE_DEPTH-1:0]       broadcast_entry;

  rst_miss_merge u_miss_merge (
    .clk          (clk),
    .rst_n        (reset_n),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_index   (miss_index),
    .base         (base),
    .mreq_valid   (mreq_valid),
    .mreq_ready   (mreq_ready),
    .mreq_data    (mreq_data),
    .lookup_valid (lookup_valid),
    .lookup_index (lookup_index),
    .lookup_entry (lookup_entry),
    .free_entry   (broadcast_entry),
    .empty        (miss_empty)
  );

  // FILL BROADCAST
  logic                  broadcast_valid;
  logic [FILL_WIDTH-1:0] broadcast_data;

  rst_fill_broadcast u_fill_broadcast (
    .clk             (clk),
    .rst_n           (reset_n),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_entry    (lookup_entry),
    .broadcast_valid (broadcast_valid),
    .broadcast_data  (broadcast_data),
    .broadcast_entry (broadcast_entry),
    .busy            (fill_busy)
  );

  // RESULT EGRESS
  logic [SLICES-1:0]                   result_valid;
  logic [SLICES-1:0]                   result_ready;
  logic [SLICES-1:0][RESULT_WIDTH-1:0] result_data;

  rst_egress u_egress (
    .clk         (clk),
    .rst_n       (reset_n),
    .slice_valid (result_valid),
    .slice_ready (result_ready),
    .slice_data  (result_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  // SLICES
  for (genvar slice = 0; slice < SLICES; slice++) begin : slices
    logic [SLICE_ID_WIDTH-1:0] slice_id;

    rst_strap #(
      .WIDTH (SLICE_ID_WIDTH),
      .VALUE (slice)
    ) u_strap (
      .strap (slice_id)
    );

    rst_slice u_slice (
      .clk         (clk),
      .rst_n       (slice_reset_n),
      .slice_id    (slice_id),
      .disp_valid  (disp_valid),
      .disp_data   (disp_data),
      .disp_credit (disp_credit[slice]),
      .slice_idle  (slice_idle[slice]),
      .fill_valid  (broadcast_valid),
      .fill_data   (broadcast_data),
      .miss_valid  (miss_valid[slice]),
      .miss_ready  (miss_ready[slice]),
      .miss_index  (miss_index[slice]),
      .res_valid   (result_valid[slice]),
      .res_ready   (result_ready[slice]),
      .res_data    (result_data[slice]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[SCAN_CHAINS_TOP + SCAN_CHAINS_SLICE*slice +: SCAN_CHAINS_SLICE]),
      .scan_out    (scan_out[SCAN_CHAINS_TOP + SCAN_CHAINS_SLICE*slice +: SCAN_CHAINS_SLICE])
    );
  end

  // SCAN
  // The top's chains are stitched after placement.
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

endmodule
