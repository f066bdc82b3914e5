// Fill register at the memory port, merge-table lookup and the broadcast pipeline to the slices.
module rst_fill_broadcast
  import rst_pkg::*;
#(
  parameter int ENTRIES = MERGE_TABLE_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fill_valid,
  input  logic [FILL_WIDTH-1:0]  fill_data,
  output logic                   lookup_valid,
  output logic [INDEX_WIDTH-1:0] lookup_index,
  input  logic [ENTRIES-1:0]     lookup_entry,
  output logic                   broadcast_valid,
  output logic [FILL_WIDTH-1:0]  broadcast_data,
  output logic [ENTRIES-1:0]     broadcast_entry,
  output logic                   busy
);

  localparam int FILL_INDEX_LSB = FILL_WIDTH - INDEX_WIDTH;

  // FILL REGISTER
  logic [FILL_WIDTH-1:0] fill_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_held <= fill_data;
  end

  assign lookup_index = fill_held[FILL_INDEX_LSB +: INDEX_WIDTH];

  // BROADCAST PIPELINE
  // A fill whose index has no table entry stops here. The matched entry travels with the
  // fill and is freed as the fill leaves the last stage. A repeated fill of an index already
  // in the pipeline is still broadcast but carries no entry, so the entry is freed only once.
  logic                  stage_valid;
  logic [FILL_WIDTH-1:0] stage_data;
  logic [ENTRIES-1:0]    stage_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_entry <= '0;
      broadcast_valid <= 1'b0;
      broadcast_entry <= '0;
    end else begin
      stage_valid <= |lookup_entry;
      stage_entry <= lookup_entry & ~stage_entry & ~broadcast_entry;
      broadcast_valid <= stage_valid;
      broadcast_entry <= stage_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      stage_data <= fill_held;
    end
    broadcast_data <= stage_data;
  end

  assign busy = stage_valid | broadcast_valid;

endmodule
