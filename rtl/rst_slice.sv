// Slice of the shear transform unit: ray table, vertex cache, miss queue and transform for 64 rays.
module rst_slice
  import rst_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLICE_ID_WIDTH-1:0]    slice_id,
  input  logic                         disp_valid,
  input  logic [DISP_WIDTH-1:0]        disp_data,
  output logic                         disp_credit,
  output logic                         slice_idle,
  input  logic                         fill_valid,
  input  logic [FILL_WIDTH-1:0]        fill_data,
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic [INDEX_WIDTH-1:0]       miss_index,
  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [RESULT_WIDTH-1:0]      res_data,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS_SLICE-1:0] scan_in,
  output logic [SCAN_CHAINS_SLICE-1:0] scan_out
);

  localparam int ITEM_WIDTH = DISP_WIDTH - SLICE_ID_WIDTH;
  localparam int PAYLOAD_WIDTH = DISP_WIDTH - DISP_PAYLOAD_LSB;

  // chains are stitched after placement
  assign scan_out = '0;

  // BOUNDARY REGISTERS
  // The registered reset is the slice's own synchronous reset.
  logic                      reset_n;
  logic [SLICE_ID_WIDTH-1:0] slice_number;
  logic                      input_valid;
  logic [DISP_WIDTH-1:0]     input_data;
  logic                      fill_in_valid;
  logic [FILL_WIDTH-1:0]     fill_in_data;
  logic                      input_clock;
  logic                      fill_clock;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    slice_number <= slice_id;
    input_valid <= disp_valid;
    fill_in_valid <= fill_valid;
  end

  rst_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (disp_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= disp_data;
  end

  rst_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_in_data <= fill_data;
  end

  // DISPATCH DECODE
  // Ray writes and leaf tests are taken by their own slice, invalidates by every slice.
  logic [1:0]            item_kind;
  logic                  item_take;
  logic [ITEM_WIDTH-1:0] item_data;

  assign item_kind = input_data[1:0];
  assign item_take = reset_n
                   & input_valid
                   & ((item_kind == ITEM_INVALIDATE)
                   | (((item_kind == ITEM_RAY_WRITE) | (item_kind == ITEM_LEAF))
                   & (input_data[DISP_SLICE_LSB +: SLICE_ID_WIDTH] == slice_number)));
  assign item_data = {input_data[DISP_WIDTH-1:DISP_PAYLOAD_LSB], input_data[DISP_SLICE_LSB-1:0]};

  // INPUT QUEUE
  logic                     head_valid;
  logic [ITEM_WIDTH-1:0]    head_data;
  logic                     head_pop;
  logic                     queue_empty;
  logic [1:0]               head_kind;
  logic [SLOT_WIDTH-1:0]    head_slot;
  logic [PAYLOAD_WIDTH-1:0] head_payload;

  rst_slice_input_queue u_input_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .item_valid (item_take),
    .item_data  (item_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .credit     (disp_credit),
    .empty      (queue_empty)
  );

  assign head_kind = head_data[1:0];
  assign head_slot = head_data[DISP_SLOT_LSB +: SLOT_WIDTH];
  assign head_payload = head_data[ITEM_WIDTH-1 -: PAYLOAD_WIDTH];

  // LOOKUP IN THE ACCESS STAGE
  logic                 access_lookup;
  logic [TAG_WIDTH-1:0] access_tags;

  // QUEUE HEAD
  // A ray write waits while the sequencer still has vertices of that slot to issue or
  // looks one up, so it never meets a read of its slot in the ray table and a lookup that
  // is issued again reads the same ray.
  logic                  pending;
  logic [SLOT_WIDTH-1:0] pending_slot;
  logic                  head_take;
  logic                  head_leaf;
  logic                  head_ray_write;
  logic                  head_invalidate;

  assign head_leaf = reset_n & head_valid & (head_kind == ITEM_LEAF);
  assign head_ray_write = reset_n
                        & head_valid
                        & (head_kind == ITEM_RAY_WRITE)
                        & ~(pending & (pending_slot == head_slot))
                        & ~(access_lookup & (access_tags[SLOT_WIDTH-1:0] == head_slot));
  assign head_invalidate = reset_n & head_valid & (head_kind == ITEM_INVALIDATE);
  assign head_pop = head_take | head_ray_write | head_invalidate;

  // ISSUE CONTROL
  // Filled miss entries go first. A lookup issues when the transform is sure to move at the
  // next edge and the cache port is free; room in the miss queue is not asked for. A lookup
  // that misses when no entry is free is replayed: it is not recorded, the lookup behind it
  // is cancelled, and the sequencer returns to it and issues it again once an entry is free.
  logic                  result_ready;
  logic                  transform_valid;
  logic                  room_next;
  logic                  release_ready;
  logic                  release_start;
  logic                  fill_write;
  logic                  free_one;
  logic                  access_hit;
  logic                  replay;
  logic                  replay_wait;
  logic                  issue_allowed;

  assign room_next = ~res_valid | res_ready | (result_ready & ~transform_valid);
  assign release_start = reset_n & release_ready & room_next;
  assign replay = access_lookup & ~access_hit & ~free_one;
  assign issue_allowed = reset_n
                       & room_next
                       & ~release_ready
                       & ~fill_write
                       & (~replay_wait | free_one);

  // SEQUENCER
  logic [INDEX_WIDTH-1:0]                        access_index;
  logic [COUNT_WIDTH-1:0]                        access_count;
  logic                                          issue;
  logic [INDEX_WIDTH-1:0]                        issue_index;
  logic [TAG_WIDTH-1:0]                          issue_tags;
  logic [COUNT_WIDTH-1:0]                        issue_count;
  logic [MISS_QUEUE_DEPTH-1:0]                   entry_busy;
  logic [MISS_QUEUE_DEPTH*LEAF_NUMBER_WIDTH-1:0] entry_leaf;

  rst_slice_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_leaf     (head_leaf),
    .head_first    (head_payload[INDEX_WIDTH-1:0]),
    .head_count    (head_payload[INDEX_WIDTH +: COUNT_WIDTH]),
    .head_slot     (head_slot),
    .head_take     (head_take),
    .issue_allowed (issue_allowed),
    .replay        (replay),
    .replay_wait   (replay_wait),
    .access_index  (access_index),
    .access_tags   (access_tags),
    .access_count  (access_count),
    .issue         (issue),
    .issue_count   (issue_count),
    .issue_index   (issue_index),
    .issue_tags    (issue_tags),
    .pending       (pending),
    .pending_slot  (pending_slot),
    .entry_busy    (entry_busy),
    .entry_leaf    (entry_leaf)
  );

  // RAY TABLE
  logic [RAY_DATA_WIDTH-1:0]   access_ray;
  logic [AXIS_ORDER_WIDTH-1:0] access_axis;

  rst_ray_table u_ray_table (
    .clk         (clk),
    .write       (head_ray_write),
    .write_slot  (head_slot),
    .write_ray   (head_payload[RAY_DATA_WIDTH-1:0]),
    .write_axis  (head_payload[PAYLOAD_WIDTH-1 -: AXIS_ORDER_WIDTH]),
    .read        (issue),
    .read_slot   (issue_tags[SLOT_WIDTH-1:0]),
    .access_slot (access_tags[SLOT_WIDTH-1:0]),
    .access_ray  (access_ray),
    .access_axis (access_axis)
  );

  // VERTEX CACHE
  logic [VERTEX_WIDTH-1:0] access_vertex;
  logic [INDEX_WIDTH-1:0]  fill_index;
  logic [VERTEX_WIDTH-1:0] fill_vertex;

  rst_vertex_cache u_vertex_cache (
    .clk           (clk),
    .rst_n         (reset_n),
    .invalidate    (head_invalidate),
    .lookup        (issue),
    .cancel        (replay),
    .lookup_index  (issue_index),
    .access_lookup (access_lookup),
    .access_index  (access_index),
    .access_hit    (access_hit),
    .access_vertex (access_vertex),
    .fill_write    (fill_write),
    .fill_index    (fill_index),
    .fill_vertex   (fill_vertex)
  );

  always_ff @(posedge clk) begin
    if (issue) begin
      access_tags <= issue_tags;
      access_count <= issue_count;
    end
  end

  // MISS QUEUE
  logic                        release_valid;
  logic [VERTEX_WIDTH-1:0]     release_vertex;
  logic [RAY_DATA_WIDTH-1:0]   release_ray;
  logic [AXIS_ORDER_WIDTH-1:0] release_axis;
  logic [TAG_WIDTH-1:0]        release_tags;
  logic                        miss_empty;

  rst_miss_queue u_miss_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .record         (access_lookup & ~access_hit & free_one),
    .record_index   (access_index),
    .record_tags    (access_tags),
    .record_ray     (access_ray),
    .record_axis    (access_axis),
    .free_one       (free_one),
    .fill_valid     (reset_n & fill_in_valid),
    .fill_data      (fill_in_data),
    .fill_write     (fill_write),
    .fill_index     (fill_index),
    .fill_vertex    (fill_vertex),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_index     (miss_index),
    .release_ready  (release_ready),
    .release_start  (release_start),
    .release_valid  (release_valid),
    .release_vertex (release_vertex),
    .release_ray    (release_ray),
    .release_axis   (release_axis),
    .release_tags   (release_tags),
    .entry_busy     (entry_busy),
    .entry_leaf     (entry_leaf),
    .empty          (miss_empty)
  );

  // TRANSFORM
  // A released entry and a hit never meet, because a release holds back the issue.
  logic [RESULT_WIDTH-1:0] transform_data;
  logic                    transform_busy;

  rst_transform u_transform (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .enable    (result_ready),
    .in_valid  (release_valid | access_hit),
    .in_vertex (release_valid ? release_vertex : access_vertex),
    .in_axis   (release_valid ? release_axis : access_axis),
    .in_ray    (release_valid ? release_ray : access_ray),
    .in_tags   (release_valid ? release_tags : access_tags),
    .out_valid (transform_valid),
    .out_data  (transform_data),
    .busy      (transform_busy)
  );

  // RESULT PORT
  rst_skid_buffer #(
    .WIDTH (RESULT_WIDTH)
  ) u_result_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (transform_valid),
    .in_ready  (result_ready),
    .in_data   (transform_data),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

  // CHECKS
  // The access stage never waits: an item there always finds the transform moving.
  access_moves: assert property (@(posedge clk) disable iff (!reset_n)
    (access_lookup | release_valid) |-> result_ready);

  // A lookup is replayed only when every miss-queue entry is taken.
  replay_only_when_full: assert property (@(posedge clk) disable iff (!reset_n)
    replay |-> (entry_busy == '1));

  // IDLE
  logic busy;

  assign busy = ~queue_empty
              | pending
              | access_lookup
              | release_valid
              | transform_busy
              | ~miss_empty
              | res_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_idle <= 1'b1;
    end else begin
      slice_idle <= ~busy;
    end
  end

endmodule
