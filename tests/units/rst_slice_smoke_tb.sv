// Smoke test of one slice: ray writes, leaf tests with hits and misses, fills, invalidate and result backpressure.
`timescale 1ns/1ps
module rst_slice_smoke_tb;
  import rst_pkg::*;

  localparam int SLICE = 3;
  localparam int MAX_LEAVES = 4096;
  localparam int MAX_CYCLES = 200000;
  localparam int SLICE_LATENCY = 10;
  localparam logic [31:0] HELD_INDEX = 32'h0E00_0001;

  // CLOCK AND PORTS
  realtime period_ns = 0.909;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic [DISP_WIDTH-1:0] disp_data = '0;
  logic disp_credit;
  logic slice_idle;
  logic fill_valid = 1'b0;
  logic [FILL_WIDTH-1:0] fill_data = '0;
  logic miss_valid;
  logic miss_ready = 1'b0;
  logic [INDEX_WIDTH-1:0] miss_index;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [RESULT_WIDTH-1:0] res_data;
  logic [SCAN_CHAINS_SLICE-1:0] scan_out;

  rst_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_id    (3'(SLICE)),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_credit (disp_credit),
    .slice_idle  (slice_idle),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_index  (miss_index),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // NUMBERS
  // Every value is a multiple of 1/4 well inside 24 bits, so each operation is exact.
  function automatic logic [31:0] quarter_float(input int quarters, input logic zero_sign);
    int unsigned magnitude;
    int msb;
    logic [31:0] bits;
    if (quarters == 0) begin
      return {zero_sign, 31'd0};
    end
    magnitude = quarters < 0 ? -quarters : quarters;
    msb = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (magnitude[bit_index]) begin
        msb = bit_index;
      end
    end
    bits[31] = quarters < 0;
    bits[30:23] = 8'(msb + 127 - 2);
    bits[22:0] = 23'((magnitude << (23 - msb)) & 32'h7FFFFF);
    return bits;
  endfunction

  function automatic int vertex_component(input logic [31:0] index, input int axis);
    int unsigned mixed;
    mixed = index * 32'd2654435761 + 32'(axis) * 32'd40503;
    return int'((mixed >> 16) % 81) - 40;
  endfunction

  function automatic logic [95:0] vertex_bits(input logic [31:0] index);
    return {quarter_float(4 * vertex_component(index, 2), 1'b0),
            quarter_float(4 * vertex_component(index, 1), 1'b0),
            quarter_float(4 * vertex_component(index, 0), 1'b0)};
  endfunction

  // RAY TABLE MODEL
  int origin [SLOTS][3];
  int shear_exponent [SLOTS][3];
  int shear_sign [SLOTS][3];
  int axis_order [SLOTS][3];
  bit slot_written [SLOTS];

  // LEAF RECORDS
  int leaf_total = 0;
  int leaf_oldest = 0;
  int leaf_slot [MAX_LEAVES];
  logic [31:0] leaf_first [MAX_LEAVES];
  int leaf_triangles [MAX_LEAVES];
  int leaf_number [MAX_LEAVES];
  int leaf_delivered [MAX_LEAVES];
  int leaf_dispatch_cycle [MAX_LEAVES];
  bit leaf_timed [MAX_LEAVES];
  int leaf_origin [MAX_LEAVES][3];
  int leaf_exponent [MAX_LEAVES][3];
  int leaf_sign [MAX_LEAVES][3];
  int leaf_axis [MAX_LEAVES][3];
  bit leaf_got [MAX_LEAVES][24];

  int window_count = 0;
  int window_first = 0;
  int window_last = 0;
  int errors = 0;
  int cycle = 0;
  int results = 0;
  int requests = 0;
  int fills = 0;
  int credits = INPUT_QUEUE_DEPTH;
  int first_leaf_after_reset = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // expected result of vertex k of a leaf
  function automatic logic [95:0] expected_coordinates(input int leaf, input int k);
    logic [31:0] index;
    int vertex [3];
    int translated [3];
    int product [3];
    int x_quarters;
    int y_quarters;
    index = leaf_first[leaf] + 32'(k);
    for (int axis = 0; axis < 3; axis++) begin
      vertex[axis] = vertex_component(index, axis);
    end
    for (int axis = 0; axis < 3; axis++) begin
      translated[axis] = vertex[leaf_axis[leaf][axis]] - leaf_origin[leaf][axis];
    end
    for (int axis = 0; axis < 3; axis++) begin
      product[axis] = leaf_sign[leaf][axis] * translated[2] * (1 << (leaf_exponent[leaf][axis] + 2));
    end
    x_quarters = translated[0] * 4 - product[0];
    y_quarters = translated[1] * 4 - product[1];
    return {quarter_float(product[2], leaf_sign[leaf][2] < 0),
            quarter_float(y_quarters, 1'b0),
            quarter_float(x_quarters, 1'b0)};
  endfunction

  // DISPATCH ITEMS
  logic [DISP_WIDTH-1:0] pending_items [$];
  int pending_leaf [$];

  task automatic queue_ray_write(input int slice, input int slot);
    logic [DISP_WIDTH-1:0] item;
    int permutation;
    int axes [3];
    item = '0;
    item[1:0] = ITEM_RAY_WRITE;
    item[7:2] = 6'(slot);
    item[10:8] = 3'(slice);
    permutation = $urandom_range(0, 5);
    axes[2] = permutation / 2;
    axes[0] = (axes[2] + 1) % 3;
    axes[1] = (axes[0] + 1) % 3;
    if (permutation % 2 == 1) begin
      axes[0] = (axes[2] + 2) % 3;
      axes[1] = (axes[2] + 1) % 3;
    end
    for (int axis = 0; axis < 3; axis++) begin
      int value;
      int exponent;
      int sign;
      value = $urandom_range(0, 80) - 40;
      exponent = $urandom_range(0, 3) - 2;
      sign = $urandom_range(0, 1) == 1 ? -1 : 1;
      item[11 + 32*axis +: 32] = quarter_float(4 * value, 1'b0);
      item[107 + 32*axis +: 32] = quarter_float(sign * (1 << (exponent + 2)), 1'b0);
      item[203 + 2*axis +: 2] = 2'(axes[axis]);
      if (slice == SLICE) begin
        origin[slot][axis] = value;
        shear_exponent[slot][axis] = exponent;
        shear_sign[slot][axis] = sign;
        axis_order[slot][axis] = axes[axis];
      end
    end
    if (slice == SLICE) begin
      slot_written[slot] = 1'b1;
    end
    pending_items.push_back(item);
    pending_leaf.push_back(slice == SLICE ? -2 : -3);
  endtask

  task automatic queue_leaf(input int slice, input int slot, input logic [31:0] first, input int triangles,
                            input bit timed);
    logic [DISP_WIDTH-1:0] item;
    int leaf;
    item = '0;
    item[1:0] = ITEM_LEAF;
    item[7:2] = 6'(slot);
    item[10:8] = 3'(slice);
    item[42:11] = first;
    item[45:43] = 3'(triangles - 1);
    if (slice != SLICE) begin
      pending_items.push_back(item);
      pending_leaf.push_back(-3);
      return;
    end
    leaf = leaf_total;
    leaf_total++;
    leaf_slot[leaf] = slot;
    leaf_first[leaf] = first;
    leaf_triangles[leaf] = triangles;
    leaf_number[leaf] = -1;
    leaf_delivered[leaf] = 0;
    leaf_timed[leaf] = timed;
    for (int k = 0; k < 24; k++) begin
      leaf_got[leaf][k] = 1'b0;
    end
    for (int axis = 0; axis < 3; axis++) begin
      leaf_origin[leaf][axis] = origin[slot][axis];
      leaf_exponent[leaf][axis] = shear_exponent[slot][axis];
      leaf_sign[leaf][axis] = shear_sign[slot][axis];
      leaf_axis[leaf][axis] = axis_order[slot][axis];
    end
    pending_items.push_back(item);
    pending_leaf.push_back(leaf);
  endtask

  task automatic queue_invalidate();
    logic [DISP_WIDTH-1:0] item;
    item = '0;
    item[1:0] = ITEM_INVALIDATE;
    item[10:8] = 3'($urandom_range(0, 7));
    pending_items.push_back(item);
    pending_leaf.push_back(-2);
  endtask

  // MEMORY MODEL
  int fill_due [$];
  logic [31:0] fill_index_queue [$];
  bit dispatched_index [logic [31:0]];

  // TRAFFIC SETTINGS
  int dispatch_percent = 100;
  int result_ready_percent = 100;
  int miss_ready_percent = 100;
  int fill_delay_max = 20;
  bit spurious_fills = 1'b0;
  bit duplicate_fills = 1'b0;
  int counted_requests = 0;
  bit count_requests = 1'b0;

  // A request stays on the port until taken, so its vertex may already have been filled
  // through another entry; it must still name a vertex of a leaf test sent to this slice.
  function automatic bit index_wanted(input logic [31:0] index);
    return dispatched_index.exists(index);
  endfunction

  // RESULT CHECK
  task automatic check_result(input logic [RESULT_WIDTH-1:0] data);
    int slot;
    int triangle;
    int corner;
    int number;
    int k;
    bit last;
    bit found;
    logic [95:0] coordinates;
    slot = int'(data[101:96]);
    triangle = int'(data[104:102]);
    corner = int'(data[106:105]);
    last = data[107];
    number = int'(data[113:108]);
    k = 3 * triangle + corner;
    found = 1'b0;
    results++;
    if (corner > 2) begin
      fail($sformatf("corner %0d", corner));
      return;
    end
    for (int leaf = leaf_oldest; leaf < leaf_total && !found; leaf++) begin
      if (leaf_slot[leaf] != slot || k >= 3 * leaf_triangles[leaf] || leaf_got[leaf][k]) begin
        continue;
      end
      if (leaf_number[leaf] >= 0 && leaf_number[leaf] != number) begin
        continue;
      end
      coordinates = expected_coordinates(leaf, k);
      if (leaf_number[leaf] < 0 && coordinates != data[95:0]) begin
        continue;
      end
      found = 1'b1;
      if (leaf_number[leaf] < 0) begin
        for (int other = leaf_oldest; other < leaf_total; other++) begin
          if (other != leaf && leaf_number[other] == number
              && leaf_delivered[other] < 3 * leaf_triangles[other]) begin
            fail($sformatf("leaf number %0d shared by outstanding leaf tests %0d and %0d", number, other, leaf));
          end
        end
        if (leaf == first_leaf_after_reset && number != 0) begin
          fail($sformatf("first leaf after reset has number %0d", number));
        end
        leaf_number[leaf] = number;
      end
      if (coordinates != data[95:0]) begin
        fail($sformatf("leaf %0d vertex %0d: got %h, expected %h", leaf, k, data[95:0], coordinates));
      end
      if (last != ((triangle == leaf_triangles[leaf] - 1) && corner == 2)) begin
        fail($sformatf("leaf %0d vertex %0d: last flag %0b", leaf, k, last));
      end
      if (leaf_timed[leaf] && cycle != leaf_dispatch_cycle[leaf] + SLICE_LATENCY + k) begin
        fail($sformatf("leaf %0d vertex %0d: latency %0d, expected %0d", leaf, k,
                       cycle - leaf_dispatch_cycle[leaf], SLICE_LATENCY + k));
      end
      leaf_got[leaf][k] = 1'b1;
      leaf_delivered[leaf]++;
      if (window_count == 0) begin
        window_first = cycle;
      end
      window_count++;
      window_last = cycle;
    end
    if (!found) begin
      fail($sformatf("unexpected result %h", data));
    end
    while (leaf_oldest < leaf_total && leaf_delivered[leaf_oldest] == 3 * leaf_triangles[leaf_oldest]) begin
      leaf_oldest++;
    end
  endtask

  // CYCLE LOOP
  // Inputs change at the falling edge; a transfer is counted for the next rising edge.
  always @(negedge clk) begin
    cycle++;
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $finish;
    end

    if (rst_n) begin
      // results
      res_ready = ($urandom_range(0, 99) < result_ready_percent);
      if (res_valid && res_ready) begin
        check_result(res_data);
      end

      // credits and idle
      if (disp_credit) begin
        credits++;
        if (credits > INPUT_QUEUE_DEPTH) begin
          fail("more credits returned than spent");
        end
      end

      // requests
      miss_ready = ($urandom_range(0, 99) < miss_ready_percent);
      if (miss_valid && miss_ready) begin
        requests++;
        if (count_requests) begin
          counted_requests++;
        end
        if (!index_wanted(miss_index)) begin
          fail($sformatf("request for index %h that no vertex waits for", miss_index));
        end
        fill_due.push_back(cycle + (miss_index == HELD_INDEX ? 700 : $urandom_range(1, fill_delay_max)));
        fill_index_queue.push_back(miss_index);
        if (duplicate_fills && $urandom_range(0, 9) == 0) begin
          fill_due.push_back(cycle + $urandom_range(1, 2 * fill_delay_max));
          fill_index_queue.push_back(miss_index);
        end
      end

      // fills, at most one a cycle
      fill_valid = 1'b0;
      begin
        int chosen;
        chosen = -1;
        for (int entry = 0; entry < fill_due.size(); entry++) begin
          if (fill_due[entry] <= cycle && (chosen < 0 || fill_due[entry] < fill_due[chosen])) begin
            chosen = entry;
          end
        end
        if (chosen >= 0) begin
          fill_valid = 1'b1;
          fill_data = {fill_index_queue[chosen], vertex_bits(fill_index_queue[chosen])};
          fill_due.delete(chosen);
          fill_index_queue.delete(chosen);
          fills++;
        end else if (spurious_fills && $urandom_range(0, 19) == 0) begin
          logic [31:0] stray;
          stray = 32'h7700_0000 + 32'($urandom_range(0, 4095));
          fill_valid = 1'b1;
          fill_data = {stray, ~vertex_bits(stray)};
        end
      end

      // dispatch
      disp_valid = 1'b0;
      if (pending_items.size() > 0 && $urandom_range(0, 99) < dispatch_percent) begin
        logic [DISP_WIDTH-1:0] item;
        bit mine;
        item = pending_items[0];
        mine = (item[1:0] == ITEM_INVALIDATE) || (item[10:8] == 3'(SLICE));
        if (!mine || credits > 0) begin
          disp_valid = 1'b1;
          disp_data = item;
          if (mine) begin
            credits--;
          end
          if (pending_leaf[0] >= 0) begin
            leaf_dispatch_cycle[pending_leaf[0]] = cycle;
            for (int k = 0; k < 3 * leaf_triangles[pending_leaf[0]]; k++) begin
              dispatched_index[leaf_first[pending_leaf[0]] + 32'(k)] = 1'b1;
            end
          end
          void'(pending_items.pop_front());
          void'(pending_leaf.pop_front());
        end
      end
    end else begin
      disp_valid = 1'b0;
      fill_valid = 1'b0;
      miss_ready = 1'b0;
      res_ready = 1'b0;
    end
  end

  // idle must have fallen by the credit return of a leaf test
  always @(negedge clk) begin
    if (rst_n && disp_credit && slice_idle && leaf_oldest < leaf_total) begin
      fail("slice idle while a leaf test is outstanding");
    end
  end

  // SEQUENCE
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((pending_items.size() > 0 || leaf_oldest < leaf_total || !slice_idle
            || credits != INPUT_QUEUE_DEPTH) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail($sformatf("not drained: %0d items unsent, leaf %0d of %0d, idle %0b, credits %0d",
                     pending_items.size(), leaf_oldest, leaf_total, slice_idle, credits));
    end
    wait_cycles(3);
  endtask

  task automatic random_leaf(input bit any_slice);
    int slot;
    logic [31:0] first;
    slot = $urandom_range(0, 7);
    first = 32'h00AB_0000 + 32'($urandom_range(0, 2)) * 32'd256 + 32'($urandom_range(0, 40));
    queue_leaf(any_slice && $urandom_range(0, 9) == 0 ? (SLICE + 1) % 8 : SLICE, slot, first,
               $urandom_range(1, 8), 1'b0);
  endtask

  task automatic expect_requests(input int slice, input int slot, input logic [31:0] first, input int triangles,
                                 input bit timed, input int expected);
    counted_requests = 0;
    count_requests = 1'b1;
    queue_leaf(slice, slot, first, triangles, timed);
    wait_drained();
    count_requests = 1'b0;
    if (counted_requests != expected) begin
      fail($sformatf("leaf test at %h: %0d requests, expected %0d", first, counted_requests, expected));
    end
  endtask

  int seed_value;

  initial begin
    if ($value$plusargs("seed=%d", seed_value)) begin
      void'($urandom(seed_value));
    end

    // RESET
    wait_cycles(6);
    if (res_valid !== 1'b0 || miss_valid !== 1'b0 || disp_credit !== 1'b0) begin
      fail("outputs not low in reset");
    end
    rst_n = 1'b1;
    wait_cycles(3);
    if (slice_idle !== 1'b1) begin
      fail("slice not idle after reset");
    end

    // RAY WRITES
    for (int slot = 0; slot < 8; slot++) begin
      queue_ray_write(SLICE, slot);
      queue_ray_write((SLICE + 5) % 8, slot);
    end
    wait_drained();

    // MISSES THEN HITS
    // The second copy of the leaf hits throughout and is timed from the input register.
    queue_leaf(SLICE, 1, 32'd100, 3, 1'b0);
    wait_drained();
    queue_leaf(SLICE, 1, 32'd100, 3, 1'b1);
    wait_drained();
    queue_leaf(SLICE, 2, 32'd100, 2, 1'b1);
    queue_leaf(SLICE, 1, 32'd103, 1, 1'b0);
    wait_drained();
    $display("hit latency checked, %0d results", results);

    // THROUGHPUT
    // Leaf tests that hit throughout leave one vertex a cycle, with no gap between them.
    for (int item = 0; item < 12; item++) begin
      queue_leaf(SLICE, item % 8, 32'd100, 3, 1'b0);
    end
    window_count = 0;
    wait_drained();
    if (window_count != 108 || window_last - window_first + 1 != window_count) begin
      fail($sformatf("%0d results over %0d cycles", window_count, window_last - window_first + 1));
    end

    // INDEX WRAP
    queue_leaf(SLICE, 4, 32'hFFFF_FFFE, 2, 1'b0);
    wait_drained();

    // RANDOM TRAFFIC
    dispatch_percent = 70;
    result_ready_percent = 60;
    miss_ready_percent = 50;
    fill_delay_max = 60;
    spurious_fills = 1'b1;
    duplicate_fills = 1'b1;
    for (int item = 0; item < 400; item++) begin
      if ($urandom_range(0, 99) < 12) begin
        queue_ray_write($urandom_range(0, 9) == 0 ? (SLICE + 2) % 8 : SLICE, $urandom_range(0, 7));
      end else begin
        random_leaf(1'b1);
      end
    end
    wait_drained();
    $display("random traffic done, %0d results, %0d requests, %0d fills", results, requests, fills);

    // BACKPRESSURE
    result_ready_percent = 15;
    for (int item = 0; item < 60; item++) begin
      random_leaf(1'b0);
    end
    wait_drained();
    result_ready_percent = 60;

    // LEAF NUMBER WRAP
    // One vertex waits far longer than 64 leaf tests take, so the numbering passes its leaf
    // number while it waits and must skip it.
    result_ready_percent = 100;
    miss_ready_percent = 100;
    dispatch_percent = 100;
    fill_delay_max = 10;
    queue_leaf(SLICE, 0, 32'h0DFF_FFFE, 1, 1'b0);
    queue_leaf(SLICE, 0, 32'h0E00_0002, 1, 1'b0);
    wait_drained();
    queue_leaf(SLICE, 0, 32'h0E00_0000, 1, 1'b0);
    for (int item = 0; item < 90; item++) begin
      queue_leaf(SLICE, item % 8, 32'd100, 1, 1'b0);
    end
    wait_drained();
    result_ready_percent = 60;
    miss_ready_percent = 50;

    // RAY WRITE BEHIND MISSES OF ITS SLOT
    // Vertices waiting for a fill keep the ray data of their leaf test.
    fill_delay_max = 80;
    queue_leaf(SLICE, 5, 32'h0C00_0000, 4, 1'b0);
    queue_ray_write(SLICE, 5);
    queue_leaf(SLICE, 5, 32'h0C00_0000, 4, 1'b0);
    queue_ray_write(SLICE, 5);
    queue_leaf(SLICE, 5, 32'h0C00_0001, 2, 1'b0);
    wait_drained();

    // INVALIDATE
    // A warm leaf test misses on every vertex after the cache is cleared.
    result_ready_percent = 100;
    miss_ready_percent = 100;
    fill_delay_max = 20;
    spurious_fills = 1'b0;
    duplicate_fills = 1'b0;
    queue_leaf(SLICE, 1, 32'd100, 3, 1'b0);
    wait_drained();
    queue_leaf(SLICE, 1, 32'd100, 3, 1'b1);
    wait_drained();
    queue_invalidate();
    wait_drained();
    expect_requests(SLICE, 1, 32'd100, 3, 1'b0, 9);

    // BOTH WAYS
    // A second tag in the same sets goes to way 1, and then both ways hit.
    expect_requests(SLICE, 2, 32'd356, 3, 1'b0, 9);
    expect_requests(SLICE, 1, 32'd100, 3, 1'b1, 0);
    expect_requests(SLICE, 6, 32'd356, 3, 1'b1, 0);

    // RESET IN TRAFFIC
    // The memory side is reset with the slice and leaf numbers start again at 0.
    result_ready_percent = 50;
    for (int item = 0; item < 30; item++) begin
      random_leaf(1'b0);
    end
    wait_cycles(40);
    rst_n = 1'b0;
    wait_cycles(4);
    pending_items.delete();
    pending_leaf.delete();
    fill_due.delete();
    fill_index_queue.delete();
    dispatched_index.delete();
    leaf_oldest = leaf_total;
    credits = INPUT_QUEUE_DEPTH;
    first_leaf_after_reset = leaf_total;
    if (res_valid !== 1'b0 || miss_valid !== 1'b0) begin
      fail("outputs not low in reset");
    end
    rst_n = 1'b1;
    result_ready_percent = 80;
    queue_leaf(SLICE, 3, 32'h0005_0000, 8, 1'b0);
    for (int item = 0; item < 20; item++) begin
      random_leaf(1'b0);
    end
    wait_drained();

    $display("FIGURE cycles %0d", cycle);
    $display("%0d results, %0d requests, %0d fills, %0d leaf tests", results, requests, fills, leaf_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
