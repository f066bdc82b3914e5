// Ingress decode, dispatch arbitration with slice credits, and the configuration barrier.
module rst_dispatcher
  import rst_pkg::*;
#(
  parameter int STAGES = 1 + RECIP_LATENCY + MUL_LATENCY,
  parameter int PACKET_WIDTH = 204,
  parameter int LEAF_WIDTH = 35
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 head_valid,
  output logic                                 head_ready,
  input  logic [PACKET_WIDTH-1:0]              head_packet,
  input  logic [STAGES-1:0]                    stage_valid,
  input  logic [STAGES-1:0][RAY_ID_WIDTH-1:0]  stage_ray,
  output logic                                 setup_start,
  output logic                                 setup_advance,
  input  logic                                 setup_valid,
  input  logic [DISP_WIDTH-1:0]                setup_item,
  input  logic                                 head_parked,
  input  logic                                 parking_full,
  input  logic                                 parking_empty,
  output logic                                 park,
  input  logic                                 release_valid,
  input  logic [RAY_ID_WIDTH-1:0]              release_ray,
  input  logic [LEAF_WIDTH-1:0]                release_leaf,
  output logic                                 release_take,
  output logic [SLICES-1:0]                    credit_available,
  input  logic                                 miss_empty,
  input  logic                                 fill_busy,
  output logic [INDEX_WIDTH-1:0]               base,
  input  logic [SLICES-1:0]                    disp_credit,
  input  logic [SLICES-1:0]                    slice_idle,
  output logic                                 disp_valid,
  output logic [DISP_WIDTH-1:0]                disp_data
);

  localparam int KIND_LSB = IN_RAY_ID_LSB + RAY_ID_WIDTH;
  localparam int LOW_WIDTH = LEAF_WIDTH + RAY_ID_WIDTH + 2;
  localparam int CREDIT_WIDTH = $clog2(INPUT_QUEUE_DEPTH + 1);
  localparam int IDLE_SETTLE = 3;

  // DECODE
  logic [2:0]              kind;
  logic [RAY_ID_WIDTH-1:0] head_ray;
  logic [LEAF_WIDTH-1:0]   head_leaf;
  logic                    is_setup;
  logic                    is_leaf;
  logic                    is_config;
  logic                    is_reserved;
  logic                    has_slice;
  logic                    head_in_flight;
  logic                    head_busy;

  assign kind = head_packet[KIND_LSB +: 3];
  assign head_ray = head_packet[IN_RAY_ID_LSB +: RAY_ID_WIDTH];
  assign head_leaf = head_packet[LEAF_WIDTH-1:0];
  assign has_slice = {1'b0, head_ray[SLOT_WIDTH +: SLICE_ID_WIDTH]} < (SLICE_ID_WIDTH + 1)'(SLICES);
  assign is_setup = ((kind == PACKET_SETUP) | (kind == PACKET_INSTANCE)) & has_slice;
  assign is_leaf = (kind == PACKET_LEAF) & has_slice;
  assign is_config = kind == PACKET_CONFIG;

  // A ray id that names no slice is discarded like a reserved kind.
  assign is_reserved = kind[2] | (~is_config & ~has_slice);

  rst_scoreboard #(
    .STAGES (STAGES)
  ) u_scoreboard (
    .stage_valid (stage_valid),
    .stage_ray   (stage_ray),
    .ray         (head_ray),
    .in_flight   (head_in_flight)
  );

  assign head_busy = head_in_flight | head_parked;

  // ARBITRATION
  // The ray write leaves first, then the oldest releasable parked leaf test,
  // then the decoded one.
  logic [SLICE_ID_WIDTH-1:0] setup_slice;
  logic [SLICE_ID_WIDTH-1:0] release_slice;
  logic [SLICE_ID_WIDTH-1:0] head_slice;
  logic                      setup_go;
  logic                      release_go;
  logic                      leaf_go;
  logic                      config_go;
  logic                      invalidate_go;
  logic                      discard;
  logic                      barrier_ready;

  assign setup_slice = setup_item[DISP_SLICE_LSB +: SLICE_ID_WIDTH];
  assign release_slice = release_ray[SLOT_WIDTH +: SLICE_ID_WIDTH];
  assign head_slice = head_ray[SLOT_WIDTH +: SLICE_ID_WIDTH];

  assign setup_go = setup_valid & credit_available[setup_slice];
  assign setup_advance = ~setup_valid | credit_available[setup_slice];
  assign release_go = release_valid & ~setup_go;
  assign release_take = release_go;

  assign leaf_go = head_valid & is_leaf & ~head_busy & credit_available[head_slice] &
                   ~setup_go & ~release_valid;
  assign park = head_valid & is_leaf & head_busy & ~parking_full;
  assign setup_start = head_valid & is_setup & ~head_parked & setup_advance;
  assign config_go = head_valid & is_config & barrier_ready;
  assign invalidate_go = config_go & head_packet[IN_INVALIDATE_BIT];
  assign discard = head_valid & is_reserved;

  assign head_ready = leaf_go | park | setup_start | config_go | discard;

  // DISPATCH REGISTER
  logic                    dispatch;
  logic [RAY_ID_WIDTH-1:0] leaf_ray;
  logic [LEAF_WIDTH-1:0]   leaf_fields;
  logic [LOW_WIDTH-1:0]    low_item;

  assign dispatch = setup_go | release_go | leaf_go | invalidate_go;
  assign leaf_ray = release_go ? release_ray : head_ray;
  assign leaf_fields = release_go ? release_leaf : head_leaf;

  always_comb begin
    if (setup_go) begin
      low_item = setup_item[LOW_WIDTH-1:0];
    end else if (invalidate_go) begin
      low_item = {{(LOW_WIDTH - 2){1'b0}}, ITEM_INVALIDATE};
    end else begin
      low_item = {leaf_fields, leaf_ray, ITEM_LEAF};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= dispatch;
    end
  end

  // The ray-write payload above the leaf fields follows the setup pipeline's
  // last stage, which only moves with a setup.
  always_ff @(posedge clk) begin
    if (dispatch) begin
      disp_data[LOW_WIDTH-1:0] <= low_item;
    end
    disp_data[DISP_WIDTH-1:LOW_WIDTH] <= setup_item[DISP_WIDTH-1:LOW_WIDTH];
  end

  // SLICE STATUS
  logic [SLICES-1:0] credit_return;
  logic [SLICES-1:0] idle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      idle_seen <= '0;
    end else begin
      credit_return <= disp_credit;
      idle_seen <= slice_idle;
    end
  end

  // CREDITS
  logic [SLICES-1:0]                   spend;
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] credit_count;
  logic [SLICES-1:0]                   credits_full;

  for (genvar slice = 0; slice < SLICES; slice++) begin : credit
    logic [CREDIT_WIDTH-1:0] returned;

    assign spend[slice] = (setup_go & (setup_slice == slice)) |
                          (release_go & (release_slice == slice)) |
                          (leaf_go & (head_slice == slice)) |
                          invalidate_go;
    assign returned = credit_count[slice] + CREDIT_WIDTH'(credit_return[slice]);
    assign credits_full[slice] = credit_count[slice] == CREDIT_WIDTH'(INPUT_QUEUE_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[slice] <= CREDIT_WIDTH'(INPUT_QUEUE_DEPTH);
        credit_available[slice] <= 1'b1;
      end else if (spend[slice]) begin
        credit_count[slice] <= returned - CREDIT_WIDTH'(1);
        credit_available[slice] <= returned != CREDIT_WIDTH'(1);
      end else begin
        credit_count[slice] <= returned;
        credit_available[slice] <= returned != CREDIT_WIDTH'(0);
      end
    end
  end

  // CONFIGURATION BARRIER
  // A registered slice idle shows a dispatched item three edges after the
  // dispatch register loads, so idle is only trusted once the register has
  // been empty that long. The barrier is registered while the configuration
  // waits at decode; nothing can then enter, so a clear barrier stays clear.
  logic [1:0] settle_count;
  logic       settled;
  logic       barrier_clear;

  assign settled = settle_count == 2'(IDLE_SETTLE);

  // A fill restarts the count too, whose three edges cover a slice's fill registers and cache write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (disp_valid | fill_busy) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign barrier_clear = ~|stage_valid & parking_empty & ~disp_valid & (&credits_full) &
                         (&idle_seen) & settled & miss_empty & ~fill_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_ready <= 1'b0;
    end else begin
      barrier_ready <= head_valid & is_config & ~config_go & barrier_clear;
    end
  end

  // VERTEX-BUFFER BASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
    end else if (config_go & head_packet[IN_WRITE_BASE_BIT]) begin
      base <= head_packet[INDEX_WIDTH-1:0];
    end
  end

endmodule
