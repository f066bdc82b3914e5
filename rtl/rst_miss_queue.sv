// Miss queue holding vertices that wait for a fill, their requests and their way back to the transform.
module rst_miss_queue
  import rst_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  // record at the access stage
  input  logic                                         record,
  input  logic [INDEX_WIDTH-1:0]                       record_index,
  input  logic [TAG_WIDTH-1:0]                         record_tags,
  input  logic [RAY_DATA_WIDTH-1:0]                    record_ray,
  input  logic [AXIS_ORDER_WIDTH-1:0]                  record_axis,
  output logic                                         free_one,
  // fill, from the boundary register
  input  logic                                         fill_valid,
  input  logic [FILL_WIDTH-1:0]                        fill_data,
  output logic                                         fill_write,
  output logic [INDEX_WIDTH-1:0]                       fill_index,
  output logic [VERTEX_WIDTH-1:0]                      fill_vertex,
  // request port
  output logic                                         miss_valid,
  input  logic                                         miss_ready,
  output logic [INDEX_WIDTH-1:0]                       miss_index,
  // release of filled entries to the transform
  output logic                                         release_ready,
  input  logic                                         release_start,
  output logic                                         release_valid,
  output logic [VERTEX_WIDTH-1:0]                      release_vertex,
  output logic [RAY_DATA_WIDTH-1:0]                    release_ray,
  output logic [AXIS_ORDER_WIDTH-1:0]                  release_axis,
  output logic [TAG_WIDTH-1:0]                         release_tags,
  // leaf numbers in use
  output logic [MISS_QUEUE_DEPTH-1:0]                  entry_busy,
  output logic [MISS_QUEUE_DEPTH*LEAF_NUMBER_WIDTH-1:0] entry_leaf,
  output logic                                         empty
);

  localparam int DEPTH = MISS_QUEUE_DEPTH;

  // ENTRY STATES
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] UNSENT = 2'd1;
  localparam logic [1:0] OFFERED = 2'd2;
  localparam logic [1:0] FILLED = 2'd3;

  logic [1:0]              state [DEPTH];
  logic [DEPTH-1:0]        free;
  logic [DEPTH-1:0]        unsent;
  logic [DEPTH-1:0]        waiting;
  logic [DEPTH-1:0]        filled;

  // ENTRY CONTENTS
  logic [INDEX_WIDTH-1:0]      index [DEPTH];
  logic [TAG_WIDTH-1:0]        tags [DEPTH];
  logic [RAY_DATA_WIDTH-1:0]   ray [DEPTH];
  logic [AXIS_ORDER_WIDTH-1:0] axis [DEPTH];
  logic [VERTEX_WIDTH-1:0]     vertex [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_state
    assign free[entry] = state[entry] == FREE;
    assign unsent[entry] = state[entry] == UNSENT;
    assign waiting[entry] = (state[entry] == UNSENT) | (state[entry] == OFFERED);
    assign filled[entry] = state[entry] == FILLED;
    assign entry_leaf[entry*LEAF_NUMBER_WIDTH +: LEAF_NUMBER_WIDTH] = tags[entry][TAG_WIDTH-1 -: LEAF_NUMBER_WIDTH];
  end

  // A filled entry keeps its leaf number until it has left for the transform.
  assign entry_busy = ~free;
  assign empty = (&free) & ~miss_valid;

  // ALLOCATION
  // A lookup that misses is recorded only while an entry is free; otherwise it is replayed.
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] record_entry;

  assign allocate = free & (~free + 1'b1);
  assign record_entry = {DEPTH{record}} & allocate;
  assign free_one = |free;

  record_finds_entry: assert property (@(posedge clk) disable iff (!rst_n) record |-> free_one);

  // FILL MATCH
  // The fill index is compared in the cycle after the boundary register, and matching
  // entries that still wait store the vertex one cycle later.
  logic [DEPTH-1:0]        fill_match;
  logic [DEPTH-1:0]        match;
  logic [DEPTH-1:0]        store;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign fill_match[entry] = fill_valid & waiting[entry] & (index[entry] == fill_data[FILL_WIDTH-1 -: INDEX_WIDTH]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= fill_match;
    end
  end

  logic fill_clock;

  rst_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_index <= fill_data[FILL_WIDTH-1 -: INDEX_WIDTH];
    fill_vertex <= fill_data[VERTEX_WIDTH-1:0];
  end

  assign store = match & waiting;
  assign fill_write = |store;

  // REQUEST PORT
  // An entry filled before its request is offered drops the request.
  logic [DEPTH-1:0]       offer_candidates;
  logic [DEPTH-1:0]       offer_select;
  logic [DEPTH-1:0]       offer;
  logic                   port_load;
  logic [INDEX_WIDTH-1:0] offer_index;

  assign offer_candidates = unsent & ~store;
  assign offer_select = offer_candidates & (~offer_candidates + 1'b1);
  assign port_load = ~miss_valid | miss_ready;
  assign offer = {DEPTH{port_load}} & offer_select;

  always_comb begin
    offer_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      offer_index = offer_index | ({INDEX_WIDTH{offer_select[entry]}} & index[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (port_load) begin
      miss_valid <= |offer_candidates;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      miss_index <= offer_index;
    end
  end

  // RELEASE
  // A filled entry goes to the access stage, and is copied into the transform and freed
  // at the next edge.
  logic [DEPTH-1:0] release_candidates;
  logic [DEPTH-1:0] release_select;
  logic [DEPTH-1:0] release_entry;
  logic [DEPTH-1:0] release_done;

  assign release_candidates = filled & ~({DEPTH{release_valid}} & release_entry);
  assign release_select = release_candidates & (~release_candidates + 1'b1);
  assign release_ready = |release_candidates;
  assign release_done = {DEPTH{release_valid}} & release_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_start;
    end
  end

  always_ff @(posedge clk) begin
    if (release_start) begin
      release_entry <= release_select;
    end
  end

  always_comb begin
    release_vertex = '0;
    release_ray = '0;
    release_axis = '0;
    release_tags = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      release_vertex = release_vertex | ({VERTEX_WIDTH{release_entry[entry]}} & vertex[entry]);
      release_ray = release_ray | ({RAY_DATA_WIDTH{release_entry[entry]}} & ray[entry]);
      release_axis = release_axis | ({AXIS_ORDER_WIDTH{release_entry[entry]}} & axis[entry]);
      release_tags = release_tags | ({TAG_WIDTH{release_entry[entry]}} & tags[entry]);
    end
  end

  // STATE UPDATE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[entry] <= FREE;
      end else if (record_entry[entry]) begin
        state[entry] <= UNSENT;
      end else if (store[entry]) begin
        state[entry] <= FILLED;
      end else if (offer[entry]) begin
        state[entry] <= OFFERED;
      end else if (release_done[entry]) begin
        state[entry] <= FREE;
      end
    end

    // STORAGE
    logic                        record_clock;
    logic                        store_clock;
    logic [INDEX_WIDTH-1:0]      stored_index;
    logic [TAG_WIDTH-1:0]        stored_tags;
    logic [RAY_DATA_WIDTH-1:0]   stored_ray;
    logic [AXIS_ORDER_WIDTH-1:0] stored_axis;
    logic [VERTEX_WIDTH-1:0]     stored_vertex;

    rst_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (record_entry[entry]),
      .scan_en   (scan_en),
      .gated_clk (record_clock)
    );

    rst_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (store[entry]),
      .scan_en   (scan_en),
      .gated_clk (store_clock)
    );

    always_ff @(posedge record_clock) begin
      stored_index <= record_index;
      stored_tags <= record_tags;
      stored_ray <= record_ray;
      stored_axis <= record_axis;
    end

    always_ff @(posedge store_clock) begin
      stored_vertex <= fill_vertex;
    end

    assign index[entry] = stored_index;
    assign tags[entry] = stored_tags;
    assign ray[entry] = stored_ray;
    assign axis[entry] = stored_axis;
    assign vertex[entry] = stored_vertex;
  end

endmodule
