// Leaf sequencer that issues the vertex indices of each leaf test and numbers the leaves.
module rst_slice_sequencer
  import rst_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  // queue head
  input  logic                                         head_leaf,
  input  logic [INDEX_WIDTH-1:0]                       head_first,
  input  logic [COUNT_WIDTH-1:0]                       head_count,
  input  logic [SLOT_WIDTH-1:0]                        head_slot,
  output logic                                         head_take,
  // issue
  input  logic                                         issue_allowed,
  output logic                                         issue,
  output logic [INDEX_WIDTH-1:0]                       issue_index,
  output logic [TAG_WIDTH-1:0]                         issue_tags,
  output logic [COUNT_WIDTH-1:0]                       issue_count,
  // replay of the lookup in the access stage
  input  logic                                         replay,
  input  logic [INDEX_WIDTH-1:0]                       access_index,
  input  logic [TAG_WIDTH-1:0]                         access_tags,
  input  logic [COUNT_WIDTH-1:0]                       access_count,
  output logic                                         replay_wait,
  output logic                                         pending,
  output logic [SLOT_WIDTH-1:0]                        pending_slot,
  // leaf numbers held in the miss queue
  input  logic [MISS_QUEUE_DEPTH-1:0]                  entry_busy,
  input  logic [MISS_QUEUE_DEPTH*LEAF_NUMBER_WIDTH-1:0] entry_leaf
);

  localparam int CANDIDATES = MISS_QUEUE_DEPTH + 1;

  // CURRENT LEAF
  logic [INDEX_WIDTH-1:0]       next_index;
  logic [COUNT_WIDTH-1:0]       triangle;
  logic [1:0]                   corner;
  logic [COUNT_WIDTH-1:0]       count;
  logic [SLOT_WIDTH-1:0]        slot;
  logic [LEAF_NUMBER_WIDTH-1:0] leaf;
  logic [LEAF_NUMBER_WIDTH-1:0] last_number;
  logic [LEAF_NUMBER_WIDTH-1:0] next_number;

  // ISSUE SOURCE
  // With no vertex pending, the leaf at the queue head issues its first vertex at once.
  logic [COUNT_WIDTH-1:0]       issue_triangle;
  logic [1:0]                   issue_corner;
  logic [SLOT_WIDTH-1:0]        issue_slot;
  logic [LEAF_NUMBER_WIDTH-1:0] issue_leaf;
  logic                         issue_last;

  // A replay cancels the lookup issued in its cycle, so a leaf whose first vertex that is
  // stays at the queue head.
  assign issue = issue_allowed & (pending | head_leaf);
  assign head_take = issue_allowed & ~pending & head_leaf & ~replay;
  assign issue_index = pending ? next_index : head_first;
  assign issue_triangle = pending ? triangle : '0;
  assign issue_corner = pending ? corner : 2'd0;
  assign issue_count = pending ? count : head_count;
  assign issue_slot = pending ? slot : head_slot;
  assign issue_leaf = pending ? leaf : next_number;
  assign issue_last = (issue_triangle == issue_count) & (issue_corner == 2'd2);
  assign issue_tags = {issue_leaf, issue_last, issue_corner, issue_triangle, issue_slot};
  assign pending_slot = slot;

  // REPLAY
  // The sequencer returns to the replayed vertex, whose place in its leaf the access stage
  // holds, and waits until a miss-queue entry is free before it issues that vertex again.
  logic [SLOT_WIDTH-1:0]        access_slot;
  logic [COUNT_WIDTH-1:0]       access_triangle;
  logic [1:0]                   access_corner;
  logic [LEAF_NUMBER_WIDTH-1:0] access_leaf;

  assign access_slot = access_tags[SLOT_WIDTH-1:0];
  assign access_triangle = access_tags[SLOT_WIDTH +: COUNT_WIDTH];
  assign access_corner = access_tags[SLOT_WIDTH+COUNT_WIDTH +: 2];
  assign access_leaf = access_tags[TAG_WIDTH-1 -: LEAF_NUMBER_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      replay_wait <= 1'b0;
    end else if (replay) begin
      pending <= 1'b1;
      replay_wait <= 1'b1;
    end else if (issue) begin
      pending <= ~issue_last;
      replay_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay) begin
      next_index <= access_index;
      count <= access_count;
      slot <= access_slot;
      leaf <= access_leaf;
      corner <= access_corner;
      triangle <= access_triangle;
    end else if (issue) begin
      next_index <= issue_index + 1'b1;
      count <= issue_count;
      slot <= issue_slot;
      leaf <= issue_leaf;
      if (issue_corner == 2'd2) begin
        corner <= 2'd0;
        triangle <= issue_triangle + 1'b1;
      end else begin
        corner <= issue_corner + 1'b1;
        triangle <= issue_triangle;
      end
    end
  end

  // LEAF NUMBER SEARCH
  // The number for the next leaf is searched a cycle ahead from the last number taken.
  // A leaf issues at least three vertices, so the search has settled before the next one
  // starts. Each busy entry's distance from the last number marks one candidate as taken,
  // and with eight entries one of the nine candidates is always free.
  logic [CANDIDATES-1:1]        taken;
  logic [LEAF_NUMBER_WIDTH-1:0] free_step;

  always_comb begin
    logic [LEAF_NUMBER_WIDTH-1:0] distance;
    taken = '0;
    for (int entry = 0; entry < MISS_QUEUE_DEPTH; entry++) begin
      distance = entry_leaf[entry*LEAF_NUMBER_WIDTH +: LEAF_NUMBER_WIDTH] - last_number;
      for (int step = 1; step < CANDIDATES; step++) begin
        if (entry_busy[entry] && (distance == LEAF_NUMBER_WIDTH'(step))) begin
          taken[step] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    free_step = LEAF_NUMBER_WIDTH'(CANDIDATES);
    for (int step = CANDIDATES - 1; step >= 1; step--) begin
      if (!taken[step]) begin
        free_step = LEAF_NUMBER_WIDTH'(step);
      end
    end
  end

  // the first leaf after reset is number 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_number <= '1;
      next_number <= '0;
    end else begin
      if (head_take) begin
        last_number <= next_number;
      end
      next_number <= last_number + free_step;
    end
  end

endmodule
