// Miss merge: round robin over the slices' miss ports, a table of outstanding indices and the request port.
module rst_miss_merge
  import rst_pkg::*;
#(
  parameter int ENTRIES = MERGE_TABLE_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [SLICES-1:0]                   miss_valid,
  output logic [SLICES-1:0]                   miss_ready,
  input  logic [SLICES-1:0][INDEX_WIDTH-1:0]  miss_index,
  input  logic [INDEX_WIDTH-1:0]              base,
  output logic                                mreq_valid,
  input  logic                                mreq_ready,
  output logic [MREQ_WIDTH-1:0]               mreq_data,
  input  logic                                lookup_valid,
  input  logic [INDEX_WIDTH-1:0]              lookup_index,
  output logic [ENTRIES-1:0]                  lookup_entry,
  input  logic [ENTRIES-1:0]                  free_entry,
  output logic                                empty
);

  // MISS CAPTURE
  logic [SLICES-1:0]              waiting;
  logic [SLICES-1:0][INDEX_WIDTH-1:0] waiting_index;
  logic [SLICES-1:0]              grant;
  logic                               merge_load;

  for (genvar slice = 0; slice < SLICES; slice++) begin : capture
    rst_skid_buffer #(
      .WIDTH (INDEX_WIDTH)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (miss_valid[slice]),
      .in_ready  (miss_ready[slice]),
      .in_data   (miss_index[slice]),
      .out_valid (waiting[slice]),
      .out_ready (grant[slice] & merge_load),
      .out_data  (waiting_index[slice])
    );
  end

  // ROUND ROBIN
  // The slices above the last grant come first, then the rest from slice 0.
  logic [SLICES-1:0] last_grant;
  logic [SLICES-1:0] above_last;
  logic [SLICES-1:0] waiting_above;
  logic [SLICES-1:0] eligible;
  logic              granted;

  assign above_last = ~((last_grant << 1) - SLICES'(1));
  assign waiting_above = waiting & above_last;
  assign eligible = (|waiting_above) ? waiting_above : waiting;
  assign grant = eligible & (~eligible + SLICES'(1));
  assign granted = |waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= SLICES'(1) << (SLICES - 1);
    end else if (granted & merge_load) begin
      last_grant <= grant;
    end
  end

  // MERGE REGISTER
  logic                   merge_valid;
  logic [INDEX_WIDTH-1:0] merge_index;
  logic [INDEX_WIDTH-1:0] granted_index;

  always_comb begin
    granted_index = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      granted_index = granted_index | (grant[slice] ? waiting_index[slice] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (merge_load) begin
      merge_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load & granted) begin
      merge_index <= granted_index;
    end
  end

  // OUTSTANDING TABLE
  logic [ENTRIES-1:0]                  table_valid;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] table_index;
  logic [ENTRIES-1:0]                  merge_match;
  logic [ENTRIES-1:0]                  lookup_match;
  logic [ENTRIES-1:0]                  free_slot;
  logic                                merged;
  logic                                table_full;
  logic                                request_ready;
  logic                                allocate;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : compare
    assign merge_match[entry] = table_valid[entry] & (table_index[entry] == merge_index);
    assign lookup_match[entry] = table_valid[entry] & (table_index[entry] == lookup_index);
  end

  assign merged = |merge_match;
  assign table_full = &table_valid;
  assign free_slot = ~table_valid & (table_valid + ENTRIES'(1));

  // a request already in the table is dropped, one that finds it full waits
  assign allocate = merge_valid & ~merged & ~table_full & request_ready;
  assign merge_load = ~merge_valid | merged | allocate;

  assign lookup_entry = lookup_valid ? lookup_match : '0;

  // An entry is held until its fill has left the broadcast, so that a request for its
  // index that arrives meanwhile is merged and not sent to memory again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      table_valid <= (table_valid & ~free_entry) |
                     (allocate ? free_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate & free_slot[entry]) begin
        table_index[entry] <= merge_index;
      end
    end
  end

  // REQUEST REGISTER
  rst_skid_buffer #(
    .WIDTH (MREQ_WIDTH)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (allocate),
    .in_ready  (request_ready),
    .in_data   ({base, merge_index}),
    .out_valid (mreq_valid),
    .out_ready (mreq_ready),
    .out_data  (mreq_data)
  );

  assign empty = ~|waiting & ~merge_valid & ~|table_valid;

endmodule
