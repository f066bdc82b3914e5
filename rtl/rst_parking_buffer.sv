// Parking buffer for leaf tests whose ray has a setup in flight or an older packet parked.
module rst_parking_buffer
  import rst_pkg::*;
#(
  parameter int DEPTH = PARKING_DEPTH,
  parameter int LEAF_WIDTH = 35,
  parameter int STAGES = 1 + RECIP_LATENCY + MUL_LATENCY
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [STAGES-1:0]                    stage_valid,
  input  logic [STAGES-1:0][RAY_ID_WIDTH-1:0]  stage_ray,
  input  logic [RAY_ID_WIDTH-1:0]              query_ray,
  output logic                                 query_parked,
  input  logic                                 insert,
  input  logic [RAY_ID_WIDTH-1:0]              insert_ray,
  input  logic [LEAF_WIDTH-1:0]                insert_leaf,
  output logic                                 full,
  output logic                                 empty,
  input  logic [SLICES-1:0]                    credit_available,
  output logic                                 release_valid,
  output logic [RAY_ID_WIDTH-1:0]              release_ray,
  output logic [LEAF_WIDTH-1:0]                release_leaf,
  input  logic                                 release_take
);

  logic [DEPTH-1:0]                   entry_valid;
  logic [DEPTH-1:0][RAY_ID_WIDTH-1:0] entry_ray;
  logic [DEPTH-1:0][LEAF_WIDTH-1:0]   entry_leaf;
  logic [DEPTH-1:0][DEPTH-1:0]        older;        // row parked before column
  logic [DEPTH-1:0]                   releasable;

  // OCCUPANCY
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] insert_slot;

  assign full = &entry_valid;
  assign empty = ~|entry_valid;
  assign free_slot = ~entry_valid & (entry_valid + DEPTH'(1));
  assign insert_slot = insert ? free_slot : '0;

  // QUERY FROM DECODE
  logic [DEPTH-1:0] query_match;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : query
    assign query_match[entry] = entry_valid[entry] & (entry_ray[entry] == query_ray);
  end

  assign query_parked = |query_match;

  // OLDEST RELEASABLE
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] taken;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : choose
    logic [DEPTH-1:0] older_candidate;

    assign candidate[entry] = releasable[entry] &
                              credit_available[entry_ray[entry][RAY_ID_WIDTH-1:SLOT_WIDTH]];

    for (genvar other = 0; other < DEPTH; other++) begin : against
      if (other == entry) begin : self
        assign older_candidate[other] = 1'b0;
      end else begin : peer
        assign older_candidate[other] = candidate[other] & older[other][entry];
      end
    end

    assign pick[entry] = candidate[entry] & ~|older_candidate;
  end

  assign release_valid = |candidate;
  assign taken = release_take ? pick : '0;

  always_comb begin
    release_ray = '0;
    release_leaf = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      release_ray = release_ray | (pick[entry] ? entry_ray[entry] : '0);
      release_leaf = release_leaf | (pick[entry] ? entry_leaf[entry] : '0);
    end
  end

  // RELEASE CONDITION
  // An entry may leave once its ray has no setup in flight. The flag is
  // registered: no setup of a parked ray can enter the setup pipeline, so a
  // clear ray stays clear. Entries of one ray share their flag and their
  // slice's credit, so the oldest-first pick keeps them in order.
  logic [DEPTH-1:0] releasable_next;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : condition
    logic in_flight;

    rst_scoreboard #(
      .STAGES (STAGES)
    ) u_scoreboard (
      .stage_valid (stage_valid),
      .stage_ray   (stage_ray),
      .ray         (entry_ray[entry]),
      .in_flight   (in_flight)
    );

    assign releasable_next[entry] = entry_valid[entry] & ~taken[entry] & ~in_flight;
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      releasable <= '0;
    end else begin
      entry_valid <= (entry_valid & ~taken) | insert_slot;
      releasable <= releasable_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (insert_slot[entry]) begin
        entry_ray[entry] <= insert_ray;
        entry_leaf[entry] <= insert_leaf;
      end
    end
  end

  // AGE ORDER
  // A new entry is younger than every other; rows and columns of empty
  // entries are never read.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (insert_slot[entry]) begin
        for (int other = 0; other < DEPTH; other++) begin
          if (other != entry) begin
            older[other][entry] <= 1'b1;
            older[entry][other] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
