// Short smoke test of the assembled unit, checked at its pins and on its dispatch bus.
`timescale 1ps/1ps
module rst_unit_smoke_tb;
  import rst_pkg::*;

  // DUT
  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           in_valid = 1'b0;
  logic                           in_ready;
  logic [IN_WIDTH-1:0]            in_data = '0;
  logic                           mreq_valid;
  logic                           mreq_ready = 1'b1;
  logic [MREQ_WIDTH-1:0]          mreq_data;
  logic                           fill_valid = 1'b0;
  logic [FILL_WIDTH-1:0]          fill_data = '0;
  logic [SLICES-1:0]              res_valid;
  logic [SLICES-1:0]              res_ready = '1;
  logic [RESULT_WIDTH*SLICES-1:0] res_data;
  logic                           scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0]          scan_in = '0;
  logic [SCAN_WIDTH-1:0]          scan_out;

  rst_unit dut (.*);

  always #455 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // CHECKS
  int errors = 0;
  int phase_errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", cycle, message);
  endfunction

  // STIMULUS KNOBS
  int ready_percent = 100;
  int mreq_ready_percent = 100;
  int stale_fill_percent = 0;
  bit in_reset = 1'b1;

  // PACKETS
  function automatic logic [255:0] junk();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) value[32*word +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [255:0] setup_packet(int ray, logic [95:0] origin, logic [95:0] direction,
                                                bit instance_entry);
    logic [255:0] packet = junk();
    packet[255:253] = instance_entry ? PACKET_INSTANCE : PACKET_SETUP;
    packet[200:192] = 9'(ray);
    packet[95:0] = origin;
    packet[191:96] = direction;
    return packet;
  endfunction

  function automatic logic [255:0] leaf_packet(int ray, logic [31:0] first, int count);
    logic [255:0] packet = junk();
    packet[255:253] = PACKET_LEAF;
    packet[200:192] = 9'(ray);
    packet[31:0] = first;
    packet[34:32] = 3'(count - 1);
    return packet;
  endfunction

  function automatic logic [255:0] config_packet(logic [31:0] base, bit write_base, bit invalidate);
    logic [255:0] packet = junk();
    packet[255:253] = PACKET_CONFIG;
    packet[31:0] = base;
    packet[64] = write_base;
    packet[65] = invalidate;
    return packet;
  endfunction

  function automatic logic [95:0] vertex_of(logic [31:0] index);
    return {1'b0, 8'h82, index[22:0], 1'b0, 8'h81, index[22:0], 1'b0, 8'h80, index[22:0]};
  endfunction

  localparam logic [95:0] ZERO_ORIGIN = '0;
  localparam logic [95:0] PLUS_Z = {32'h3F800000, 32'h0, 32'h0};

  // EXPECTED DISPATCH ORDER FOR EACH RAY
  typedef struct {
    bit          leaf;
    logic [31:0] first;
    int          count;
    int          accept_edge;
    int          first_deadline;
    bit          check_latency;
    bit          check_values;
    logic [5:0]  axis;
    logic [95:0] origin;
    logic [95:0] shear;
  } packet_t;

  packet_t ray_queue [512][$];

  // EXPECTED RESULTS FOR EACH SLICE
  typedef struct {
    logic [5:0]  slot;
    int          triangle;
    int          corner;
    bit          last;
    logic [5:0]  leaf;
    logic [95:0] vertex;
    int          deadline;
    bit          hit_check;
    bit          setup_check;
    int          accept_edge;
    int          number;
  } result_t;

  result_t expected [SLICES][$];
  logic [5:0] leaf_counter [SLICES];
  int outstanding_items [SLICES];
  int dispatch_log_ray [$];
  int dispatch_log_kind [$];
  int results_seen = 0;
  int worst_hit_latency = 0;
  int setup_latency = 0;

  // expected setup values, set before a setup is sent
  bit          next_check_values = 1'b0;
  logic [5:0]  next_axis;
  logic [95:0] next_origin;
  logic [95:0] next_shear;
  bit          next_check_latency = 1'b0;
  int          next_first_deadline = 0;

  // SENDING
  task automatic send(logic [255:0] packet, output int accept_edge);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = packet;
    while (!in_ready) @(negedge clk);
    @(posedge clk);
    accept_edge = cycle;
    begin
      packet_t entry;
      int ray = int'(packet[200:192]);
      entry.leaf = packet[255:253] == PACKET_LEAF;
      entry.first = packet[31:0];
      entry.count = int'(packet[34:32]) + 1;
      entry.accept_edge = accept_edge;
      entry.first_deadline = next_first_deadline;
      entry.check_latency = next_check_latency;
      entry.check_values = next_check_values;
      entry.axis = next_axis;
      entry.origin = next_origin;
      entry.shear = next_shear;
      if (packet[255:253] <= PACKET_LEAF) ray_queue[ray].push_back(entry);
    end
    next_check_values = 1'b0;
    next_first_deadline = 0;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_setup(int ray, logic [95:0] origin, logic [95:0] direction, bit instance_entry = 0);
    int accept_edge;
    send(setup_packet(ray, origin, direction, instance_entry), accept_edge);
  endtask

  task automatic send_leaf(int ray, logic [31:0] first, int count);
    int accept_edge;
    send(leaf_packet(ray, first, count), accept_edge);
  endtask

  task automatic send_config(logic [31:0] base, bit write_base, bit invalidate);
    int accept_edge;
    send(config_packet(base, write_base, invalidate), accept_edge);
  endtask

  // DISPATCH MONITOR
  logic [31:0] configured_base = '0;
  logic [31:0] base_of_index [logic [31:0]];

  always @(posedge clk) begin
    if (!in_reset) begin
      if (dut.disp_valid) begin
        logic [DISP_WIDTH-1:0] item;
        int ray;
        int slice;
        item = dut.disp_data;
        ray = int'(item[10:2]);
        slice = int'(item[10:8]);
        dispatch_log_ray.push_back(ray);
        dispatch_log_kind.push_back(int'(item[1:0]));
        if (item[1:0] == ITEM_INVALIDATE) begin
          for (int other = 0; other < SLICES; other++) begin
            outstanding_items[other]++;
            if (expected[other].size() > 2) fail($sformatf("invalidate while slice %0d has %0d results due",
                                                            other, expected[other].size()));
          end
        end else if (item[1:0] == ITEM_RAY_WRITE || item[1:0] == ITEM_LEAF) begin
          outstanding_items[slice]++;
          if (ray_queue[ray].size() == 0) begin
            fail($sformatf("unexpected item of kind %0d for ray %0d", item[1:0], ray));
          end else begin
            automatic packet_t entry = ray_queue[ray].pop_front();
            if (entry.leaf != (item[1:0] == ITEM_LEAF)) begin
              fail($sformatf("ray %0d: item of kind %0d out of order", ray, item[1:0]));
            end else if (entry.leaf) begin
              if (item[42:11] != entry.first || int'(item[45:43]) != entry.count - 1)
                fail($sformatf("ray %0d: leaf fields %h/%0d", ray, item[42:11], item[45:43]));
              for (int vertex = 0; vertex < 3 * entry.count; vertex++) begin
                automatic result_t result;
                automatic logic [31:0] index = entry.first + 32'(vertex);
                result.slot = item[7:2];
                result.triangle = vertex / 3;
                result.corner = vertex % 3;
                result.last = vertex == 3 * entry.count - 1;
                result.leaf = leaf_counter[slice];
                result.vertex = vertex_of(index);
                result.hit_check = entry.check_latency;
                result.setup_check = vertex == 0 && entry.first_deadline != 0;
                result.accept_edge = entry.accept_edge;
                result.number = vertex;
                result.deadline = entry.check_latency ? entry.accept_edge + 14 + vertex :
                                  (vertex == 0 && entry.first_deadline != 0) ? entry.first_deadline : 0;
                expected[slice].push_back(result);
              end
              leaf_counter[slice] = leaf_counter[slice] + 6'd1;
            end else if (entry.check_values) begin
              if (item[208:203] != entry.axis) fail($sformatf("ray %0d: axis %b, expected %b", ray,
                                                              item[208:203], entry.axis));
              if (item[106:11] != entry.origin) fail($sformatf("ray %0d: origin %h, expected %h", ray,
                                                               item[106:11], entry.origin));
              if (item[202:107] != entry.shear) fail($sformatf("ray %0d: shear %h, expected %h", ray,
                                                               item[202:107], entry.shear));
            end
          end
        end else begin
          fail("dispatch of an unused item kind");
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (dut.disp_credit[slice]) outstanding_items[slice]--;
        if (outstanding_items[slice] > INPUT_QUEUE_DEPTH || outstanding_items[slice] < 0)
          fail($sformatf("slice %0d has %0d items outstanding", slice, outstanding_items[slice]));
      end
    end
  end

  // RESULT MONITOR
  always @(posedge clk) begin
    if (!in_reset) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (res_valid[slice] && res_ready[slice]) begin
          automatic logic [RESULT_WIDTH-1:0] data = res_data[RESULT_WIDTH*slice +: RESULT_WIDTH];
          automatic int found = -1;
          results_seen++;
          for (int position = 0; position < expected[slice].size(); position++) begin
            automatic result_t entry = expected[slice][position];
            if (found < 0 && data[101:96] == entry.slot && int'(data[104:102]) == entry.triangle &&
                int'(data[106:105]) == entry.corner && data[113:108] == entry.leaf) found = position;
          end
          if (found < 0) begin
            fail($sformatf("slice %0d: unexpected result slot %0d leaf %0d t%0d c%0d", slice, data[101:96],
                           data[113:108], data[104:102], data[106:105]));
          end else begin
            automatic result_t entry = expected[slice][found];
            if (data[95:0] != entry.vertex) fail($sformatf("slice %0d: vertex %h, expected %h", slice,
                                                         data[95:0], entry.vertex));
            if (data[107] != entry.last) fail($sformatf("slice %0d: last flag %b", slice, data[107]));
            if (entry.deadline != 0 && cycle > entry.deadline)
              fail($sformatf("slice %0d: vertex late by %0d cycles", slice, cycle - entry.deadline));
            if (entry.setup_check) setup_latency = cycle - 1 - (entry.deadline - 33);
            if (entry.hit_check && cycle - 1 - entry.accept_edge - entry.number > worst_hit_latency)
              worst_hit_latency = cycle - 1 - entry.accept_edge - entry.number;
            expected[slice].delete(found);
          end
        end
      end
    end
  end

  // MEMORY MODEL
  typedef struct {
    logic [31:0] index;
    int          due;
  } fill_t;

  fill_t pending [$];
  int outstanding_requests [logic [31:0]];
  int requests = 0;
  int requests_of [logic [31:0]];
  int stale_fills = 0;
  logic [31:0] stale_index [$];

  always @(posedge clk) begin
    if (!in_reset && mreq_valid && mreq_ready) begin
      automatic logic [31:0] index = mreq_data[31:0];
      automatic fill_t entry;
      requests++;
      requests_of[index] = requests_of.exists(index) ? requests_of[index] + 1 : 1;
      if (outstanding_requests.exists(index) && outstanding_requests[index] > 0)
        fail($sformatf("second request for index %h while its fill is due", index));
      if (!base_of_index.exists(index)) fail($sformatf("request for unknown index %h", index));
      else if (mreq_data[63:32] != base_of_index[index])
        fail($sformatf("request for %h carries base %h, expected %h", index, mreq_data[63:32],
                       base_of_index[index]));
      outstanding_requests[index] = 1;
      entry.index = index;
      entry.due = cycle + 3 + $urandom_range(0, 30);
      pending.push_back(entry);
    end
  end

  always @(negedge clk) begin
    automatic int chosen = -1;
    fill_valid = 1'b0;
    if (!in_reset) begin
      for (int position = 0; position < pending.size(); position++) begin
        if (pending[position].due <= cycle && (chosen < 0 || $urandom_range(0, 1) == 1)) chosen = position;
      end
      if (chosen >= 0) begin
        automatic logic [31:0] index = pending[chosen].index;
        pending.delete(chosen);
        outstanding_requests[index] = 0;
        fill_valid = 1'b1;
        fill_data = {index, vertex_of(index)};
      end else if ($urandom_range(1, 100) <= stale_fill_percent) begin
        automatic logic [31:0] index = 32'hDEAD0000 + 32'(stale_fills);
        stale_fills++;
        stale_index.push_back(index);
        fill_valid = 1'b1;
        fill_data = {index, vertex_of(index)};
      end
    end
    mreq_ready = $urandom_range(1, 100) <= mreq_ready_percent;
    res_ready = '0;
    for (int slice = 0; slice < SLICES; slice++) res_ready[slice] = $urandom_range(1, 100) <= ready_percent;
  end

  // stale fills must stop at the merge table
  always @(posedge clk) begin
    if (!in_reset && dut.broadcast_valid) begin
      foreach (stale_index[position])
        if (stale_index[position] == dut.broadcast_data[127:96]) fail("a fill with no table entry was passed on");
    end
  end

  // RESET
  int reset_edge;
  int release_edge;

  always @(posedge clk) begin
    if (cycle > 1 && $isunknown({in_ready, mreq_valid, res_valid})) fail("control output unknown after reset");
    if (!rst_n && cycle > reset_edge + 1) begin
      if (in_ready) fail("in_ready high in reset");
      if (mreq_valid) fail("mreq_valid high in reset");
      if (|res_valid) fail("res_valid high in reset");
    end
  end

  // A setup of ray 0 is offered from the release on, so it goes in the first cycle of in_ready.
  task automatic apply_reset(int low_cycles);
    int rise_edge;
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    @(posedge clk);
    reset_edge = cycle;
    repeat (low_cycles - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    release_edge = cycle;
    // the environment is reset with the unit
    pending.delete();
    outstanding_requests.delete();
    configured_base = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      expected[slice].delete();
      leaf_counter[slice] = '0;
      outstanding_items[slice] = 0;
    end
    for (int ray = 0; ray < 512; ray++) ray_queue[ray].delete();
    in_reset = 1'b0;
    @(negedge clk);
    in_valid = 1'b1;
    in_data = setup_packet(0, ZERO_ORIGIN, PLUS_Z, 0);
    while (!in_ready) begin
      if (mreq_valid || |res_valid) fail("output valid before the unit opened");
      if (cycle > release_edge + 10) begin
        fail("in_ready did not rise by F+8");
        break;
      end
      @(negedge clk);
    end
    rise_edge = cycle - 1;
    $display("in_ready rose at edge F+%0d", rise_edge - release_edge);
    if (rise_edge - release_edge > 8) fail("in_ready rose after F+8");
    @(posedge clk);
    ray_queue[0].push_back('{leaf: 0, first: 0, count: 0, accept_edge: cycle, first_deadline: 0,
                             check_latency: 0, check_values: 0, axis: 0, origin: 0, shear: 0});
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // DRAIN
  task automatic drain(int limit);
    int start = cycle;
    bit busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      busy = pending.size() > 0;
      for (int slice = 0; slice < SLICES; slice++) busy |= expected[slice].size() > 0;
      for (int ray = 0; ray < 512; ray++) busy |= ray_queue[ray].size() > 0;
      if (cycle - start > limit) begin
        fail("drain timed out");
        for (int slice = 0; slice < SLICES; slice++)
          if (expected[slice].size() > 0) $display("  slice %0d: %0d results due", slice, expected[slice].size());
        break;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic note_indices(logic [31:0] first, int count);
    for (int vertex = 0; vertex < 3 * count; vertex++) base_of_index[first + 32'(vertex)] = configured_base;
  endtask

  task automatic leaf(int ray, logic [31:0] first, int count);
    note_indices(first, count);
    send_leaf(ray, first, count);
  endtask

  task automatic setup_expect(int ray, logic [95:0] origin, logic [95:0] direction, logic [5:0] axis,
                              logic [95:0] permuted, logic [95:0] shear, bit instance_entry = 0);
    next_check_values = 1'b1;
    next_axis = axis;
    next_origin = permuted;
    next_shear = shear;
    send_setup(ray, origin, direction, instance_entry);
  endtask

  task automatic report_phase(string name);
    $display("phase %-12s %s (errors %0d, results %0d, requests %0d)", name,
             errors == phase_errors ? "ok" : "FAILED", errors - phase_errors, results_seen, requests);
    phase_errors = errors;
  endtask

  function automatic int count_requests(logic [31:0] first, int number);
    int total = 0;
    for (int offset = 0; offset < number; offset++)
      if (requests_of.exists(first + 32'(offset))) total += requests_of[first + 32'(offset)];
    return total;
  endfunction

  function automatic int find_dispatch(int ray, int kind, int occurrence);
    int seen = 0;
    foreach (dispatch_log_ray[position]) begin
      if (dispatch_log_ray[position] == ray && dispatch_log_kind[position] == kind) begin
        if (seen == occurrence) return position;
        seen++;
      end
    end
    return -1;
  endfunction

  // WATCHDOG
  initial begin
    #(910 * 40000);
    $display("SMOKE FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // PHASES
  initial begin
    logic [31:0] o0, o1, o2;
    int accept_edge;
    int setup_edge;

    // RESET AND FIRST CYCLE
    reset_edge = 0;
    apply_reset(6);
    report_phase("reset");

    // SETUP VALUES
    o0 = 32'h3F800000;
    o1 = 32'h40000000;
    o2 = 32'h40400000;
    // (0, 0, 1): z dominant
    setup_expect(64 * 0 + 1, {o2, o1, o0}, {32'h3F800000, 32'h0, 32'h0}, {2'd2, 2'd1, 2'd0},
                 {o2, o1, o0}, {32'h3F800000, 32'h0, 32'h0});
    // (2, 1, 0.5): x dominant
    setup_expect(64 * 1 + 1, {o2, o1, o0}, {32'h3F000000, 32'h3F800000, 32'h40000000}, {2'd0, 2'd2, 2'd1},
                 {o0, o2, o1}, {32'h3F000000, 32'h3E800000, 32'h3F000000});
    // (-4, 1, 2): negative x dominant swaps the others
    setup_expect(64 * 2 + 1, {o2, o1, o0}, {32'h40000000, 32'h3F800000, 32'hC0800000}, {2'd0, 2'd1, 2'd2},
                 {o0, o1, o2}, {32'hBE800000, 32'hBE800000, 32'hBF000000}, 1);
    // (0, 3, 0): y dominant, one third
    setup_expect(64 * 3 + 1, {o2, o1, o0}, {32'h0, 32'h40400000, 32'h0}, {2'd1, 2'd0, 2'd2},
                 {o1, o0, o2}, {32'h3EAAAAAB, 32'h0, 32'h0});
    // denormal, -0, 0: zero direction
    setup_expect(64 * 4 + 1, {o2, o1, o0}, {32'h0, 32'h80000000, 32'h00000001}, {2'd0, 2'd2, 2'd1},
                 {o0, o2, o1}, {32'h7F800000, 32'h7FC00000, 32'h7FC00000});
    // (1, -1, 1): ties go to x
    setup_expect(64 * 5 + 1, {o2, o1, o0}, {32'h3F800000, 32'hBF800000, 32'h3F800000}, {2'd0, 2'd2, 2'd1},
                 {o0, o2, o1}, {32'h3F800000, 32'h3F800000, 32'hBF800000});
    // (0, 0, -2): negative z
    setup_expect(64 * 6 + 1, {o2, o1, o0}, {32'hC0000000, 32'h0, 32'h0}, {2'd2, 2'd0, 2'd1},
                 {o2, o0, o1}, {32'hBF000000, 32'h80000000, 32'h80000000});
    // NaN x
    setup_expect(64 * 7 + 1, {o2, o1, o0}, {32'h3F800000, 32'h3F800000, 32'h7FC00001}, {2'd0, 2'd2, 2'd1},
                 {o0, o2, o1}, {32'h7FC00000, 32'h7FC00000, 32'h7FC00000});
    drain(200);
    report_phase("setup");

    // LEAF RAYS: origin 0 and direction +z give the vertex itself
    for (int slice = 0; slice < SLICES; slice++)
      for (int slot = 0; slot < 4; slot++) send_setup(64 * slice + slot, ZERO_ORIGIN, PLUS_Z);
    drain(200);

    // COLD LEAF TESTS ON EVERY SLICE, SHARED INDICES
    for (int slice = 0; slice < SLICES; slice++) leaf(64 * slice, 32'd100, 8);
    drain(3000);
    report_phase("cold");
    // a request that reaches the table after the fill has left it is sent again
    if (requests < 24 || requests > 48) fail($sformatf("%0d requests for 24 indices", requests));

    // HIT LATENCY, ONE LEAF AT A TIME
    for (int slice = 0; slice < SLICES; slice++) begin
      next_check_latency = 1'b1;
      leaf(64 * slice + 2, 32'd100 + 32'(slice), 3);
      next_check_latency = 1'b0;
      drain(200);
    end
    report_phase("hit latency");
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);

    // SETUP LATENCY: a leaf test right behind its ray's setup
    @(negedge clk);
    in_valid = 1'b1;
    in_data = setup_packet(64 * 3 + 9, ZERO_ORIGIN, PLUS_Z, 0);
    while (!in_ready) @(negedge clk);
    @(posedge clk);
    setup_edge = cycle;
    ray_queue[64 * 3 + 9].push_back('{leaf: 0, first: 0, count: 0, accept_edge: setup_edge, first_deadline: 0,
                                       check_latency: 0, check_values: 0, axis: 0, origin: 0, shear: 0});
    next_first_deadline = setup_edge + 33;
    leaf(64 * 3 + 9, 32'd104, 2);
    drain(200);
    report_phase("setup latency");
    $display("FIGURE setup_latency_cycles %0d", setup_latency);

    // PARKING: a parked leaf test is passed by other rays and blocks a later setup of its ray
    send_setup(64 * 2 + 8, ZERO_ORIGIN, PLUS_Z);
    send_setup(64 * 3 + 8, ZERO_ORIGIN, PLUS_Z);
    drain(200);
    dispatch_log_ray.delete();
    dispatch_log_kind.delete();
    send_setup(64 * 2 + 7, ZERO_ORIGIN, PLUS_Z);
    leaf(64 * 2 + 7, 32'd100, 1);
    leaf(64 * 2 + 8, 32'd103, 1);
    leaf(64 * 3 + 8, 32'd106, 1);
    send_setup(64 * 2 + 7, ZERO_ORIGIN, PLUS_Z, 1);
    leaf(64 * 2 + 7, 32'd109, 1);
    drain(300);
    if (find_dispatch(64 * 2 + 8, ITEM_LEAF, 0) > find_dispatch(64 * 2 + 7, ITEM_LEAF, 0))
      fail("a leaf test of another ray did not pass the parked one");
    if (find_dispatch(64 * 2 + 7, ITEM_RAY_WRITE, 1) < find_dispatch(64 * 2 + 7, ITEM_LEAF, 0))
      fail("the second setup passed the parked leaf test");
    report_phase("parking");

    // CONFIGURATION BARRIER: new base and invalidate while leaf tests miss
    for (int slice = 0; slice < SLICES; slice++) leaf(64 * slice + 1, 32'd1000 + 32'(30 * slice), 8);
    configured_base = 32'h00001234;
    send_config(32'h00001234, 1, 1);
    begin
      automatic int requests_before = count_requests(32'd100, 24);
      leaf(64 * 5, 32'd100, 8);
      drain(3000);
      if (count_requests(32'd100, 24) - requests_before != 24)
        fail($sformatf("%0d requests after invalidate, expected 24", count_requests(32'd100, 24) - requests_before));
    end
    configured_base = 32'h00005678;
    send_config(32'h00005678, 1, 0);
    begin
      automatic int requests_before = requests;
      leaf(64 * 6, 32'd2000, 2);
      drain(1000);
      leaf(64 * 5 + 1, 32'd100, 8);
      drain(1000);
      if (requests - requests_before != 6)
        fail($sformatf("%0d requests after base change, expected 6", requests - requests_before));
    end
    report_phase("config");

    // RESERVED KINDS AND WRAPPING INDICES
    for (int kind = 4; kind < 8; kind++) begin
      automatic logic [255:0] packet = junk();
      packet[255:253] = 3'(kind);
      send(packet, accept_edge);
    end
    leaf(64 * 7 + 3, 32'hFFFFFFF8, 4);
    drain(1000);
    report_phase("reserved");

    // RANDOM TRAFFIC WITH BACKPRESSURE
    ready_percent = 60;
    mreq_ready_percent = 50;
    stale_fill_percent = 5;
    for (int packet = 0; packet < 300; packet++) begin
      automatic int ray = 64 * $urandom_range(0, SLICES - 1) + $urandom_range(0, 3);
      automatic int choice = $urandom_range(1, 10);
      if (choice == 1) send_setup(ray, ZERO_ORIGIN, PLUS_Z, $urandom_range(0, 1));
      else leaf(ray, 32'd3000 + 32'($urandom_range(0, 60)), $urandom_range(1, 8));
      if ($urandom_range(1, 4) == 1) repeat ($urandom_range(1, 5)) @(negedge clk);
    end
    drain(20000);
    ready_percent = 100;
    mreq_ready_percent = 100;
    stale_fill_percent = 0;
    report_phase("random");

    // RESET IN MID-TRAFFIC, PACKET IN THE FIRST CYCLE
    fork
      begin
        for (int packet = 0; packet < 40; packet++) leaf(64 * (packet % SLICES), 32'd5000 + 32'(packet), 8);
      end
      begin
        repeat (60) @(posedge clk);
      end
    join_any
    disable fork;
    apply_reset(3);
    report_phase("reset again");
    for (int slice = 0; slice < SLICES; slice++) send_setup(64 * slice, ZERO_ORIGIN, PLUS_Z);
    leaf(64 * 4, 32'd5000, 8);
    drain(3000);
    report_phase("after reset");

    $display("FIGURE smoke_results %0d", results_seen);
    $display("FIGURE smoke_requests %0d", requests);
    if (errors == 0) $display("SMOKE PASS");
    else begin
      $display("SMOKE FAIL: %0d errors", errors);
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

endmodule
