// Self-checking testbench of rst_unit against the reference model.
module rst_tb;
  import rst_pkg::*;
  import rst_ref_pkg::*;

  // LIMITS FROM THE INTERFACE DOCUMENT
  // Its edge numbers name the edge at which a port is sampled, so SEEN is zero.
  localparam int SEEN = 0;
  localparam int RESET_QUIET_EDGE = 2;
  localparam int MAX_VERTICES = 24;
  localparam int HIT_LATENCY = 13;
  localparam int HIT_LATENCY_LIMIT = 14;
  localparam int SETUP_LATENCY_LIMIT = 32;
  localparam int READY_DEADLINE = 8;
  localparam int LEAF_NUMBERS = 64;
  localparam int MAX_NUMBER_STEP = MISS_QUEUE_DEPTH + 1;
  localparam int MAX_EPOCHS = 16;

  // BENCH SETTINGS
  // A leaf test counts as possibly parked while a setup of its ray is this recent.
  localparam int BUSY_CYCLES = 48;
  localparam int BUSY_PACKETS = 24;
  // A setup needs at least a reciprocal and a multiplication, so a leaf test parked behind a setup accepted this
  // recently is still parked when a later leaf test reaches the slice.
  localparam int PARKED_FOR_SURE = RECIP_LATENCY + MUL_LATENCY - 4;
  localparam int STUCK_CYCLES = 1500;
  localparam int ERROR_LIMIT = 20;
  localparam int WINDOW_SPAN = 240;
  // Leaf tests without a slice take their indices from here, which no other traffic uses.
  localparam logic [31:0] NAMELESS_WINDOW = 32'h0400_0000;
  localparam int NAMELESS_SPAN = 4096;
  localparam int SLICE_FIELDS = 1 << SLICE_ID_WIDTH;
  // Index windows of the cache sweep and of the rounding vertices, which no other traffic uses.
  localparam logic [31:0] SWEEP_WINDOW = 32'h0100_0000;
  localparam logic [31:0] ROUNDING_WINDOW = 32'h0200_0000;
  localparam logic [31:0] ARITHMETIC_WINDOW = 32'h0300_0000;
  localparam logic [31:0] PROTOCOL_WINDOW = 32'h0500_0000;
  localparam logic [31:0] PARTITION_WINDOW = 32'h0600_0000;
  localparam logic [31:0] ORDER_WINDOW = 32'h0700_0000;
  localparam logic [31:0] HELD_WINDOW = 32'h0800_0000;
  // A fill counts as the last thing a configuration waits for when no result, request or setup has moved for this
  // many edges before it and no leaf test ahead of the configuration is open.
  localparam int FILL_ALONE_QUIET = 64;
  // Request order: leaf tests of this many triangles, a memory port held this long and fills held back this long, so
  // that all the merge table's requests leave while every slice has misses waiting.
  localparam int ORDER_TRIANGLES = 3;
  localparam int ORDER_STALL = 32;
  localparam int ORDER_FILL_DELAY = 200;
  // A configuration behind a slice's last vertex takes effect only once that vertex has left the slice, and the leaf
  // test behind it is then decoded, dispatched and looked up: its first vertex reaches the lane at least this many
  // edges after the last vertex ahead of the configuration (from the slice latency and the top's three stages). The
  // upper limit is the bench's own allowance for the idle report, the settling and the barrier register.
  localparam int BARRIER_GAP_MIN = 13;
  localparam int BARRIER_GAP_MAX = 24;
  // A configuration whose last condition is a fill sampled at edge N leaves decode at edge N + 8, and a leaf test of
  // hits behind it then reaches the lane as one accepted at that edge. The fill leaves the second broadcast stage at
  // N + 3, the three cycles end at N + 6, the conditions are sampled at N + 7 and the configuration takes effect one
  // cycle later. Any other last condition makes the gap longer.
  localparam int FILL_BARRIER_TAKEN = 3 + 3 + 1 + 1;
  localparam int FILL_BARRIER_GAP = FILL_BARRIER_TAKEN + HIT_LATENCY;
  // Held misses: memory keeps these fills back until the test releases them. The leaf test of hits behind the held
  // misses follows an idle gap, and its vertices still missing this many edges after the last one was due are reported.
  localparam int FILL_HOLD = 1000000;
  localparam int HELD_IDLE = 40;
  localparam int HELD_GRACE = 48;

  // RANDOM STREAMS
  class random_stream;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      logic [31:0] value;
      value = next();
      return int'(value % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // SCOREBOARD RECORDS
  class leaf_test;
    int serial;
    int slice;
    int slot;
    int ray;
    logic [31:0] first;
    int count;
    int accept_cycle;
    int generation;
    bit has_ray;
    ray_data_t ray_data;
    logic [31:0] bases [$];
    logic [MAX_EPOCHS-1:0] allowed [MAX_VERTICES];
    bit bound;
    int number;
    bit parkable;
    bit quiet;
    leaf_test previous;
    leaf_test next;
    logic [MAX_VERTICES-1:0] delivered;
    logic [MAX_VERTICES-1:0] overtaken;
    int delivered_count;
    int delivered_cycle [MAX_VERTICES];
    bit latency_check;
    bit setup_check;
    int setup_cycle;
    int packet_number;
  endclass

  class slice_state;
    leaf_test open [$];
    leaf_test by_number [int];
    int waiting [logic [31:0]];
    logic [31:0] set_owner [int];
    bit set_conflict [int];
    bit warm [logic [31:0]];
    logic [MAX_EPOCHS-1:0] touched [logic [31:0]];
    int first_epoch [logic [31:0]];
    leaf_test last_leaf;
    int parkable_open;
    int fill_disturb_cycle;
    int ready_low_cycle;
    int results;
    int leaves;
    int window_results;
  endclass

  class memory_request;
    logic [31:0] index;
    logic [31:0] base;
    int due;
  endclass

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [IN_WIDTH-1:0] in_data;
  logic mreq_valid;
  logic mreq_ready;
  logic [MREQ_WIDTH-1:0] mreq_data;
  logic fill_valid;
  logic [FILL_WIDTH-1:0] fill_data;
  logic [SLICES-1:0] res_valid;
  logic [SLICES-1:0] res_ready;
  logic [RESULT_WIDTH*SLICES-1:0] res_data;
  logic scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  rst_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_data(mreq_data),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int seed;
  int max_cycles;
  int cycle;
  int errors;
  bit finishing;
  bit stop_requested;
  bit corner_values;
  logic [63:0] value_salt;
  random_stream stim;
  random_stream bus;

  // KNOBS
  int in_gap_percent;
  int mreq_ready_percent;
  int fill_percent;
  int fill_delay_min;
  int fill_delay_max;
  int res_ready_percent [SLICES];
  int stall_percent;
  int stall_until [SLICES];
  bit garbage_bits;
  bit check_latency;

  // REFERENCE STATE
  slice_state slice_model [SLICES];
  ray_data_t ray_table [SLICES*SLOTS];
  bit ray_known [SLICES*SLOTS];
  int ray_setup_cycle [SLICES*SLOTS];
  int ray_setup_packet [SLICES*SLOTS];
  int ray_open [SLICES*SLOTS];
  int ray_parkable_open [SLICES*SLOTS];
  int ray_queued [SLICES*SLOTS];
  logic [31:0] recent_first [SLICES*SLOTS][16];
  int recent_count [SLICES*SLOTS];
  logic [31:0] current_base;
  logic [31:0] epoch_base [$];
  int generation;
  int packets_accepted;
  int last_setup_ray;
  int last_setup_packet;
  int last_setup_cycle;
  int earlier_setup_cycle;
  int leaf_serial;

  // INGRESS DRIVER STATE
  logic [IN_WIDTH-1:0] ingress_queue [$];

  // MEMORY MODEL STATE
  memory_request memory_pending [$];
  int in_flight [logic [31:0]];
  int outstanding_requests;
  int max_outstanding;
  int last_fill [logic [31:0]];
  int request_count [logic [31:0]];
  int last_touch [logic [31:0]];
  int slow_delay [logic [31:0]];
  logic [31:0] stray_queue [$];
  logic [31:0] reset_fill_queue [$];
  logic [31:0] reset_pending [$];
  logic fill_is_stray;

  // RESET STATE
  bit in_reset;
  bit after_first_reset;
  int reset_edge;
  int release_edge;
  bit awaiting_ready;
  bit awaiting_first_accept;
  int resets_done;
  int first_ready_worst;

  // PROTOCOL STATE
  logic previous_mreq_valid;
  logic previous_mreq_taken;
  logic [MREQ_WIDTH-1:0] previous_mreq_data;
  logic [SLICES-1:0] previous_res_valid;
  logic [SLICES-1:0] previous_res_taken;
  logic [RESULT_WIDTH*SLICES-1:0] previous_res_data;

  // STATISTICS
  int progress_cycle;
  int results_total;
  int leaves_accepted;
  int leaves_retired;
  int setups_accepted;
  int configs_accepted;
  int reserved_accepted;
  int nameless_accepted [3];
  int requests_total;
  int fills_total;
  int strays_sent;
  int strays_skipped;
  int packets_discarded;
  int latency_histogram [32];
  int latency_leaves;
  int latency_voided;
  int setup_checks;
  int setup_latency_worst;
  int overtaken_checked;
  int number_steps_checked;
  int window_start;
  int window_end;
  int window_results;
  int wrap_leaves;
  int sweep_leaves;
  int barrier_checks;
  int barrier_gap_least;
  int barrier_gap_most;
  int rounding_vertices;
  int rounding_ties;
  int rounding_near;
  int arithmetic_products;
  int arithmetic_sums;
  int arithmetic_misses;
  int partition_passes;
  int barrier_exact;
  int order_requests;
  int held_leaves;
  int held_vertices;
  int held_most;
  int held_waits;

  // DIRECTED CHECK STATE
  logic [95:0] vertex_override [logic [31:0]];
  int forced_hit_slice;
  int probe_slice;
  int probe_cycles [$];
  logic [31:0] last_fill_index;
  int last_fill_cycle;
  int watch_ray;
  int watch_gap;
  bit watch_fill_alone;
  int watch_fill_cycle;
  bit last_fill_alone;
  int last_result_cycle;
  int last_request_cycle;
  int last_config_packet;
  bit request_logging;
  logic [31:0] request_log [$];

  // ERRORS
  function automatic void report_error(string message);
    errors = errors + 1;
    if (finishing) begin
      return;
    end
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      stop_requested = 1'b1;
    end
  endfunction

  // The run stops from this one process. Called inside every check, the dump and summary were copied into
  // each of them by the simulator's compiler, and the bench took half an hour to build.
  always @(posedge stop_requested) begin
    dump_state();
    finish_run();
  end

  function automatic void dump_state();
    $display("STATE cycle %0d: ingress queue %0d, in_valid %b in_ready %b, memory pending %0d, outstanding %0d",
             cycle, ingress_queue.size(), in_valid, in_ready, memory_pending.size(), outstanding_requests);
    for (int s = 0; s < SLICES; s++) begin
      foreach (slice_model[s].open[i]) begin
        leaf_test leaf;
        leaf = slice_model[s].open[i];
        $display("STATE slice %0d leaf #%0d slot %0d first %h count %0d accepted %0d bound %0b number %0d delivered %h parkable %0b",
                 s, leaf.serial, leaf.slot, leaf.first, leaf.count, leaf.accept_cycle, leaf.bound, leaf.number,
                 leaf.delivered, leaf.parkable);
        if (i >= 5) begin
          break;
        end
      end
    end
  endfunction

  function automatic void finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    $display("SUMMARY test %s seed %0d: cycles %0d, leaves %0d accepted %0d retired, results %0d, setups %0d, configs %0d, reserved %0d",
             test_name, seed, cycle, leaves_accepted, leaves_retired, results_total, setups_accepted, configs_accepted,
             reserved_accepted);
    $display("SUMMARY discarded for their slice field: setups %0d, instance entries %0d, leaf tests %0d",
             nameless_accepted[PACKET_SETUP], nameless_accepted[PACKET_INSTANCE], nameless_accepted[PACKET_LEAF]);
    $display("SUMMARY memory: requests %0d, fills %0d, most outstanding %0d, stray fills %0d sent %0d skipped, discarded packets %0d, resets %0d",
             requests_total, fills_total, max_outstanding, strays_sent, strays_skipped, packets_discarded, resets_done);
    $display("SUMMARY checks: hit latency on %0d leaves (%0d voided), setup latency on %0d (worst %0d), late vertices with a fill %0d, leaf number steps %0d",
             latency_leaves, latency_voided, setup_checks, setup_latency_worst, overtaken_checked, number_steps_checked);
    $display("SUMMARY directed: cache sweep leaves %0d, barrier gaps %0d (%0d to %0d edges), rounding vertices %0d (%0d exact ties, %0d near ties)",
             sweep_leaves, barrier_checks, barrier_checks > 0 ? barrier_gap_least : 0, barrier_gap_most, rounding_vertices,
             rounding_ties, rounding_near);
    $display("SUMMARY arithmetic: %0d products placed next to a rounding point, %0d differences at a chosen depth, %0d operands left random",
             arithmetic_products, arithmetic_sums, arithmetic_misses);
    $display("SUMMARY cache partitions: %0d passes", partition_passes);
    $display("SUMMARY miss merge: %0d requests checked in round-robin order; configurations behind a lone fill %0d",
             order_requests, barrier_exact);
    $display("SUMMARY held misses: exact hit latency checked on %0d leaves with up to %0d miss-queue entries held, %0d vertices on time; misses kept back from a full queue %0d",
             held_leaves, held_most, held_vertices, held_waits);
    for (int value = 0; value < 32; value++) begin
      if (latency_histogram[value] > 0) begin
        $display("SUMMARY hit latency: %0d vertices on the port from edge E+%0d+k", latency_histogram[value], value);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish(0);
  endfunction

  // INDEX GUARDS
  // Arrays of the reference are indexed only through these, so a slice or ray out of range fails the run.
  function automatic bit slice_valid(int slice, string where);
    if (slice >= 0 && slice < SLICES) begin
      return 1'b1;
    end
    report_error($sformatf("bench: %s names slice %0d, the unit has slices 0 to %0d", where, slice, SLICES - 1));
    return 1'b0;
  endfunction

  function automatic bit ray_valid(int ray, string where);
    if (ray >= 0 && ray < SLICES * SLOTS) begin
      return 1'b1;
    end
    report_error($sformatf("bench: %s names ray %0d (slice field %0d), the unit has rays 0 to %0d", where, ray, ray / SLOTS,
                           SLICES * SLOTS - 1));
    return 1'b0;
  endfunction

  // VALUE GENERATION
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Mostly normal numbers near one; corner runs add zeros, denormals, infinities, NaNs and extreme exponents.
  function automatic logic [31:0] float_from_hash(logic [63:0] hash, bit corner);
    logic sign;
    logic [22:0] fraction;
    int pick;
    int exponent;
    sign = hash[63];
    fraction = hash[22:0];
    pick = int'(hash[39:32]);
    if (!corner) begin
      if (pick < 5) begin
        return {sign, 31'd0};
      end
      exponent = 124 + int'(hash[42:40]);
      return {sign, 8'(exponent), fraction};
    end
    if (pick < 25) begin
      return {sign, 31'd0};
    end
    if (pick < 45) begin
      return {sign, 8'd0, fraction | 23'd1};
    end
    if (pick < 60) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (pick < 75) begin
      return {sign, 8'hFF, fraction | 23'd1};
    end
    if (pick < 100) begin
      return {sign, 8'(1 + int'(hash[45:43])), fraction};
    end
    if (pick < 125) begin
      return {sign, 8'(247 + int'(hash[45:43])), fraction};
    end
    exponent = 116 + int'(hash[47:43]);
    return {sign, 8'(exponent), fraction};
  endfunction

  function automatic logic [95:0] vertex_value(logic [31:0] base, logic [31:0] index, bit poison);
    logic [95:0] vertex;
    logic [63:0] key;
    if (!poison && vertex_override.exists(index)) begin
      return vertex_override[index];
    end
    for (int axis = 0; axis < 3; axis++) begin
      key = {base, index} ^ value_salt ^ {32'(axis + 1) * 32'h632B_E5AB, 32'(poison) * 32'h5BD1_E995};
      vertex[32*axis +: 32] = float_from_hash(mix(key), corner_values);
    end
    return vertex;
  endfunction

  function automatic logic [31:0] random_float(int low_exponent, int high_exponent);
    logic [31:0] bits;
    bits = stim.next();
    bits[30:23] = 8'(stim.range(low_exponent, high_exponent));
    return bits;
  endfunction

  function automatic logic [95:0] random_origin();
    logic [95:0] origin;
    for (int axis = 0; axis < 3; axis++) begin
      origin[32*axis +: 32] = random_float(123, 129);
    end
    return origin;
  endfunction

  function automatic logic [95:0] random_direction();
    logic [95:0] direction;
    for (int axis = 0; axis < 3; axis++) begin
      direction[32*axis +: 32] = random_float(120, 127);
      if (stim.chance(5)) begin
        direction[32*axis +: 31] = 31'd0;
      end
    end
    return direction;
  endfunction

  function automatic logic [31:0] corner_float();
    logic [63:0] hash;
    hash = {stim.next(), stim.next()};
    return float_from_hash(hash, 1'b1);
  endfunction

  // Special directions: zero, signed zero, denormal, ties, negative dominant axis, infinities, NaNs and extremes.
  function automatic logic [95:0] corner_direction(int which);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    case (which)
      0: begin x = 32'h0000_0000; y = 32'h0000_0000; z = 32'h0000_0000; end
      1: begin x = 32'h8000_0000; y = 32'h8000_0000; z = 32'h8000_0000; end
      2: begin x = 32'h0000_0005; y = 32'h0000_0000; z = 32'h8000_0000; end
      3: begin x = 32'h8000_0003; y = 32'h0000_0000; z = 32'h0000_0000; end
      4: begin x = 32'hC000_0000; y = 32'h3F80_0000; z = 32'h3F00_0000; end
      5: begin x = 32'h3F80_0000; y = 32'hC040_0000; z = 32'h4000_0000; end
      6: begin x = 32'h3F00_0000; y = 32'h3F80_0000; z = 32'hC080_0000; end
      7: begin x = 32'h3F80_0000; y = 32'h3F80_0000; z = 32'h3F00_0000; end
      8: begin x = 32'h3F00_0000; y = 32'h3F80_0000; z = 32'h3F80_0000; end
      9: begin x = 32'h3F80_0000; y = 32'h3F00_0000; z = 32'h3F80_0000; end
      10: begin x = 32'hBF80_0000; y = 32'h3F80_0000; z = 32'h3F80_0000; end
      11: begin x = 32'h3F80_0000; y = 32'hBF80_0000; z = 32'h3F00_0000; end
      12: begin x = 32'h3F00_0000; y = 32'hBF80_0000; z = 32'h3F80_0000; end
      13: begin x = 32'h3F00_0000; y = 32'h3F80_0000; z = 32'hBF80_0000; end
      14: begin x = 32'h3F80_0000; y = 32'h3F80_0000; z = 32'h3F80_0000; end
      15: begin x = 32'hBF80_0000; y = 32'hBF80_0000; z = 32'hBF80_0000; end
      16: begin x = 32'h7F80_0000; y = 32'h3F80_0000; z = 32'h3F80_0000; end
      17: begin x = 32'h3F80_0000; y = 32'hFF80_0000; z = 32'h4000_0000; end
      18: begin x = 32'h7F80_0000; y = 32'hFF80_0000; z = 32'h0000_0000; end
      19: begin x = 32'h7FC0_0000; y = 32'h3F80_0000; z = 32'h3F80_0000; end
      20: begin x = 32'h3F80_0000; y = 32'hFFC0_0001; z = 32'h4000_0000; end
      21: begin x = 32'h3F80_0000; y = 32'h4000_0000; z = 32'h7F80_0001; end
      22: begin x = 32'h7180_0000; y = 32'h0D80_0000; z = 32'h2180_0000; end
      23: begin x = 32'h7F73_3333; y = 32'h3F80_0000; z = 32'hBF80_0000; end
      24: begin x = 32'h0080_0000; y = 32'h0000_0000; z = 32'h0000_0000; end
      25: begin x = 32'h00C0_0000; y = 32'h0080_0000; z = 32'h8080_0000; end
      26: begin x = 32'h007F_FFFF; y = 32'h0080_0000; z = 32'h0000_0000; end
      27: begin x = 32'h4040_0000; y = 32'h4040_0000; z = 32'hC040_0000; end
      28: begin x = 32'hC040_0000; y = 32'h4040_0000; z = 32'h4040_0000; end
      29: begin x = 32'h3F80_0000; y = 32'h0D80_0000; z = 32'hBF80_0000; end
      30: begin x = 32'h0000_0001; y = 32'h8000_0001; z = 32'h807F_FFFF; end
      31: begin x = 32'h3F80_0001; y = 32'h3F80_0000; z = 32'hBF80_0001; end
      default: begin x = corner_float(); y = corner_float(); z = corner_float(); end
    endcase
    return {z, y, x};
  endfunction

  // PACKETS
  function automatic logic [IN_WIDTH-1:0] garbage();
    logic [IN_WIDTH-1:0] packet;
    packet = '0;
    if (garbage_bits) begin
      for (int word = 0; word < IN_WIDTH / 32; word++) begin
        packet[32*word +: 32] = stim.next();
      end
    end
    return packet;
  endfunction

  function automatic logic [IN_WIDTH-1:0] setup_packet(int ray, bit instance_entry, logic [95:0] origin,
                                                       logic [95:0] direction);
    logic [IN_WIDTH-1:0] packet;
    packet = garbage();
    packet[95:0] = origin;
    packet[191:96] = direction;
    packet[200:192] = 9'(ray);
    packet[255:253] = instance_entry ? PACKET_INSTANCE : PACKET_SETUP;
    return packet;
  endfunction

  function automatic logic [IN_WIDTH-1:0] leaf_packet(int ray, logic [31:0] first, int count);
    logic [IN_WIDTH-1:0] packet;
    packet = garbage();
    packet[31:0] = first;
    packet[34:32] = 3'(count - 1);
    packet[200:192] = 9'(ray);
    packet[255:253] = PACKET_LEAF;
    return packet;
  endfunction

  function automatic logic [IN_WIDTH-1:0] config_packet(logic [31:0] base, bit write_base, bit invalidate);
    logic [IN_WIDTH-1:0] packet;
    packet = garbage();
    packet[31:0] = base;
    packet[IN_WRITE_BASE_BIT] = write_base;
    packet[IN_INVALIDATE_BIT] = invalidate;
    packet[255:253] = PACKET_CONFIG;
    return packet;
  endfunction

  // A setup, instance entry or leaf test whose slice field is SLICES or more is discarded at the ingress.
  function automatic bit nameless(logic [IN_WIDTH-1:0] packet);
    return packet[255:253] <= PACKET_LEAF && int'(packet[200:192]) / SLOTS >= SLICES;
  endfunction

  function automatic logic [IN_WIDTH-1:0] reserved_packet();
    logic [IN_WIDTH-1:0] packet;
    packet = garbage();
    packet[255:253] = 3'(stim.range(4, 7));
    return packet;
  endfunction

  // REFERENCE: INGRESS
  function automatic void accept_packet(logic [IN_WIDTH-1:0] packet);
    logic [2:0] kind;
    int ray;
    kind = packet[255:253];
    ray = int'(packet[200:192]);
    packets_accepted = packets_accepted + 1;
    progress_cycle = cycle;
    if (nameless(packet)) begin
      nameless_accepted[kind] = nameless_accepted[kind] + 1;
      reserved_accepted = reserved_accepted + 1;
      return;
    end
    if (kind <= PACKET_LEAF) begin
      if (!ray_valid(ray, "accepted packet")) begin
        return;
      end
      if (ray_queued[ray] > 0) begin
        ray_queued[ray] = ray_queued[ray] - 1;
      end
    end
    case (kind)
      PACKET_SETUP, PACKET_INSTANCE: begin
        ray_table[ray] = ray_setup(packet[95:0], packet[191:96]);
        ray_known[ray] = 1'b1;
        ray_setup_cycle[ray] = cycle;
        ray_setup_packet[ray] = packets_accepted;
        last_setup_ray = ray;
        last_setup_packet = packets_accepted;
        earlier_setup_cycle = last_setup_cycle;
        last_setup_cycle = cycle;
        setups_accepted = setups_accepted + 1;
      end
      PACKET_LEAF: begin
        accept_leaf(ray, packet[31:0], int'(packet[34:32]) + 1);
      end
      PACKET_CONFIG: begin
        accept_config(packet[31:0], packet[IN_WRITE_BASE_BIT], packet[IN_INVALIDATE_BIT]);
      end
      default: begin
        reserved_accepted = reserved_accepted + 1;
      end
    endcase
  endfunction

  function automatic void clear_cache_model();
    for (int s = 0; s < SLICES; s++) begin
      slice_model[s].set_owner.delete();
      slice_model[s].set_conflict.delete();
      slice_model[s].warm.delete();
      slice_model[s].touched.delete();
      slice_model[s].first_epoch.delete();
    end
    generation = generation + 1;
    epoch_base.delete();
    epoch_base.push_back(current_base);
  endfunction

  function automatic void accept_config(logic [31:0] base, bit write_base, bit invalidate);
    configs_accepted = configs_accepted + 1;
    last_config_packet = packets_accepted;
    if (write_base) begin
      current_base = base;
    end
    if (invalidate) begin
      clear_cache_model();
    end
    else if (write_base) begin
      if (epoch_base.size() >= MAX_EPOCHS) begin
        report_error("bench: too many base changes without an invalidate");
      end
      epoch_base.push_back(current_base);
    end
  endfunction

  // A vertex counts as waiting on a slow fill while its index is slow and its request is with memory.
  function automatic bit slow_stalled(logic [31:0] index);
    return slow_delay.exists(index) && in_flight.exists(index) && in_flight[index] > 0;
  endfunction

  function automatic void accept_leaf(int ray, logic [31:0] first, int count);
    leaf_test leaf;
    slice_state state;
    bit all_hit;
    bit slice_ready;
    bit unit_ready;
    int epoch;
    int busy_open;
    logic [31:0] index;
    if (!ray_valid(ray, "leaf test") || !slice_valid(ray / SLOTS, "leaf test")) begin
      return;
    end
    leaf = new;
    leaf_serial = leaf_serial + 1;
    leaves_accepted = leaves_accepted + 1;
    leaf.serial = leaf_serial;
    leaf.ray = ray;
    leaf.slice = ray / SLOTS;
    leaf.slot = ray % SLOTS;
    leaf.first = first;
    leaf.count = count;
    leaf.accept_cycle = cycle;
    leaf.packet_number = packets_accepted;
    leaf.generation = generation;
    leaf.has_ray = ray_known[ray];
    leaf.ray_data = ray_table[ray];
    leaf.bases = epoch_base;
    leaf.delivered = '0;
    leaf.overtaken = '0;
    leaf.delivered_count = 0;
    leaf.bound = 1'b0;
    state = slice_model[leaf.slice];
    leaf.parkable = (cycle - ray_setup_cycle[ray] <= BUSY_CYCLES) || (packets_accepted - ray_setup_packet[ray] <= BUSY_PACKETS) ||
                    ray_parkable_open[ray] > 0;
    leaf.quiet = !leaf.parkable && state.parkable_open == 0;

    // hit-latency conditions that the bench can guarantee
    all_hit = 1'b1;
    for (int k = 0; k < 3 * count; k++) begin
      index = first + 32'(k);
      if (!state.set_owner.exists(int'(index[7:0])) || state.set_owner[int'(index[7:0])] != index ||
          state.set_conflict[int'(index[7:0])] || !state.warm.exists(index)) begin
        all_hit = 1'b0;
      end
    end
    if (leaf.slice == forced_hit_slice) begin
      all_hit = 1'b1;
    end
    slice_ready = 1'b1;
    foreach (state.open[i]) begin
      if (!ray_valid(state.open[i].ray, "open leaf test")) begin
        continue;
      end
      if (state.open[i].parkable && state.open[i].delivered_count == 0 && state.open[i].ray != ray &&
          cycle - ray_setup_cycle[state.open[i].ray] <= PARKED_FOR_SURE) begin
        continue;
      end
      for (int k = 0; k < 3 * state.open[i].count; k++) begin
        if (!state.open[i].delivered[k] && !slow_stalled(state.open[i].first + 32'(k))) begin
          slice_ready = 1'b0;
        end
      end
    end
    busy_open = 0;
    unit_ready = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_model[s].open.size() > 4) begin
        busy_open = busy_open + 1;
      end
      foreach (slice_model[s].open[i]) begin
        for (int k = 0; k < 3 * slice_model[s].open[i].count; k++) begin
          if (!slice_model[s].open[i].delivered[k] && !slow_stalled(slice_model[s].open[i].first + 32'(k))) begin
            unit_ready = 1'b0;
          end
        end
      end
    end
    leaf.latency_check = check_latency && all_hit && slice_ready && !leaf.parkable && busy_open == 0 &&
                         res_ready_percent[leaf.slice] == 100;
    // the setup bound is checked on an otherwise quiet unit, since later leaf tests may pass a parked one
    leaf.setup_check = check_latency && all_hit && unit_ready && res_ready_percent[leaf.slice] == 100 &&
                       last_setup_ray == ray && last_setup_packet == packets_accepted - 1 &&
                       last_setup_cycle - earlier_setup_cycle > BUSY_CYCLES;
    leaf.setup_cycle = last_setup_cycle;

    // cache bookkeeping
    epoch = epoch_base.size() - 1;
    for (int k = 0; k < 3 * count; k++) begin
      index = first + 32'(k);
      if (!state.set_owner.exists(int'(index[7:0]))) begin
        state.set_owner[int'(index[7:0])] = index;
        state.set_conflict[int'(index[7:0])] = 1'b0;
      end
      else if (state.set_owner[int'(index[7:0])] != index) begin
        state.set_conflict[int'(index[7:0])] = 1'b1;
      end
      // an index alone in its set keeps the vertex of its first fetch since the invalidate
      if (!state.touched.exists(index)) begin
        state.touched[index] = '0;
        state.first_epoch[index] = epoch;
      end
      if (!state.set_conflict[int'(index[7:0])]) begin
        leaf.allowed[k] = MAX_EPOCHS'(1) << state.first_epoch[index];
      end
      else begin
        leaf.allowed[k] = state.touched[index] | (MAX_EPOCHS'(1) << epoch);
      end
      state.touched[index] = state.touched[index] | (MAX_EPOCHS'(1) << epoch);
      if (state.waiting.exists(index)) begin
        state.waiting[index] = state.waiting[index] + 1;
      end
      else begin
        state.waiting[index] = 1;
      end
      last_touch[index] = cycle;
    end

    // ordering bookkeeping
    leaf.previous = state.last_leaf;
    if (state.last_leaf != null) begin
      state.last_leaf.next = leaf;
    end
    state.last_leaf = leaf;
    state.open.push_back(leaf);
    state.leaves = state.leaves + 1;
    ray_open[ray] = ray_open[ray] + 1;
    if (leaf.parkable) begin
      ray_parkable_open[ray] = ray_parkable_open[ray] + 1;
      state.parkable_open = state.parkable_open + 1;
    end
  endfunction

  // REFERENCE: RESULTS
  function automatic bit value_matches(leaf_test leaf, int k, logic [95:0] value);
    logic [95:0] vertex;
    if (!leaf.has_ray) begin
      return 1'b1;
    end
    for (int epoch = 0; epoch < leaf.bases.size(); epoch++) begin
      if (leaf.allowed[k][epoch]) begin
        vertex = vertex_value(leaf.bases[epoch], leaf.first + 32'(k), 1'b0);
        if (vertex_transform(leaf.ray_data, vertex) == value) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic string describe_expected(leaf_test leaf, int k);
    logic [95:0] vertex;
    logic [95:0] expected;
    vertex = vertex_value(leaf.bases[leaf.bases.size()-1], leaf.first + 32'(k), 1'b0);
    expected = vertex_transform(leaf.ray_data, vertex);
    return $sformatf("expected x %h y %h z %h (vertex %h %h %h, base %h)", expected[31:0], expected[63:32], expected[95:64],
                     vertex[31:0], vertex[63:32], vertex[95:64], leaf.bases[leaf.bases.size()-1]);
  endfunction

  function automatic void check_number_step(leaf_test earlier, leaf_test later);
    int step;
    step = (later.number - earlier.number + LEAF_NUMBERS) % LEAF_NUMBERS;
    number_steps_checked = number_steps_checked + 1;
    if (step < 1 || step > MAX_NUMBER_STEP) begin
      report_error($sformatf("slice %0d: leaf #%0d got number %0d right after leaf #%0d with number %0d (step %0d, allowed 1 to %0d)",
                             later.slice, later.serial, later.number, earlier.serial, earlier.number, step, MAX_NUMBER_STEP));
    end
  endfunction

  function automatic void bind_leaf(leaf_test leaf, int number);
    slice_state state;
    if (!slice_valid(leaf.slice, "bound leaf test")) begin
      return;
    end
    state = slice_model[leaf.slice];
    leaf.bound = 1'b1;
    leaf.number = number;
    state.by_number[number] = leaf;
    if (leaf.quiet && leaf.previous == null && number != 0) begin
      report_error($sformatf("slice %0d: first leaf test after reset (#%0d) carries leaf number %0d, not 0", leaf.slice,
                             leaf.serial, number));
    end
    if (leaf.quiet && leaf.previous != null) begin
      if (leaf.previous.quiet && leaf.previous.bound) begin
        check_number_step(leaf.previous, leaf);
      end
    end
    if (leaf.quiet && leaf.next != null) begin
      if (leaf.next.quiet && leaf.next.bound) begin
        check_number_step(leaf, leaf.next);
      end
    end
  endfunction

  function automatic void retire_leaf(leaf_test leaf);
    slice_state state;
    if (!slice_valid(leaf.slice, "retired leaf test") || !ray_valid(leaf.ray, "retired leaf test")) begin
      return;
    end
    state = slice_model[leaf.slice];
    foreach (state.open[i]) begin
      if (state.open[i] == leaf) begin
        state.open.delete(i);
        break;
      end
    end
    if (state.by_number.exists(leaf.number) && state.by_number[leaf.number] == leaf) begin
      state.by_number.delete(leaf.number);
    end
    ray_open[leaf.ray] = ray_open[leaf.ray] - 1;
    if (leaf.parkable) begin
      ray_parkable_open[leaf.ray] = ray_parkable_open[leaf.ray] - 1;
      state.parkable_open = state.parkable_open - 1;
    end
    if (leaf.latency_check) begin
      latency_leaves = latency_leaves + 1;
    end
    leaves_retired = leaves_retired + 1;
  endfunction

  function automatic void take_result(int slice, logic [RESULT_WIDTH-1:0] data);
    slice_state state;
    leaf_test leaf;
    int slot;
    int triangle;
    int corner;
    int number;
    int k;
    int latency;
    bit last;
    logic [31:0] index;
    if (!slice_valid(slice, "result port")) begin
      return;
    end
    state = slice_model[slice];
    slot = int'(data[RESULT_TRIANGLE_LSB-1:RESULT_SLOT_LSB]);
    triangle = int'(data[RESULT_CORNER_LSB-1:RESULT_TRIANGLE_LSB]);
    corner = int'(data[RESULT_LAST_BIT-1:RESULT_CORNER_LSB]);
    last = data[RESULT_LAST_BIT];
    number = int'(data[RESULT_WIDTH-1:RESULT_LEAF_LSB]);
    k = 3 * triangle + corner;
    results_total = results_total + 1;
    state.results = state.results + 1;
    progress_cycle = cycle;
    if (window_start > 0 && cycle >= window_start && cycle < window_end) begin
      window_results = window_results + 1;
      state.window_results = state.window_results + 1;
    end
    if (slice == probe_slice) begin
      probe_cycles.push_back(cycle);
    end
    last_result_cycle = cycle;
    if (slot == watch_ray % SLOTS && slice == watch_ray / SLOTS && triangle == 0 && corner == 0 && watch_gap < 0) begin
      watch_gap = cycle - last_fill_cycle;
      watch_fill_alone = last_fill_alone;
      watch_fill_cycle = last_fill_cycle;
    end
    if (corner == 3) begin
      report_error($sformatf("slice %0d: result with corner 3 (slot %0d triangle %0d leaf number %0d)", slice, slot, triangle,
                             number));
      return;
    end

    // find the leaf test
    leaf = null;
    if (state.by_number.exists(number)) begin
      leaf = state.by_number[number];
      if (leaf.slot != slot) begin
        report_error($sformatf("slice %0d: result for slot %0d carries leaf number %0d, which is outstanding for leaf #%0d of slot %0d",
                               slice, slot, number, leaf.serial, leaf.slot));
        return;
      end
    end
    else begin
      foreach (state.open[i]) begin
        leaf_test candidate;
        candidate = state.open[i];
        if (!candidate.bound && candidate.slot == slot && triangle < candidate.count &&
            last == (triangle == candidate.count - 1 && corner == 2) && value_matches(candidate, k, data[95:0])) begin
          leaf = candidate;
          break;
        end
      end
      if (leaf == null) begin
        string detail;
        detail = "no leaf test of that slot is waiting";
        foreach (state.open[i]) begin
          if (!state.open[i].bound && state.open[i].slot == slot) begin
            detail = $sformatf("oldest waiting leaf #%0d first %h count %0d: %s", state.open[i].serial, state.open[i].first,
                               state.open[i].count,
                               triangle < state.open[i].count ? describe_expected(state.open[i], k) : "triangle out of range");
            break;
          end
        end
        report_error($sformatf("slice %0d: unexpected result slot %0d triangle %0d corner %0d last %0b leaf number %0d x %h y %h z %h; %s",
                               slice, slot, triangle, corner, last, number, data[31:0], data[63:32], data[95:64], detail));
        return;
      end
      bind_leaf(leaf, number);
    end

    // tags and value
    if (triangle >= leaf.count) begin
      report_error($sformatf("slice %0d: leaf #%0d (number %0d) has %0d triangles, result names triangle %0d", slice,
                             leaf.serial, number, leaf.count, triangle));
      return;
    end
    if (leaf.delivered[k]) begin
      report_error($sformatf("slice %0d: leaf #%0d (number %0d) triangle %0d corner %0d delivered twice", slice, leaf.serial,
                             number, triangle, corner));
      return;
    end
    if (last != (triangle == leaf.count - 1 && corner == 2)) begin
      report_error($sformatf("slice %0d: leaf #%0d triangle %0d corner %0d has last flag %0b", slice, leaf.serial, triangle,
                             corner, last));
    end
    if (!value_matches(leaf, k, data[95:0])) begin
      report_error($sformatf("slice %0d: leaf #%0d (ray %0d, first %h) triangle %0d corner %0d: got x %h y %h z %h, %s", slice,
                             leaf.serial, leaf.ray, leaf.first, triangle, corner, data[31:0], data[63:32], data[95:64],
                             describe_expected(leaf, k)));
    end

    // order: a vertex that leaves after one issued later must have missed, so its fill has arrived
    foreach (state.open[i]) begin
      if (state.open[i] == leaf) begin
        break;
      end
      if (!state.open[i].parkable) begin
        state.open[i].overtaken = state.open[i].overtaken | ~state.open[i].delivered;
      end
    end
    for (int j = 0; j < k; j++) begin
      if (!leaf.delivered[j]) begin
        leaf.overtaken[j] = 1'b1;
      end
    end
    index = leaf.first + 32'(k);
    if (leaf.overtaken[k]) begin
      overtaken_checked = overtaken_checked + 1;
      if (!last_fill.exists(index) || last_fill[index] < leaf.accept_cycle) begin
        report_error($sformatf("slice %0d: leaf #%0d triangle %0d corner %0d (index %h) left after a vertex issued later, but no fill of its index arrived since the leaf test was accepted",
                               slice, leaf.serial, triangle, corner, index));
      end
    end

    // hit latency and setup latency
    if (leaf.latency_check) begin
      if (state.ready_low_cycle >= leaf.accept_cycle || state.fill_disturb_cycle >= leaf.accept_cycle) begin
        leaf.latency_check = 1'b0;
        latency_voided = latency_voided + 1;
      end
      else begin
        latency = cycle - SEEN - leaf.accept_cycle - k;
        latency_histogram[latency < 31 ? latency : 31] = latency_histogram[latency < 31 ? latency : 31] + 1;
        if (latency > HIT_LATENCY_LIMIT) begin
          report_error($sformatf("slice %0d: leaf #%0d accepted at edge E = %0d: vertex %0d on the port from edge E+%0d+k, limit E+%0d+k",
                                 slice, leaf.serial, leaf.accept_cycle, k, latency, HIT_LATENCY_LIMIT));
        end
      end
    end
    if (leaf.setup_check && k == 0) begin
      leaf.setup_check = 1'b0;
      if (state.ready_low_cycle < leaf.accept_cycle && state.fill_disturb_cycle < leaf.accept_cycle &&
          packets_accepted == leaf.packet_number) begin
        latency = cycle - SEEN - leaf.setup_cycle;
        setup_checks = setup_checks + 1;
        if (latency > setup_latency_worst) begin
          setup_latency_worst = latency;
        end
        if (latency > SETUP_LATENCY_LIMIT) begin
          report_error($sformatf("slice %0d: first vertex of leaf #%0d is on the port %0d cycles after its ray's setup (edge %0d), limit %0d",
                                 slice, leaf.serial, latency, leaf.setup_cycle, SETUP_LATENCY_LIMIT));
        end
      end
    end

    // bookkeeping
    leaf.delivered[k] = 1'b1;
    leaf.delivered_cycle[k] = cycle;
    leaf.delivered_count = leaf.delivered_count + 1;
    if (state.waiting.exists(index)) begin
      state.waiting[index] = state.waiting[index] - 1;
      if (state.waiting[index] == 0) begin
        state.waiting.delete(index);
      end
    end
    if (leaf.generation == generation) begin
      state.warm[index] = 1'b1;
    end
    if (leaf.delivered_count == 3 * leaf.count) begin
      retire_leaf(leaf);
    end
  endfunction

  // MEMORY MODEL
  function automatic void take_request(logic [MREQ_WIDTH-1:0] data);
    memory_request request;
    logic [31:0] index;
    index = data[31:0];
    last_touch[index] = cycle;
    requests_total = requests_total + 1;
    if (request_logging) begin
      request_log.push_back(index);
    end
    if (index - NAMELESS_WINDOW < 32'(NAMELESS_SPAN)) begin
      report_error($sformatf("request for index %h, which only leaf tests without a slice name", index));
    end
    progress_cycle = cycle;
    if (in_flight.exists(index) && in_flight[index] > 0) begin
      report_error($sformatf("request for index %h while an earlier request for it has not been filled", index));
    end
    outstanding_requests = outstanding_requests + 1;
    if (outstanding_requests > max_outstanding) begin
      max_outstanding = outstanding_requests;
    end
    if (outstanding_requests > MERGE_TABLE_DEPTH) begin
      report_error($sformatf("%0d requests outstanding, the merge table holds %0d", outstanding_requests, MERGE_TABLE_DEPTH));
    end
    if (in_flight.exists(index)) begin
      in_flight[index] = in_flight[index] + 1;
    end
    else begin
      in_flight[index] = 1;
    end
    request = new;
    request.index = index;
    request.base = data[63:32];
    if (request_count.exists(index)) begin
      request_count[index] = request_count[index] + 1;
    end
    else begin
      request_count[index] = 1;
    end
    if (slow_delay.exists(index)) begin
      request.due = cycle + slow_delay[index];
    end
    else begin
      request.due = cycle + bus.range(fill_delay_min, fill_delay_max);
    end
    memory_pending.push_back(request);
    last_request_cycle = cycle;
  endfunction

  function automatic bit open_ahead_of_config();
    for (int s = 0; s < SLICES; s++) begin
      foreach (slice_model[s].open[i]) begin
        if (slice_model[s].open[i].packet_number < last_config_packet) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void take_fill(logic [FILL_WIDTH-1:0] data);
    logic [31:0] index;
    index = data[127:96];
    progress_cycle = cycle;
    if (fill_is_stray) begin
      strays_sent = strays_sent + 1;
      return;
    end
    fills_total = fills_total + 1;
    last_touch[index] = cycle;
    last_fill_alone = in_flight.exists(index) && outstanding_requests == 1 && memory_pending.size() == 0 &&
                      cycle - last_result_cycle > FILL_ALONE_QUIET && cycle - last_request_cycle > FILL_ALONE_QUIET &&
                      cycle - last_setup_cycle > FILL_ALONE_QUIET && !open_ahead_of_config();
    if (in_flight.exists(index)) begin
      in_flight[index] = in_flight[index] - 1;
      if (in_flight[index] == 0) begin
        in_flight.delete(index);
      end
    end
    outstanding_requests = outstanding_requests - 1;
    last_fill[index] = cycle;
    last_fill_index = index;
    last_fill_cycle = cycle;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_model[s].waiting.exists(index)) begin
        slice_model[s].fill_disturb_cycle = cycle;
      end
    end
  endfunction

  // A stray fill is sent only for an index that no request and no waiting vertex holds, and that nothing has touched
  // lately: a miss offered just before its fill is requested again, so the merge table can hold an index that no vertex
  // waits for, and memory would then be answering that request.
  function automatic bit stray_allowed(logic [31:0] index);
    if (in_flight.exists(index)) begin
      return 1'b0;
    end
    if (last_touch.exists(index) && cycle - last_touch[index] <= 64) begin
      return 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (slice_model[s].waiting.exists(index)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // RESET
  function automatic void flush_for_reset();
    reset_pending.delete();
    foreach (memory_pending[i]) begin
      reset_pending.push_back(memory_pending[i].index);
      reset_fill_queue.push_back(memory_pending[i].index);
    end
    memory_pending.delete();
    in_flight.delete();
    outstanding_requests = 0;
    ingress_queue.delete();
    stray_queue.delete();
    for (int s = 0; s < SLICES; s++) begin
      slice_model[s].open.delete();
      slice_model[s].by_number.delete();
      slice_model[s].waiting.delete();
      slice_model[s].last_leaf = null;
      slice_model[s].parkable_open = 0;
    end
    for (int ray = 0; ray < SLICES * SLOTS; ray++) begin
      ray_known[ray] = 1'b0;
      ray_open[ray] = 0;
      ray_parkable_open[ray] = 0;
      ray_queued[ray] = 0;
      ray_setup_cycle[ray] = -1000000;
      ray_setup_packet[ray] = -1000000;
    end
    last_setup_ray = -1;
    last_setup_cycle = -1000000;
    earlier_setup_cycle = -1000000;
    previous_mreq_valid = 1'b0;
    previous_res_valid = '0;
    current_base = 32'd0;
    clear_cache_model();
  endfunction

  // CLOCK
  int period_ps;
  initial begin
    real period_ns;
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 1'b0;
    #(1ps);
    if ($realtime == 0) begin
      $display("BENCH FAIL: the time precision is coarser than 1 ps; run with a timescale of 1ns/1ps");
      $finish;
    end
    forever begin
      #(low_ps * 1ps - 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(1ps);
    end
  end

  // MONITOR, MEMORY, LANES AND INGRESS DRIVER
  always @(posedge clk) begin
    bit accepted;
    cycle = cycle + 1;
    accepted = 1'b0;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edge = cycle;
        resets_done = resets_done + 1;
        if (in_valid && in_ready === 1'b1) begin
          packets_discarded = packets_discarded + 1;
        end
        flush_for_reset();
        in_valid <= 1'b0;
      end
      else begin
        if (in_valid && in_ready === 1'b1) begin
          void'(ingress_queue.pop_front());
          packets_discarded = packets_discarded + 1;
          accepted = 1'b1;
        end
        if (after_first_reset && cycle >= reset_edge + RESET_QUIET_EDGE + SEEN) begin
          check_outputs_low();
        end
      end
      progress_cycle = cycle;
    end
    else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = cycle;
        awaiting_ready = 1'b1;
        awaiting_first_accept = 1'b1;
        if (cycle >= reset_edge + RESET_QUIET_EDGE + SEEN) begin
          check_outputs_low();
        end
        after_first_reset = 1'b1;
        progress_cycle = cycle;
      end
      sample_ports(accepted);
    end
    drive_ports(accepted);

    if (cycle >= max_cycles) begin
      report_error($sformatf("watchdog: run reached %0d cycles", max_cycles));
      stop_requested = 1'b1;
    end
  end

  function automatic void check_outputs_low();
    if (in_ready !== 1'b0 || mreq_valid !== 1'b0 || res_valid !== '0) begin
      report_error($sformatf("reset: in_ready %b mreq_valid %b res_valid %b sampled at edge R+%0d (R = %0d), low from edge R+%0d on",
                             in_ready, mreq_valid, res_valid, cycle - reset_edge, reset_edge, RESET_QUIET_EDGE));
    end
  endfunction

  function automatic bit work_outstanding();
    if (ingress_queue.size() > 0 || memory_pending.size() > 0) begin
      return 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (slice_model[s].open.size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void sample_ports(output bit accepted);
    accepted = 1'b0;

    // x checks on control outputs once reset has acted
    if (after_first_reset && $isunknown({in_ready, mreq_valid, res_valid})) begin
      report_error($sformatf("unknown control output: in_ready %b mreq_valid %b res_valid %b", in_ready, mreq_valid,
                             res_valid));
    end

    // ready after reset
    if (awaiting_ready) begin
      if (in_ready === 1'b1) begin
        awaiting_ready = 1'b0;
        if (cycle - SEEN - release_edge > first_ready_worst) begin
          first_ready_worst = cycle - SEEN - release_edge;
        end
      end
      else if (cycle >= release_edge + READY_DEADLINE + SEEN) begin
        awaiting_ready = 1'b0;
        report_error($sformatf("reset: in_ready still low when sampled at edge %0d, reset ended at edge F = %0d, must rise by edge F+%0d",
                               cycle, release_edge, READY_DEADLINE));
      end
    end

    // ingress
    if (in_valid && in_ready === 1'b1) begin
      if (ingress_queue.size() == 0 || ingress_queue[0] != in_data) begin
        report_error("bench: the offered packet is not the head of the ingress queue");
      end
      accept_packet(ingress_queue.pop_front());
      accepted = 1'b1;
      awaiting_first_accept = 1'b0;
    end

    // memory requests
    if (previous_mreq_valid && !previous_mreq_taken && (mreq_valid !== 1'b1 || mreq_data !== previous_mreq_data)) begin
      report_error($sformatf("mreq_valid fell or mreq_data changed before the transfer (was %h, now valid %b data %h)",
                             previous_mreq_data, mreq_valid, mreq_data));
    end
    if (mreq_valid === 1'b1 && $isunknown(mreq_data)) begin
      report_error("unknown mreq_data while mreq_valid is high");
    end
    if (mreq_valid === 1'b1 && mreq_ready) begin
      take_request(mreq_data);
    end
    previous_mreq_valid = mreq_valid === 1'b1;
    previous_mreq_taken = mreq_ready;
    previous_mreq_data = mreq_data;

    // fills driven in the cycle before this edge
    if (fill_valid) begin
      take_fill(fill_data);
    end

    // results
    for (int s = 0; s < SLICES; s++) begin
      logic [RESULT_WIDTH-1:0] data;
      data = res_data[RESULT_WIDTH*s +: RESULT_WIDTH];
      if (!res_ready[s]) begin
        slice_model[s].ready_low_cycle = cycle;
      end
      if (previous_res_valid[s] && !previous_res_taken[s] &&
          (res_valid[s] !== 1'b1 || data !== previous_res_data[RESULT_WIDTH*s +: RESULT_WIDTH])) begin
        report_error($sformatf("slice %0d: res_valid fell or res_data changed before the transfer", s));
      end
      // coordinates of a ray without data since reset are unspecified, so only the tags must be known here
      if (res_valid[s] === 1'b1 && $isunknown(data[RESULT_WIDTH-1:RESULT_SLOT_LSB])) begin
        report_error($sformatf("slice %0d: unknown tag bits in res_data while res_valid is high", s));
      end
      if (res_valid[s] === 1'b1 && res_ready[s]) begin
        take_result(s, data);
      end
      previous_res_valid[s] = res_valid[s] === 1'b1;
      previous_res_taken[s] = res_ready[s];
    end
    previous_res_data = res_data;

    // progress watchdog
    if (work_outstanding() && cycle - progress_cycle > STUCK_CYCLES) begin
      report_error($sformatf("watchdog: no transfer on any port for %0d cycles with work outstanding", STUCK_CYCLES));
      stop_requested = 1'b1;
    end
  endfunction

  function automatic void drive_ports(bit accepted);
    int due_count;
    int pick;
    logic [31:0] index;

    // ingress: hold an offered packet until it is taken
    if (!in_valid || accepted || !rst_n) begin
      if (ingress_queue.size() > 0 && (!rst_n || awaiting_first_accept || !bus.chance(in_gap_percent))) begin
        in_valid <= 1'b1;
        in_data <= ingress_queue[0];
      end
      else begin
        in_valid <= 1'b0;
      end
    end

    // fills: poison during reset and before the first packet after it, then memory answers, then strays
    fill_valid <= 1'b0;
    fill_is_stray <= 1'b0;
    if ((!rst_n || awaiting_first_accept) && reset_fill_queue.size() > 0) begin
      index = reset_fill_queue.pop_front();
      fill_valid <= 1'b1;
      fill_is_stray <= 1'b1;
      fill_data <= {index, vertex_value(current_base, index, 1'b1)};
    end
    else if (rst_n) begin
      due_count = 0;
      foreach (memory_pending[i]) begin
        if (memory_pending[i].due <= cycle) begin
          due_count = due_count + 1;
        end
      end
      if (due_count > 0 && bus.chance(fill_percent)) begin
        pick = bus.below(due_count);
        foreach (memory_pending[i]) begin
          if (memory_pending[i].due <= cycle) begin
            if (pick == 0) begin
              fill_valid <= 1'b1;
              fill_data <= {memory_pending[i].index, vertex_value(memory_pending[i].base, memory_pending[i].index, 1'b0)};
              memory_pending.delete(i);
              break;
            end
            pick = pick - 1;
          end
        end
      end
      else if (stray_queue.size() > 0) begin
        index = stray_queue.pop_front();
        if (stray_allowed(index)) begin
          fill_valid <= 1'b1;
          fill_is_stray <= 1'b1;
          fill_data <= {index, vertex_value(current_base, index, 1'b1)};
        end
        else begin
          strays_skipped = strays_skipped + 1;
        end
      end
    end

    // lanes and memory readiness
    mreq_ready <= bus.chance(mreq_ready_percent);
    for (int s = 0; s < SLICES; s++) begin
      if (stall_percent > 0 && cycle >= stall_until[s] && bus.below(1000) < stall_percent) begin
        stall_until[s] = cycle + bus.range(10, 80);
      end
      res_ready[s] <= cycle >= stall_until[s] && bus.chance(res_ready_percent[s]);
    end
  endfunction

  // STIMULUS FUNCTIONS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Tests name rays by slice and a small number; the slots are spread over all 64.
  function automatic int make_ray(int slice, int number);
    void'(slice_valid(slice, "make_ray"));
    return slice * SLOTS + (number * 37 + slice * 13) % SLOTS;
  endfunction

  task automatic issue(logic [IN_WIDTH-1:0] packet);
    int ray;
    ray = int'(packet[200:192]);
    if (packet[255:253] <= PACKET_LEAF && !nameless(packet) && ray_valid(ray, "issued packet")) begin
      ray_queued[ray] = ray_queued[ray] + 1;
    end
    ingress_queue.push_back(packet);
  endtask

  task automatic issue_paced(logic [IN_WIDTH-1:0] packet, int depth);
    while (ingress_queue.size() >= depth) begin
      @(negedge clk);
    end
    issue(packet);
  endtask

  task automatic issue_setup(int ray, bit instance_entry);
    issue(setup_packet(ray, instance_entry, random_origin(), random_direction()));
  endtask

  function automatic bit recently_used(int ray, logic [31:0] first);
    if (!ray_valid(ray, "recently_used")) begin
      return 1'b0;
    end
    for (int i = 0; i < 16 && i < recent_count[ray]; i++) begin
      if (recent_first[ray][i] == first) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic issue_leaf(int ray, logic [31:0] first, int count, int depth = 0);
    if (!ray_valid(ray, "issue_leaf")) begin
      return;
    end
    recent_first[ray][recent_count[ray] % 16] = first;
    recent_count[ray] = recent_count[ray] + 1;
    if (depth > 0) begin
      issue_paced(leaf_packet(ray, first, count), depth);
    end
    else begin
      issue(leaf_packet(ray, first, count));
    end
  endtask

  // A first index that the ray has not used lately, so that its open leaf tests stay distinct.
  function automatic logic [31:0] fresh_first(int ray, logic [31:0] low, int span);
    logic [31:0] first;
    for (int attempt = 0; attempt < 64; attempt++) begin
      first = low + 32'(stim.below(span));
      if (!recently_used(ray, first)) begin
        return first;
      end
    end
    return first;
  endfunction

  function automatic bit unit_quiet();
    return ingress_queue.size() == 0 && !in_valid && !work_outstanding() && outstanding_requests == 0;
  endfunction

  task automatic wait_quiet();
    while (!unit_quiet()) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic wait_ray_idle(int ray);
    if (!ray_valid(ray, "wait_ray_idle")) begin
      return;
    end
    while (ray_open[ray] > 0 || ray_queued[ray] > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic set_ready_all(int percent);
    for (int s = 0; s < SLICES; s++) begin
      res_ready_percent[s] = percent;
    end
  endtask

  task automatic setup_rays(int slots);
    for (int s = 0; s < SLICES; s++) begin
      for (int slot = 0; slot < slots; slot++) begin
        issue_setup(make_ray(s, slot), 1'b0);
      end
    end
    wait_quiet();
  endtask

  // Leaves of eight triangles over [window, window + WINDOW_SPAN) in every slice: one index a set, so later lookups hit.
  task automatic warm_window(logic [31:0] window, int slots);
    for (int j = 0; j < WINDOW_SPAN / 24; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        issue_leaf(make_ray(s, j % slots), window + 32'(24 * j), 8);
      end
    end
    wait_quiet();
  endtask

  function automatic logic [31:0] hit_first(int ray, logic [31:0] window, int count);
    return fresh_first(ray, window, WINDOW_SPAN - 3 * count + 1);
  endfunction

  task automatic apply_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // PACKETS WITHOUT A SLICE
  // A setup, instance entry or leaf test on a real slot, with a slice field from SLICES to 7.
  function automatic logic [IN_WIDTH-1:0] nameless_packet(int kind, int field, int slot);
    int ray;
    ray = field * SLOTS + slot;
    if (kind == PACKET_LEAF) begin
      return leaf_packet(ray, NAMELESS_WINDOW + 32'(stim.below(NAMELESS_SPAN - 24)), stim.range(1, 8));
    end
    return setup_packet(ray, kind == PACKET_INSTANCE, random_origin(), random_direction());
  endfunction

  function automatic int nameless_field();
    return stim.range(SLICES, SLICE_FIELDS - 1);
  endfunction

  // Setups of one slot in every slice, then packets of that slot without a slice, then a leaf test of the slot in every
  // slice. A discarded setup written into any slice shows in the values, a discarded leaf test on the memory and result
  // ports, and a credit spent on either stops the next configuration.
  task automatic probe_nameless(int probe, int depth);
    int slot;
    int ray;
    int field;
    slot = stim.below(SLOTS);
    field = SLICES + probe % (SLICE_FIELDS - SLICES);
    for (int s = 0; s < SLICES; s++) begin
      ray = s * SLOTS + slot;
      wait_ray_idle(ray);
      issue_paced(setup_packet(ray, 1'b0, random_origin(), random_direction()), depth);
    end
    issue_paced(nameless_packet(PACKET_SETUP, field, slot), depth);
    issue_paced(nameless_packet(PACKET_LEAF, field, slot), depth);
    issue_paced(nameless_packet(PACKET_INSTANCE, SLICE_FIELDS - 1 - probe % (SLICE_FIELDS - SLICES), slot), depth);
    for (int s = 0; s < SLICES; s++) begin
      ray = s * SLOTS + slot;
      issue_leaf(ray, fresh_first(ray, 32'h0010_0000, 384), stim.range(1, 8), depth);
      if (stim.chance(50)) begin
        issue_paced(nameless_packet(stim.below(3), nameless_field(), slot), depth);
      end
    end
  endtask

  // CACHE SWEEP
  // Leaf tests over the 256 indices from first, one index a set, in one slice: indices 0 to 254 in eleven leaf tests,
  // or the tail, 253 to 255, which is issued apart because a lookup of an index whose fill is being written refetches
  // it into the other way.
  task automatic sweep_sets(int slice, int number, logic [31:0] first, bit tail, int depth);
    if (tail) begin
      issue_leaf(make_ray(slice, number), first + 32'd253, 1, depth);
      return;
    end
    for (int j = 0; j < 11; j++) begin
      issue_leaf(make_ray(slice, number + j % 4), first + 32'(24 * j), j < 10 ? 8 : 5, depth);
    end
  endtask

  // Every slice fills two indices into each of its 256 sets, which a two-way cache must then hold together: a second
  // pass makes no memory request, and slice 0 meets the hit latency on every leaf test. After a new base with an
  // invalidate, the first index of each set comes back alone; a way marked valid by mistake would still hold the old
  // vertex of the second index. A third index per set then forces replacement, and every value is checked.
  task automatic cache_sweep(int number);
    logic [31:0] way_base [3];
    int requests_before;
    way_base[0] = SWEEP_WINDOW;
    way_base[1] = SWEEP_WINDOW + 32'h0000_8000;
    way_base[2] = SWEEP_WINDOW + 32'h0000_4000;
    wait_quiet();
    fill_delay_min = 2;
    fill_delay_max = 12;
    issue(config_packet(current_base, 1'b0, 1'b1));
    for (int way = 0; way < 2; way++) begin
      for (int tail = 0; tail < 2; tail++) begin
        for (int s = 0; s < SLICES; s++) begin
          sweep_sets(s, number, way_base[way] + 32'(s) * 32'h0001_0000, tail == 1, 8);
        end
        wait_quiet();
      end
    end

    // both indices of every set resident, looked up twice with the leaf tests issued on edges of opposite parity, so
    // that a valid bit that toggles instead of holding is read low once
    requests_before = requests_total;
    for (int pass = 0; pass < 2; pass++) begin
      for (int j = 0; j < 12; j++) begin
        for (int way = 0; way < 2; way++) begin
          while (cycle % 2 != pass) begin
            @(negedge clk);
          end
          forced_hit_slice = 0;
          for (int s = 0; s < SLICES; s++) begin
            issue_leaf(make_ray(s, number + j % 4), way_base[way] + 32'(s) * 32'h0001_0000 + 32'(j < 11 ? 24 * j : 253),
                       j < 10 ? 8 : j == 10 ? 5 : 1);
          end
          wait_quiet();
          forced_hit_slice = -1;
          sweep_leaves = sweep_leaves + SLICES;
        end
      end
    end
    if (requests_total != requests_before) begin
      report_error($sformatf("cache sweep: %0d memory requests while two indices of every set were resident in a two-way cache",
                             requests_total - requests_before));
    end

    // new base: two leaf tests of the same indices while their fills are slow, so the second looks them up again
    // before the fill and must find its ways invalid, although the memories still hold the vertices of the old base;
    // first of all the index of the last fill under the old base, which every slice has seen on its fill input
    issue(config_packet(current_base + 32'h0000_1000, 1'b1, 1'b1));
    fill_delay_min = 60;
    fill_delay_max = 80;
    for (int s = 0; s < SLICES; s++) begin
      issue_leaf(make_ray(s, number + 4), last_fill_index, 1);
    end
    for (int s = 0; s < SLICES; s++) begin
      issue_leaf(make_ray(s, number), way_base[0] + 32'(s) * 32'h0001_0000, 8);
      issue_leaf(make_ray(s, number + 1), way_base[0] + 32'(s) * 32'h0001_0000, 8);
    end
    wait_quiet();
    fill_delay_min = 2;
    fill_delay_max = 12;

    // then the first index of each set alone, then the second, which no lookup has touched since the invalidate, then
    // a third
    for (int way = 0; way < 3; way++) begin
      for (int tail = 0; tail < 2; tail++) begin
        for (int s = 0; s < SLICES; s++) begin
          sweep_sets(s, number, way_base[way] + 32'(s) * 32'h0001_0000, tail == 1, 8);
        end
        wait_quiet();
      end
    end
    for (int way = 0; way < 3; way++) begin
      for (int s = 0; s < SLICES; s++) begin
        sweep_sets(s, number, way_base[(way + 1) % 3] + 32'(s) * 32'h0001_0000, 1'b0, 8);
        sweep_sets(s, number, way_base[(way + 1) % 3] + 32'(s) * 32'h0001_0000, 1'b1, 8);
      end
    end
    wait_quiet();
    fill_delay_min = 10;
    fill_delay_max = 30;
  endtask

  // VALID BITS ACROSS SETS
  // Leaf tests of every slice over the sets of one group, index base + set. The sets are taken in triples from
  // shift on, and a triple belongs to the group when bit split of its number equals member (split -1 takes all).
  task automatic lookup_group(logic [31:0] base, int shift, int split, bit member, int number);
    int run_start;
    int run_end;
    int count;
    run_start = -1;
    for (int triple = 0; triple <= 85; triple++) begin
      if (triple < 85 && (split < 0 || ((triple >> split) & 1) == int'(member))) begin
        if (run_start < 0) begin
          run_start = shift + 3 * triple;
        end
        continue;
      end
      if (run_start < 0) begin
        continue;
      end
      run_end = shift + 3 * triple;
      for (int set = run_start; set < run_end; set += 24) begin
        count = (run_end - set) / 3 < 8 ? (run_end - set) / 3 : 8;
        for (int s = 0; s < SLICES; s++) begin
          issue_leaf(make_ray(s, number + (set / 24) % 4), base + 32'(set), count, 16);
        end
      end
      run_start = -1;
    end
    wait_quiet();
  endtask

  // Every slice looks up the same indices, so misses that meet in the merge table share a fill. Each pass writes a
  // new base with an invalidate while the memories still hold two indices of every set, fills the first index of the
  // sets of one group, then looks up both indices of the sets of the other group, then both indices of the first
  // group again. A way that a fill elsewhere marks valid hits with the vertex of the old base, and one that it marks
  // invalid misses an index filled since the invalidate. The groups split the triples of sets by each bit of their
  // number, and by the lowest bit at two more shifts, so every two sets fall into different groups in some pass.
  task automatic valid_partitions(int number);
    logic [31:0] way_base [2];
    int requests_before;
    int shift;
    int split;
    way_base[0] = PARTITION_WINDOW;
    way_base[1] = PARTITION_WINDOW + 32'h0000_0100;
    wait_quiet();
    fill_delay_min = 2;
    fill_delay_max = 12;
    issue(config_packet(current_base + 32'h0000_0100, 1'b1, 1'b1));
    lookup_group(way_base[0], 0, -1, 1'b1, number);
    lookup_group(way_base[1], 0, -1, 1'b1, number);
    for (int pass = 0; pass < 9; pass++) begin
      shift = pass < 7 ? 0 : pass - 6;
      split = pass < 7 ? pass : 0;
      issue(config_packet(current_base + 32'h0000_0100, 1'b1, 1'b1));
      lookup_group(way_base[0], shift, split, 1'b1, number);
      lookup_group(way_base[0], shift, split, 1'b0, number);
      lookup_group(way_base[1], shift, split, 1'b0, number);
      requests_before = requests_total;
      lookup_group(way_base[0], shift, split, 1'b1, number);
      if (requests_total != requests_before) begin
        report_error($sformatf("cache partitions: pass %0d made %0d memory requests for indices filled since the invalidate and alone in their sets",
                               pass, requests_total - requests_before));
      end
      lookup_group(way_base[1], shift, split, 1'b1, number);
      partition_passes = partition_passes + 1;
    end
    fill_delay_min = 10;
    fill_delay_max = 30;
  endtask

  // CONFIGURATION BARRIER
  // A leaf test of slice 0, a configuration that changes nothing, and another leaf test of slice 0, all hits. The
  // barrier must hold the second leaf test until the first has left the slice, and must then let it go promptly.
  task automatic barrier_gaps(logic [31:0] window, int rounds);
    int ray;
    int count;
    int gap;
    for (int round = 0; round < rounds; round++) begin
      wait_quiet();
      wait_cycles(8);
      probe_cycles.delete();
      probe_slice = 0;
      ray = make_ray(0, round % 8);
      count = stim.range(1, 8);
      issue_leaf(ray, hit_first(ray, window, count), count);
      issue(config_packet(current_base, 1'b0, 1'b0));
      ray = make_ray(0, (round + 3) % 8);
      issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
      wait_quiet();
      probe_slice = -1;
      if (probe_cycles.size() <= 3 * count) begin
        report_error($sformatf("bench: barrier round %0d saw %0d results of slice 0", round, probe_cycles.size()));
        continue;
      end
      gap = probe_cycles[3 * count] - probe_cycles[3 * count - 1];
      barrier_checks = barrier_checks + 1;
      barrier_gap_least = gap < barrier_gap_least ? gap : barrier_gap_least;
      barrier_gap_most = gap > barrier_gap_most ? gap : barrier_gap_most;
      if (gap < BARRIER_GAP_MIN || gap > BARRIER_GAP_MAX) begin
        report_error($sformatf("barrier: the first vertex behind a configuration reached the lane %0d edges after the last vertex ahead of it, allowed %0d to %0d",
                               gap, BARRIER_GAP_MIN, BARRIER_GAP_MAX));
      end
    end
  endtask

  // ROUNDING OPERANDS
  // A binary32 significand (24 bits with the hidden one) whose lowest set bit is at position trailing.
  function automatic logic [23:0] sparse_significand(int trailing);
    logic [23:0] significand;
    if (trailing >= 23) begin
      return 24'h80_0000;
    end
    significand = {1'b1, 23'(stim.next())};
    significand = significand & ~((24'd1 << trailing) - 24'd1);
    significand[trailing] = 1'b1;
    return significand;
  endfunction

  // A partner significand whose product with given sits exactly halfway between two binary32 values (tie), or just
  // above halfway with only a few low sticky bits set (near); the lowest set bit of a product of two significands is
  // the sum of theirs. Returns 0 when no partner was found.
  function automatic logic [23:0] rounding_partner(logic [23:0] given, bit tie);
    int given_trailing;
    int lowest;
    int partner_trailing;
    bit high;
    logic [23:0] partner;
    logic [47:0] product;
    given_trailing = 23;
    for (int position = 23; position >= 0; position--) begin
      if (given[position]) begin
        given_trailing = position;
      end
    end
    for (int attempt = 0; attempt < 64; attempt++) begin
      high = stim.chance(50);
      lowest = (tie ? 22 : stim.range(14, 21)) + int'(high);
      partner_trailing = lowest - given_trailing;
      if (partner_trailing < 0 || partner_trailing > 23) begin
        continue;
      end
      partner = sparse_significand(partner_trailing);
      product = 48'(given) * 48'(partner);
      if (product[47] == high && product[22 + int'(high)]) begin
        return partner;
      end
    end
    return 24'd0;
  endfunction

  function automatic logic [31:0] float_of(bit sign, int exponent, logic [23:0] significand);
    return {sign, 8'(exponent), significand[22:0]};
  endfunction

  // ROUNDING TIES
  // Products at and just above the rounding point, in the setup (Sx = dx * Sz with Sz from any dominant component) and
  // in the transform (Sx * tz with Sz a power of two, so Sx carries the chosen significand, and tz = v[kz] with o[kz] = 0).
  task automatic rounding_phase(int number);
    logic [95:0] origin;
    logic [31:0] direction [3];
    logic [31:0] shear [2];
    logic [31:0] reciprocal;
    logic [23:0] partner;
    logic [95:0] vertex;
    logic [31:0] first;
    ray_data_t expected;
    int axis_z;
    int ray;
    bit tie;
    for (int r = 0; r < 4; r++) begin
      for (int s = 0; s < SLICES; s++) begin
        ray = make_ray(s, number + r);
        wait_ray_idle(ray);
        axis_z = stim.below(3);
        origin = random_origin();
        origin[32 * axis_z +: 32] = 32'd0;
        if (r % 2 == 0) begin
          // transform ties: Sz = 1/4, shear factors with few trailing zeros half of the time
          direction[axis_z] = {stim.chance(50) ? 1'b1 : 1'b0, 31'h4080_0000};
          for (int axis = 0; axis < 3; axis++) begin
            if (axis != axis_z) begin
              direction[axis] = float_of(stim.chance(50), stim.range(126, 128),
                                         sparse_significand(stim.chance(50) ? stim.range(0, 6) : stim.range(0, 23)));
            end
          end
        end
        else begin
          // setup ties: the other components pair with the rounded reciprocal of the dominant one
          direction[axis_z] = float_of(stim.chance(50), 128, {1'b1, 23'(stim.next())});
          reciprocal = fp_recip(direction[axis_z]);
          for (int axis = 0; axis < 3; axis++) begin
            if (axis != axis_z) begin
              tie = stim.chance(60);
              partner = rounding_partner({1'b1, reciprocal[22:0]}, tie);
              if (partner == 24'd0) begin
                partner = {1'b1, 23'(stim.next())};
              end
              else if (tie) begin
                rounding_ties = rounding_ties + 1;
              end
              else begin
                rounding_near = rounding_near + 1;
              end
              direction[axis] = float_of(stim.chance(50), stim.range(126, 127), partner);
            end
          end
        end
        issue(setup_packet(ray, r == 3, origin, {direction[2], direction[1], direction[0]}));
        expected = ray_setup(origin, {direction[2], direction[1], direction[0]});
        shear[0] = expected.shear_x;
        shear[1] = expected.shear_y;

        // vertices whose tz pairs with Sx on even corners and with Sy on odd ones
        for (int leaf = 0; leaf < 2; leaf++) begin
          first = ROUNDING_WINDOW + 32'(s) * 32'h0000_1000 + 32'(r * 64 + leaf * 24);
          for (int k = 0; k < 24; k++) begin
            vertex = {stim.next(), stim.next(), stim.next()};
            for (int axis = 0; axis < 3; axis++) begin
              vertex[32 * axis + 23 +: 8] = 8'(stim.range(125, 130));
            end
            tie = stim.chance(60);
            partner = rounding_partner({1'b1, shear[k % 2][22:0]}, tie);
            if (partner == 24'd0) begin
              partner = sparse_significand(stim.range(10, 23));
            end
            else if (tie) begin
              rounding_ties = rounding_ties + 1;
            end
            else begin
              rounding_near = rounding_near + 1;
            end
            vertex[32 * axis_z +: 32] = float_of(stim.chance(50), stim.range(126, 130), partner);
            vertex_override[first + 32'(k)] = vertex;
            rounding_vertices = rounding_vertices + 1;
          end
          issue_leaf(ray, first, 8);
        end
      end
    end
    wait_quiet();
  endtask

  // CARRY-SENSITIVE PRODUCTS
  // An odd number's inverse modulo 2^32, by Newton's iteration from a start that is right in three bits.
  function automatic logic [31:0] odd_inverse(logic [31:0] value);
    logic [31:0] inverse;
    inverse = value;
    for (int step = 0; step < 5; step++) begin
      inverse = inverse * (32'd2 - value * inverse);
    end
    return inverse;
  endfunction

  // A significand whose product with given has the wanted bits below the rounding point: below[23] is the round bit
  // and below[22:0] the sticky bits, from the most significant down. Any other significand gives the same low bits
  // only modulo a power of two, so the partner is solved with the inverse of given's odd part. Returns 0 when no
  // partner was found in a few tries.
  function automatic logic [23:0] carry_partner(logic [23:0] given, logic [23:0] below);
    int trailing;
    int kept_width;
    logic [31:0] odd;
    logic [31:0] inverse;
    logic [31:0] wanted;
    logic [31:0] partner;
    logic [47:0] product;
    trailing = 0;
    while (trailing < 23 && !given[trailing]) begin
      trailing = trailing + 1;
    end
    if (trailing >= 20) begin
      return 24'd0;
    end
    odd = 32'(given) >> trailing;
    inverse = odd_inverse(odd);
    for (int attempt = 0; attempt < 16; attempt++) begin
      // products below 2^47 round at bit 23, the others at bit 24
      kept_width = attempt % 2 == 0 ? 23 : 24;
      wanted = kept_width == 23 ? 32'(below[23:1]) : 32'(below);
      partner = ((wanted >> trailing) * inverse) & ((32'd1 << (kept_width - trailing)) - 32'd1);
      partner = partner | (32'(stim.next()) << (kept_width - trailing));
      partner = partner & 32'h00FF_FFFF;
      if (kept_width == 23) begin
        partner[23] = 1'b1;
      end
      if (!partner[23]) begin
        continue;
      end
      product = 48'(given) * 48'(partner[23:0]);
      if (product[47] == (kept_width == 24)) begin
        return partner[23:0];
      end
    end
    return 24'd0;
  endfunction

  // Bits below the rounding point just above or just below the halfway point, with a random tail under a run of
  // equal bits: an error of one partial-product bit above the tail moves the product across the halfway point. The
  // tail is kept short half of the time, for the bits of the lower partial products.
  function automatic logic [23:0] rounding_pattern(bit above);
    int tail;
    logic [23:0] low;
    tail = stim.chance(50) ? stim.range(0, 12) : stim.range(0, 22);
    low = 24'(stim.next()) & ((24'd1 << tail) - 24'd1);
    if (above) begin
      return 24'h80_0000 | low;
    end
    return 24'h7F_FFFF & ~low;
  endfunction

  // CANCELLING SUMS
  // A number of the same sign as value whose difference with it leaves its leading one a chosen number of places
  // below the top of the adder's window: same exponent for depth 0 to 22, one exponent lower for a value whose
  // significand is exactly one, which reaches one place further. Returns 0 when value allows neither.
  function automatic logic [31:0] cancelling_partner(logic [31:0] value, int depth, bit lower);
    logic [23:0] significand;
    logic [24:0] partner;
    logic [23:0] difference;
    int exponent;
    exponent = int'(value[30:23]);
    if (exponent < 4 || exponent > 250) begin
      return 32'd0;
    end
    significand = {1'b1, value[22:0]};
    difference = (24'd1 << depth) | (24'(stim.next()) & ((24'd1 << depth) - 24'd1));
    if (lower) begin
      if (value[22:0] != 23'd0) begin
        return 32'd0;
      end
      partner = 25'h100_0000 - 25'(difference);
      return {value[31], 8'(exponent - 1), partner[22:0]};
    end
    if (significand - 24'h80_0000 >= difference) begin
      partner = 25'(significand) - 25'(difference);
    end
    else if (25'(significand) + 25'(difference) < 25'h100_0000) begin
      partner = 25'(significand) + 25'(difference);
    end
    else begin
      return 32'd0;
    end
    return {value[31], 8'(exponent), partner[22:0]};
  endfunction

  function automatic bit plain_normal(logic [31:0] value);
    return value[30:23] > 8'd8 && value[30:23] < 8'd240;
  endfunction

  // ARITHMETIC SWEEPS
  // Three rays in each slice. The first has an origin whose components sit next to its vertices, so every translation
  // cancels to a chosen depth. The second has a zero origin, and its vertices put each transform product next to a
  // rounding point and each shear difference at a chosen depth. The third has powers of two for shear factors and
  // depth, so the shear differences also reach the deepest place. The direction components beside the dominant one
  // put the setup products next to a rounding point.
  task automatic arithmetic_phase(int number);
    logic [31:0] origin [3];
    logic [31:0] direction [3];
    logic [31:0] vertex [3];
    logic [31:0] scale;
    logic [31:0] shear [3];
    logic [31:0] depth_value;
    logic [31:0] product;
    logic [31:0] partner_value;
    logic [23:0] partner;
    logic [31:0] first;
    ray_data_t ray_data;
    int axis [3];
    int axis_z;
    int ray;
    int leaves;
    int depth;
    int target;
    for (int kind = 0; kind < 3; kind++) begin
      for (int s = 0; s < SLICES; s++) begin
        ray = make_ray(s, number + kind);
        wait_ray_idle(ray);
        axis_z = stim.below(3);
        if (kind == 2) begin
          direction[axis_z] = {stim.chance(50) ? 1'b1 : 1'b0, 31'h4080_0000};
        end
        else begin
          direction[axis_z] = float_of(stim.chance(50), 128, {1'b1, 23'(stim.next())});
        end
        scale = fp_recip(direction[axis_z]);
        for (int a = 0; a < 3; a++) begin
          if (a == axis_z) begin
            continue;
          end
          if (kind == 2) begin
            direction[a] = float_of(stim.chance(50), stim.range(126, 127), 24'h80_0000);
            continue;
          end
          partner = carry_partner({1'b1, scale[22:0]}, rounding_pattern(stim.chance(50)));
          arithmetic_products = arithmetic_products + 1;
          if (partner == 24'd0) begin
            partner = {1'b1, 23'(stim.next())};
            arithmetic_misses = arithmetic_misses + 1;
          end
          direction[a] = float_of(stim.chance(50), stim.range(126, 127), partner);
        end
        for (int a = 0; a < 3; a++) begin
          if (kind == 0) begin
            origin[a] = float_of(stim.chance(50), stim.range(126, 128), stim.chance(50) ? 24'h80_0000 :
                                 {1'b1, 23'(stim.next())});
          end
          else begin
            origin[a] = 32'd0;
          end
        end
        issue(setup_packet(ray, kind == 1, {origin[2], origin[1], origin[0]}, {direction[2], direction[1], direction[0]}));
        ray_data = ray_setup({origin[2], origin[1], origin[0]}, {direction[2], direction[1], direction[0]});
        axis[0] = int'(ray_data.axis_x);
        axis[1] = int'(ray_data.axis_y);
        axis[2] = int'(ray_data.axis_z);
        shear[0] = ray_data.shear_x;
        shear[1] = ray_data.shear_y;
        shear[2] = ray_data.shear_z;
        leaves = kind == 2 ? 1 : kind == 1 ? 3 : 2;
        for (int leaf = 0; leaf < leaves; leaf++) begin
          first = ARITHMETIC_WINDOW + 32'(s) * 32'h0000_1000 + 32'(kind * 96 + leaf * 24);
          for (int k = 0; k < 24; k++) begin
            for (int a = 0; a < 3; a++) begin
              vertex[a] = float_of(stim.chance(50), stim.range(125, 129), {1'b1, 23'(stim.next())});
            end
            if (kind == 0) begin
              // translations at every depth
              for (int a = 0; a < 3; a++) begin
                depth = (k * 7 + a * 5 + leaf * 11) % 23;
                partner_value = cancelling_partner(origin[axis[a]], depth, origin[axis[a]][22:0] == 23'd0 && k % 2 == 0);
                arithmetic_sums = arithmetic_sums + 1;
                if (partner_value != 32'd0) begin
                  vertex[axis[a]] = partner_value;
                end
                else begin
                  arithmetic_misses = arithmetic_misses + 1;
                end
              end
            end
            else begin
              // depth of the vertex: next to a rounding point of one of the three products, or a power of two
              target = k % 3;
              if (kind == 1) begin
                partner = carry_partner({1'b1, shear[target][22:0]}, rounding_pattern((k / 3 + leaf) % 2 == 0));
                arithmetic_products = arithmetic_products + 1;
                if (partner == 24'd0) begin
                  partner = {1'b1, 23'(stim.next())};
                  arithmetic_misses = arithmetic_misses + 1;
                end
              end
              else begin
                partner = 24'h80_0000;
              end
              depth_value = float_of(stim.chance(50), stim.range(126, 129), partner);
              vertex[axis[2]] = depth_value;

              // shear differences at every depth
              for (int a = 0; a < 2; a++) begin
                product = fp_mul(shear[a], depth_value);
                depth = (k * 5 + a * 9 + leaf * 13) % 23;
                partner_value = plain_normal(product) ? cancelling_partner(product, depth, kind == 2) : 32'd0;
                arithmetic_sums = arithmetic_sums + 1;
                if (partner_value != 32'd0) begin
                  vertex[axis[a]] = partner_value;
                end
                else begin
                  arithmetic_misses = arithmetic_misses + 1;
                end
              end
            end
            vertex_override[first + 32'(k)] = {vertex[2], vertex[1], vertex[0]};
          end
          issue_leaf(ray, first, 8);
        end
      end
    end
    wait_quiet();
  endtask

  // PROTOCOL CASES
  // Rays of the protocol models' traces: three of slice 0 and one of slice 1.
  localparam int NEAR_RAY = 3;
  localparam int SECOND_RAY = 4;
  localparam int LATE_RAY = 5;
  localparam int FAR_RAY = 70;

  // A lookup of the index after the case has settled must hit: it makes no memory request.
  task automatic expect_resident(int ray, logic [31:0] first, string name);
    int requests_before;
    wait_quiet();
    requests_before = requests_total;
    issue_leaf(ray, first, 1);
    wait_quiet();
    if (requests_total != requests_before) begin
      report_error($sformatf("%s: ray %0d looked up indices %h to %h after their fills were written and made %0d memory requests",
                             name, ray, first, first + 32'd2, requests_total - requests_before));
    end
  endtask

  // Miss recorded in the cycle of the fill write for its own index. The slice-1 ray misses an index and memory
  // answers it at once, while two slice-0 rays look it up around the cycle in which that fill is written into the
  // slice-0 cache, with the slice-0 result port held. Fill delay and offsets are swept, so that in some rounds a
  // lookup misses in the cycle of the write and is sent to memory again. Every vertex must arrive once with
  // memory's value, and a later lookup by a third ray must hit.
  task automatic fill_meets_miss(int rounds);
    logic [31:0] index;
    int refetched;
    refetched = 0;
    for (int round = 0; round < rounds; round++) begin
      index = PROTOCOL_WINDOW + 32'(round) * 32'h0000_1000 + 32'h0000_0100 + 32'(4 * round);
      slow_delay[index] = round % 4;
      slow_delay[index - 32'd1] = 24;
      slow_delay[index - 32'd2] = 24;
      slow_delay[index + 32'd1] = 24;
      slow_delay[index + 32'd2] = 24;
      wait_quiet();
      stall_until[0] = cycle + 14;
      issue_leaf(FAR_RAY, index, 1);
      wait_cycles((round / 4) % 8);
      issue_leaf(NEAR_RAY, index - 32'd2, 1);
      issue_leaf(SECOND_RAY, index - 32'((round / 2) % 3), 1);
      expect_resident(LATE_RAY, index - 32'd2, "miss in the cycle of its fill");
      if (request_count.exists(index) && request_count[index] > 1) begin
        refetched = refetched + 1;
      end
    end
    $display("NOTE protocol: miss in the cycle of its fill, index requested again in %0d of %0d rounds", refetched, rounds);
  endtask

  // Offered request kept on the miss port after its fill. Slow misses of slices 2 and 3 and of the slice-1 ray fill
  // the merge table, so the slice-0 misses behind them wait at the top while the fill of an index they share with the
  // slice-1 ray comes back. The slice-0 request for that index, offered before its fill reached the slice, may then
  // be sent after the fill (the interface document allows this), and memory answers it a second time. The ray must
  // get its vertex once, and a later lookup must hit. A configuration queued behind the round waits for its last
  // fill, and the leaf test behind that must not reach the lane before the barrier rule allows. Where that fill is
  // the only thing left and the leaf test already waits behind the configuration, it must arrive at exactly that edge.
  task automatic filled_request_kept(int rounds);
    logic [31:0] index;
    logic [31:0] other;
    int resent;
    int gap_least;
    int gap_most;
    int exact;
    int late_accept;
    resent = 0;
    gap_least = 1000000;
    gap_most = 0;
    exact = 0;
    for (int round = 0; round < rounds; round++) begin
      index = PROTOCOL_WINDOW + 32'h0010_0000 + 32'(round) * 32'h0000_1000 + 32'h0000_0100;
      other = index + 32'h0000_0040;
      for (int i = -2; i < 6; i++) begin
        slow_delay[index + 32'(i)] = 150;
        slow_delay[other + 32'(i)] = 150;
        slow_delay[index + 32'h0000_0200 + 32'(i)] = 150;
        slow_delay[index + 32'h0000_0300 + 32'(i)] = 150;
      end
      slow_delay[index] = 4 + 2 * round;
      wait_quiet();
      issue_leaf(make_ray(2, 0), index + 32'h0000_0200, 2);
      issue_leaf(make_ray(3, 0), index + 32'h0000_0300, 2);
      issue_leaf(FAR_RAY, index - 32'd2, 1);
      while (!in_flight.exists(index)) begin
        @(negedge clk);
      end
      issue_leaf(SECOND_RAY, other, 1);
      issue_leaf(NEAR_RAY, index - 32'd1, 1);

      // A configuration waits behind the round's last fill, then a leaf test of hits follows it. Once the index is
      // filled, memory answers later requests of the round quickly and a second request for the index late, so that
      // its fill, which no vertex waits for, is the last event that the configuration waits for.
      while (in_flight.exists(index)) begin
        @(negedge clk);
      end
      for (int i = -2; i < 6; i++) begin
        slow_delay[index + 32'(i)] = 4;
        slow_delay[other + 32'(i)] = 4;
        slow_delay[index + 32'h0000_0200 + 32'(i)] = 4;
        slow_delay[index + 32'h0000_0300 + 32'(i)] = 4;
      end
      slow_delay[index] = 250;
      issue(config_packet(current_base, 1'b0, 1'b0));
      watch_ray = LATE_RAY;
      watch_gap = -1;
      issue_leaf(LATE_RAY, index - 32'd1, 1);
      while (ingress_queue.size() > 0) begin
        @(negedge clk);
      end
      late_accept = cycle;
      wait_quiet();
      watch_ray = -1;

      // The leaf test behind looks up the indices that the slice-0 leaf test of the round filled last, so it hits.
      if (watch_gap < 0) begin
        report_error("bench: no vertex of the leaf test behind the configuration was seen");
      end
      else if (watch_fill_alone && late_accept <= watch_fill_cycle && slice_model[0].ready_low_cycle < late_accept) begin
        exact = exact + 1;
        barrier_exact = barrier_exact + 1;
        gap_least = watch_gap < gap_least ? watch_gap : gap_least;
        gap_most = watch_gap > gap_most ? watch_gap : gap_most;
        if (watch_gap != FILL_BARRIER_GAP) begin
          report_error($sformatf("barrier: with a fill at edge N the last condition, the first vertex behind the configuration reached the lane at edge N+%0d, required N+%0d",
                                 watch_gap, FILL_BARRIER_GAP));
        end
      end
      else if (watch_gap < FILL_BARRIER_GAP) begin
        report_error($sformatf("barrier: the first vertex behind a configuration reached the lane %0d edges after the last fill, at least %0d required",
                               watch_gap, FILL_BARRIER_GAP));
      end

      expect_resident(LATE_RAY, index - 32'd1, "request kept after its fill");
      if (request_count.exists(index) && request_count[index] > 1) begin
        resent = resent + 1;
      end
    end
    $display("NOTE protocol: request kept after its fill, index requested again in %0d of %0d rounds", resent, rounds);
    $display("NOTE protocol: configuration behind a lone fill in %0d of %0d rounds, first vertex behind it %0d to %0d edges after that fill",
             exact, rounds, exact > 0 ? gap_least : 0, gap_most);
    if (2 * exact < rounds) begin
      report_error($sformatf("bench: the fill was the last condition of the configuration in only %0d of %0d rounds", exact,
                             rounds));
    end
  endtask

  task automatic protocol_cases();
    wait_quiet();
    set_ready_all(100);
    fill_delay_min = 4;
    fill_delay_max = 20;
    issue_setup(NEAR_RAY, 1'b0);
    issue_setup(SECOND_RAY, 1'b0);
    issue_setup(LATE_RAY, 1'b1);
    issue_setup(FAR_RAY, 1'b0);
    wait_quiet();
    fill_meets_miss(32);
    filled_request_kept(6);
  endtask

  // MISS MERGE ORDER
  // Every slice gets a leaf test of cold indices that only it uses, dispatched in slice order from a rotating start,
  // while mreq_ready is held low. The misses then reach the top in that order and pile up, and the merge table's
  // requests leave before memory answers any of them, so they must follow the slices round robin from the start.
  task automatic request_order(int rounds);
    int start;
    int slice;
    int got;
    int fills_before;
    logic [31:0] first;
    for (int round = 0; round < rounds; round++) begin
      wait_quiet();
      start = (3 * round) % SLICES;
      fills_before = fills_total;
      mreq_ready_percent = 0;
      request_log.delete();
      request_logging = 1'b1;
      for (int i = 0; i < SLICES; i++) begin
        slice = (start + i) % SLICES;
        first = ORDER_WINDOW + 32'(round) * 32'h0000_1000 + 32'(slice) * 32'h0000_0100;
        for (int k = 0; k < 3 * ORDER_TRIANGLES; k++) begin
          slow_delay[first + 32'(k)] = ORDER_FILL_DELAY;
        end
        issue_leaf(make_ray(slice, 0), first, ORDER_TRIANGLES);
      end
      while (ingress_queue.size() > 0 || in_valid) begin
        @(negedge clk);
      end
      wait_cycles(ORDER_STALL);
      mreq_ready_percent = 100;
      while (request_log.size() < MERGE_TABLE_DEPTH) begin
        @(negedge clk);
      end
      request_logging = 1'b0;
      if (fills_total != fills_before) begin
        report_error($sformatf("bench: a fill came back before the merge table's requests of order round %0d had left", round));
      end
      for (int i = 0; i < SLICES; i++) begin
        first = ORDER_WINDOW + 32'(round) * 32'h0000_1000 + 32'(i) * 32'h0000_0100;
        for (int k = 0; k < 3 * ORDER_TRIANGLES; k++) begin
          slow_delay.delete(first + 32'(k));
        end
      end

      // the slice is the index's bits [11:8]
      for (int j = 0; j < MERGE_TABLE_DEPTH; j++) begin
        got = int'(request_log[j][11:8]);
        order_requests = order_requests + 1;
        if (got != (start + j) % SLICES) begin
          report_error($sformatf("miss merge: request %0d of round %0d (index %h) is of slice %0d, round robin from slice %0d gives slice %0d",
                                 j, round, request_log[j], got, start, (start + j) % SLICES));
          break;
        end
      end
    end
    wait_quiet();
  endtask

  // RAY WRITES AND READS OF ONE SLOT
  // A leaf test of a slot, a setup of that slot and a leaf test right behind it, in slice 0: the ray write meets the
  // lookups of the first leaf test in the slice and the reads of the second right after it.
  task automatic write_then_read(logic [31:0] window, int rounds);
    int ray;
    int other;
    for (int round = 0; round < rounds; round++) begin
      ray = make_ray(0, round % 8);
      other = make_ray(0, (round + 1) % 8);
      wait_ray_idle(ray);
      issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
      issue_leaf(other, hit_first(other, window, 8), stim.range(1, 8));
      issue_setup(ray, round % 3 == 2);
      issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
      issue_leaf(ray, hit_first(ray, window, 8), 1);
      if (round % 4 == 3) begin
        wait_quiet();
      end
    end
    wait_quiet();
  endtask

  // HIT LATENCY WITH HELD MISSES
  function automatic void release_fills(logic [31:0] indices [$]);
    foreach (indices[j]) begin
      foreach (memory_pending[i]) begin
        if (memory_pending[i].index == indices[j]) begin
          memory_pending[i].due = cycle;
        end
      end
      slow_delay.delete(indices[j]);
    end
  endfunction

  // One ray of a slice leaves misses in the slice's miss queue, one per leaf test of one triangle whose corners 0 and 1
  // hit and whose corner 2 is a new index, and memory keeps every fill back. After an idle gap a leaf test of three
  // triangles of hits must still deliver vertex k at exactly edge E+13+k. With the queue full, a further miss may then
  // be recorded only once an entry frees, so its request must not reach memory before the fills are released. Warm
  // leaf test j brings in window+4j to window+4j+2, so that window+4j+3 stays cold for the miss of held leaf test j.
  task automatic held_misses(int phase, int slice, int held, bit late_miss);
    logic [31:0] window;
    logic [31:0] hits;
    logic [31:0] late_index;
    logic [31:0] held_index [$];
    leaf_test probe;
    int ray;
    int accept;
    int due;
    int seen;
    int latency;
    int fills_before;
    int retired_before;
    int results_before;
    int leaves;
    int vertices;
    int outstanding;
    ray = make_ray(slice, 0);
    window = HELD_WINDOW + 32'(phase) * 32'h0001_0000;
    hits = window + 32'h0000_0080;
    late_index = window + 32'(4 * held + 3);
    wait_quiet();
    if (phase > 0) begin
      apply_reset(3);
      release_reset();
    end
    retired_before = leaves_retired;
    results_before = results_total;

    // setup and warm indices
    issue_setup(ray, 1'b0);
    issue_leaf(ray, hits, 3);
    for (int j = 0; j <= held; j++) begin
      issue_leaf(ray, window + 32'(4 * j), 1);
    end
    leaves = held + 2;
    vertices = 9 + 3 * (held + 1);
    wait_quiet();

    // held misses
    for (int j = 0; j < held; j++) begin
      held_index.push_back(window + 32'(4 * j + 3));
      slow_delay[window + 32'(4 * j + 3)] = FILL_HOLD;
      issue_leaf(ray, window + 32'(4 * j + 1), 1);
    end
    leaves = leaves + held;
    vertices = vertices + 3 * held;
    while (ingress_queue.size() > 0 || in_valid) begin
      @(negedge clk);
    end
    wait_cycles(HELD_IDLE);

    // only the held misses may be outstanding now
    outstanding = 0;
    foreach (slice_model[slice].open[i]) begin
      outstanding = outstanding + 3 * slice_model[slice].open[i].count - slice_model[slice].open[i].delivered_count;
    end
    if (outstanding != held) begin
      report_error($sformatf("missfull: %0d vertices of slice %0d outstanding %0d edges after the last packet, expected only the %0d held misses",
                             outstanding, slice, HELD_IDLE, held));
    end
    foreach (held_index[j]) begin
      if (!in_flight.exists(held_index[j])) begin
        report_error($sformatf("missfull: memory has no request for held index %h %0d edges after the last packet",
                               held_index[j], HELD_IDLE));
      end
    end
    if (memory_pending.size() != held) begin
      report_error($sformatf("bench: %0d fills pending at memory, %0d held misses", memory_pending.size(), held));
    end

    // leaf test of hits behind the held misses
    fills_before = fills_total + strays_sent;
    issue_leaf(ray, hits, 3);
    leaves = leaves + 1;
    vertices = vertices + 9;
    while (ingress_queue.size() > 0 || in_valid) begin
      @(negedge clk);
    end
    probe = slice_model[slice].last_leaf;
    accept = probe.accept_cycle;
    due = accept + HIT_LATENCY + 8;
    while (probe.delivered_count < 9 && cycle < due + HELD_GRACE) begin
      @(negedge clk);
    end
    if (fills_total + strays_sent != fills_before || slice_model[slice].ready_low_cycle >= accept) begin
      report_error($sformatf("bench: a fill or a low res_ready of slice %0d came while leaf #%0d was checked", slice,
                             probe.serial));
    end
    for (int k = 0; k < 9; k++) begin
      if (!probe.delivered[k]) begin
        report_error($sformatf("missfull: %0d miss-queue entries held, leaf #%0d of slice %0d accepted at edge E = %0d: vertex %0d not sampled by edge %0d, expected at edge %0d (E+%0d)",
                               held, probe.serial, slice, accept, k, cycle, accept + HIT_LATENCY + k, HIT_LATENCY + k));
        continue;
      end
      seen = probe.delivered_cycle[k] - SEEN;
      latency = seen - accept - k;
      latency_histogram[latency < 31 ? latency : 31] = latency_histogram[latency < 31 ? latency : 31] + 1;
      if (latency != HIT_LATENCY) begin
        report_error($sformatf("missfull: %0d miss-queue entries held, leaf #%0d of slice %0d accepted at edge E = %0d: vertex %0d sampled at edge %0d (E+%0d), expected edge %0d (E+%0d)",
                               held, probe.serial, slice, accept, k, seen, seen - accept, accept + HIT_LATENCY + k,
                               HIT_LATENCY + k));
      end
      else begin
        held_vertices = held_vertices + 1;
      end
    end
    held_leaves = held_leaves + 1;
    held_most = held > held_most ? held : held_most;

    // a further miss and a leaf test of hits behind it, with every entry held
    if (late_miss) begin
      issue_leaf(ray, window + 32'(4 * held + 1), 1);
      issue_leaf(ray, hits, 3);
      leaves = leaves + 2;
      vertices = vertices + 12;
      while (ingress_queue.size() > 0 || in_valid) begin
        @(negedge clk);
      end
      wait_cycles(HELD_IDLE);
      if (request_count.exists(late_index)) begin
        report_error($sformatf("missfull: index %h requested while all %0d miss-queue entries of slice %0d were held",
                               late_index, held, slice));
      end
      else begin
        held_waits = held_waits + 1;
      end
    end

    // release, then every vertex of the phase with its value
    release_fills(held_index);
    wait_quiet();
    if (leaves_retired - retired_before != leaves || results_total - results_before != vertices) begin
      report_error($sformatf("missfull: phase %0d finished %0d of %0d leaf tests with %0d of %0d vertices", phase,
                             leaves_retired - retired_before, leaves, results_total - results_before, vertices));
    end
    if (late_miss && !request_count.exists(late_index)) begin
      report_error($sformatf("missfull: index %h was never requested after the held fills were released", late_index));
    end
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] window;
    int ray;
    window = 32'h0001_0000;
    setup_rays(4);
    warm_window(window, 4);
    window_start = cycle + 400;
    window_end = window_start + 4096;
    while (cycle < window_end + 8) begin
      for (int s = 0; s < SLICES; s++) begin
        ray = make_ray(s, stim.below(4));
        issue_leaf(ray, hit_first(ray, window, 8), 8, 8);
      end
    end
    wait_quiet();
    $display("FIGURE vertices_per_cycle %0.3f", real'(window_results) / 4096.0);
    $display("FIGURE slices %0d", SLICES);
    if (requests_total > 0 && window_results < 4096 * SLICES) begin
      $display("NOTE workload: %0d results in the window; %0d memory requests in the run", window_results, requests_total);
    end
    // every leaf test of the window hits and has eight triangles, so each slice delivers one vertex every cycle
    for (int s = 0; s < SLICES; s++) begin
      if (slice_model[s].window_results < 4096) begin
        report_error($sformatf("workload: slice %0d delivered %0d vertices in the window of 4096 cycles, one a cycle required",
                               s, slice_model[s].window_results));
      end
    end
  endtask

  task automatic test_misses();
    logic [31:0] first;
    int count;
    setup_rays(6);
    fill_delay_min = 4;
    fill_delay_max = 40;

    // cold misses of one index in every slice
    for (int rep = 0; rep < 6; rep++) begin
      for (int s = 0; s < SLICES; s++) begin
        issue_leaf(make_ray(s, rep % 6), 32'h0000_4000 + 32'(24 * rep), 8);
      end
    end
    wait_quiet();

    // two rays of one slice waiting on one vertex, under result backpressure
    for (int s = 0; s < SLICES; s++) begin
      res_ready_percent[s] = stim.range(30, 80);
    end
    for (int rep = 0; rep < 6; rep++) begin
      first = 32'h0000_6000 + 32'(32 * rep);
      for (int s = 0; s < SLICES; s++) begin
        count = stim.range(1, 8);
        issue_leaf(make_ray(s, 3), first, count);
        issue_leaf(make_ray(s, 4), first, stim.range(1, 8));
        if (stim.chance(50)) begin
          issue_leaf(make_ray(s, 5), first + 32'(stim.range(1, 5)), stim.range(1, 4));
        end
      end
    end
    wait_quiet();
    set_ready_all(100);

    // many indices in one set, twice
    for (int pass = 0; pass < 2; pass++) begin
      for (int j = 0; j < 8; j++) begin
        for (int s = 0; s < SLICES; s += 2) begin
          issue_leaf(make_ray((s + pass) % SLICES, j % 6), 32'h0000_8000 + 32'(256 * j) + 32'(s), stim.range(1, 8));
        end
      end
    end
    wait_quiet();

    // indices that wrap past 2^32 - 1, cold and then warm
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < SLICES; s++) begin
        issue_leaf(make_ray(s, s % 6), 32'hFFFF_FFF0 + 32'(stim.below(16)), 8);
      end
      wait_quiet();
    end

    // misses of every slice at once
    request_order(4);

    // fast fills: refetches while a fill is being written, merged misses meeting their fill
    fill_delay_min = 1;
    fill_delay_max = 6;
    for (int s = 0; s < SLICES; s++) begin
      res_ready_percent[s] = stim.range(50, 100);
    end
    for (int rep = 0; rep < 60; rep++) begin
      int ray;
      ray = make_ray(stim.below(SLICES), stim.below(6));
      issue_leaf(ray, fresh_first(ray, 32'h0000_A000, 48), stim.range(1, 8));
      wait_cycles(stim.below(4));
    end
    wait_quiet();
    set_ready_all(100);
    protocol_cases();
  endtask

  task automatic test_backpressure();
    int ray;
    setup_rays(4);
    mreq_ready_percent = 35;
    fill_delay_min = 1;
    fill_delay_max = 60;
    in_gap_percent = 20;
    stall_percent = 8;
    for (int s = 0; s < SLICES; s++) begin
      res_ready_percent[s] = (s % 4 == 0) ? 25 : (s % 4 == 1) ? 45 : (s % 4 == 2) ? 75 : 95;
    end
    for (int i = 0; i < 240; i++) begin
      ray = make_ray(stim.below(SLICES), stim.below(4));
      issue_leaf(ray, fresh_first(ray, 32'h0002_0000, 768), stim.range(1, 8), 4);
      if (i == 120) begin
        for (int s = 0; s < SLICES; s++) begin
          res_ready_percent[s] = stim.range(5, 100);
        end
        mreq_ready_percent = 10;
      end
    end
    wait_quiet();
  endtask

  task automatic test_order();
    logic [31:0] window;
    int ray;
    int other;
    int busy [6];
    window = 32'h0003_0000;
    check_latency = 1'b1;
    setup_rays(8);
    warm_window(window, 8);
    for (int iteration = 0; iteration < 30; iteration++) begin
      ray = make_ray(stim.below(SLICES), stim.below(8));
      other = make_ray(stim.below(SLICES), stim.below(8));
      if (other == ray) begin
        other = (ray + 1) % (SLICES * SLOTS);
      end
      case (iteration % 6)
        0: begin
          // setup, instance entry and leaf test back to back: the leaf uses the instance entry
          issue_setup(ray, 1'b0);
          issue_setup(ray, 1'b1);
          issue_leaf(ray, hit_first(ray, window, 4), stim.range(1, 8));
        end
        1: begin
          // setup S1, leaf L, setup S2: L uses S1
          issue_setup(ray, 1'b0);
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
          issue_setup(ray, 1'b0);
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
        end
        2: begin
          // six busy rays against a four-entry parking buffer, with idle rays passing
          for (int b = 0; b < 6; b++) begin
            busy[b] = make_ray((stim.below(2) == 0) ? (ray / SLOTS) : stim.below(SLICES), stim.below(8));
            wait_ray_idle(busy[b]);
          end
          for (int b = 0; b < 6; b++) begin
            issue_setup(busy[b], b % 2 == 1);
            issue_leaf(busy[b], hit_first(busy[b], window, 8), stim.range(1, 8));
            issue_leaf(other, hit_first(other, window, 8), stim.range(1, 3));
          end
          issue_setup(busy[0], 1'b1);
          issue_leaf(busy[0], hit_first(busy[0], window, 8), stim.range(1, 8));
        end
        3: begin
          // a ray's packets alternate with its setups
          issue_setup(ray, 1'b0);
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
          issue_setup(ray, 1'b1);
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
          issue_setup(ray, 1'b0);
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
        end
        4: begin
          // setup latency: idle unit, setup then its leaf test, every vertex a hit
          wait_quiet();
          wait_cycles(BUSY_CYCLES);
          issue_setup(ray, stim.below(2) == 1);
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
          wait_quiet();
        end
        default: begin
          // a leaf test with a missing vertex, then a setup of its ray: the waiting vertex keeps the old ray data
          issue_leaf(ray, 32'h0004_0000 + 32'(iteration * 256) + 32'(WINDOW_SPAN + 8 * (iteration % 2)), 2);
          issue_setup(ray, 1'b0);
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
        end
      endcase
      if (iteration % 2 == 1) begin
        wait_quiet();
      end
    end
    wait_quiet();
    write_then_read(window, 16);
  endtask

  task automatic test_config();
    logic [31:0] window;
    logic [31:0] cold;
    int ray;
    window = 32'h0005_0000;
    issue(config_packet(32'h0000_0100, 1'b1, 1'b1));
    setup_rays(4);
    warm_window(window, 4);
    fill_delay_min = 20;
    fill_delay_max = 60;

    // leaf tests queued in every slice, then a new base with invalidate
    for (int rep = 0; rep < 3; rep++) begin
      for (int j = 0; j < 6; j++) begin
        for (int s = 0; s < SLICES; s++) begin
          issue_leaf(make_ray(s, j % 4), 32'h0006_0000 + 32'(24 * (j + 6 * rep)), 8);
        end
      end
      issue(config_packet(32'h0010_0000 + 32'(rep * 32'h1000), 1'b1, 1'b1));
      for (int j = 0; j < 6; j++) begin
        for (int s = 0; s < SLICES; s++) begin
          ray = make_ray(s, (j + 1) % 4);
          issue_leaf(ray, 32'h0006_0000 + 32'(24 * (j + 6 * rep)) + 32'(stim.below(3)), 8);
        end
      end
      wait_quiet();
    end

    // a configuration right behind one leaf test with every slice idle: the leaf fetches under the old base
    for (int rep = 0; rep < 4; rep++) begin
      cold = 32'h0007_0000 + 32'(rep * 512);
      ray = make_ray(stim.below(SLICES), stim.below(4));
      issue_leaf(ray, cold, stim.range(1, 8));
      issue(config_packet(32'h0020_0000 + 32'(rep * 32'h100), 1'b1, 1'b0));
      issue_leaf(make_ray((ray / SLOTS + 1) % SLICES, 0), cold, 8);
      issue_leaf(make_ray(ray / SLOTS, (ray % SLOTS + 1) % 4), cold, 8);
      wait_quiet();
    end

    // invalidate alone, neither bit, reserved kinds, and configurations under result backpressure
    issue(config_packet(32'hFFFF_F000, 1'b1, 1'b1));
    for (int s = 0; s < SLICES; s++) begin
      issue_leaf(make_ray(s, 2), 32'h0000_0FF8, 3);
    end
    issue(config_packet(32'hFFFF_FFFF, 1'b0, 1'b1));
    for (int s = 0; s < SLICES; s++) begin
      issue_leaf(make_ray(s, 0), 32'h0007_0000, 8);
    end
    issue(reserved_packet());
    issue(config_packet(32'h1234_5678, 1'b0, 1'b0));
    issue(reserved_packet());
    for (int s = 0; s < SLICES; s++) begin
      issue_leaf(make_ray(s, 1), 32'h0007_0000, 8);
      issue(reserved_packet());
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      res_ready_percent[s] = stim.range(10, 60);
    end
    for (int rep = 0; rep < 6; rep++) begin
      for (int s = 0; s < SLICES; s++) begin
        ray = make_ray(s, stim.below(4));
        issue_leaf(ray, fresh_first(ray, 32'h0008_0000, 1024), stim.range(1, 8));
      end
      issue(config_packet(32'h0030_0000 + 32'(rep * 32'h40), stim.below(2) == 1, stim.below(3) == 0));
    end
    wait_quiet();
    set_ready_all(100);
    valid_partitions(0);
  endtask

  task automatic test_reset();
    int ray;
    logic [31:0] index;
    setup_rays(4);
    for (int round = 0; round < 3; round++) begin
      fill_delay_min = 5;
      fill_delay_max = 30;
      for (int s = 0; s < SLICES; s++) begin
        res_ready_percent[s] = stim.range(40, 100);
      end
      for (int j = 0; j < 8; j++) begin
        slow_delay[32'h0009_0000 + 32'(round * 4096) + 32'(j * 3)] = 200;
      end

      // traffic with fills due, then reset in the middle of it
      for (int i = 0; i < 40; i++) begin
        ray = make_ray(stim.below(SLICES), stim.below(4));
        issue_leaf(ray, 32'h0009_0000 + 32'(round * 4096) + 32'(3 * stim.below(64)), stim.range(1, 8), 4);
      end
      wait_cycles(30 + 10 * round);
      if (memory_pending.size() == 0) begin
        report_error("bench: no fill was due when the reset was applied");
      end
      apply_reset(3 + 4 * round);

      // the packet offered in the first cycle that in_ready is high
      case (round)
        0: begin
          issue_leaf(make_ray(2, 10), reset_pending.size() > 0 ? reset_pending[0] : 32'h0009_0000, 3);
        end
        1: begin
          issue_setup(make_ray(5, 1), 1'b0);
          issue_leaf(make_ray(5, 1), reset_pending.size() > 0 ? reset_pending[0] : 32'h0009_0000, 8);
        end
        default: begin
          issue(config_packet(32'h0000_0200, 1'b1, 1'b0));
          issue_leaf(make_ray(SLICES - 1, 2), reset_pending.size() > 0 ? reset_pending[0] : 32'h0009_0000, 8);
        end
      endcase
      release_reset();
      set_ready_all(100);

      // every index whose fill was due at the reset, fetched again with fresh rays
      wait_cycles(2);
      setup_rays(4);
      for (int i = 0; i < reset_pending.size(); i++) begin
        ray = make_ray(i % SLICES, i % 4);
        issue_leaf(ray, reset_pending[i], 1, 4);
      end
      wait_quiet();

      // stray fills with no request, then lookups of those indices
      for (int i = 0; i < 6; i++) begin
        index = 32'h000C_0000 + 32'(round * 1024) + 32'(i * 7);
        stray_queue.push_back(index);
      end
      wait_cycles(12);
      for (int i = 0; i < 6; i++) begin
        issue_leaf(make_ray(i % SLICES, 0), 32'h000C_0000 + 32'(round * 1024) + 32'(i * 7), 1);
      end
      wait_quiet();
    end
    if (resets_done < 4) begin
      report_error("bench: the reset run applied fewer resets than planned");
    end
  endtask

  task automatic test_latency();
    logic [31:0] window;
    logic [31:0] slow_index;
    int ray;
    int other;
    int slice;
    window = 32'h000D_0000;
    check_latency = 1'b1;
    fill_delay_min = 10;
    fill_delay_max = 30;
    setup_rays(8);
    warm_window(window, 8);
    for (int iteration = 0; iteration < 40; iteration++) begin
      wait_quiet();
      slice = stim.below(SLICES);
      ray = make_ray(slice, stim.below(8));
      other = make_ray(stim.below(2) == 0 ? slice : stim.below(SLICES), stim.below(8));
      if (other == ray) begin
        other = make_ray(slice, (ray % SLOTS + 1) % 8);
      end
      case (iteration % 5)
        0: begin
          // a packet without a slice just ahead is discarded, so it neither delays nor parks the leaf test
          if (iteration % 2 == 0) begin
            issue_setup(ray, 1'b0);
          end
          else if (SLICES < SLICE_FIELDS) begin
            issue(nameless_packet(iteration % 3, nameless_field(), ray % SLOTS));
          end
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
        end
        1: begin
          // a leaf test of a busy ray waits for its instance entry while another ray's leaf passes
          issue_setup(other, 1'b1);
          issue_leaf(other, hit_first(other, window, 8), stim.range(1, 8));
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
        end
        2: begin
          // setups of other rays in flight
          for (int b = 0; b < 3; b++) begin
            int busy_ray;
            busy_ray = make_ray(stim.below(SLICES), 8 + b);
            issue_setup(busy_ray, b == 1);
          end
          wait_cycles(stim.below(6));
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
        end
        3: begin
          // a ray write for a ray whose vertex waits on a slow fill, then an all-hit leaf of another ray there
          other = make_ray(slice, (ray % SLOTS + 1) % 8);
          slow_index = window + 32'(WINDOW_SPAN) + 32'h0001_0000 * 32'(iteration + 1) + 32'(stim.below(12));
          slow_delay[slow_index] = 400;
          issue_leaf(other, slow_index, 1);
          while (!in_flight.exists(slow_index) || slice_model[slice].open.size() == 0 ||
                 slice_model[slice].open[0].delivered_count < 2) begin
            @(negedge clk);
          end
          wait_cycles(4);
          issue_setup(other, 1'b0);
          wait_cycles(stim.range(0, 20));
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
        end
        default: begin
          // back-to-back leaf tests of two slices
          issue_leaf(ray, hit_first(ray, window, 8), stim.range(1, 8));
          issue_leaf(make_ray((slice + 1) % SLICES, stim.below(8)), 32'(window) + 32'(stim.below(200)), stim.range(1, 8));
        end
      endcase
    end
    wait_quiet();
    barrier_gaps(window, 8);
    cache_sweep(0);
    if (latency_leaves < 30) begin
      report_error($sformatf("bench: hit latency was checked on only %0d leaf tests", latency_leaves));
    end
  endtask

  task automatic test_wrap();
    logic [31:0] window;
    logic [31:0] slow_index;
    int slice;
    int ray;
    window = 32'h000E_0000;
    setup_rays(4);
    warm_window(window, 4);
    for (int round = 0; round < 2; round++) begin
      slice = round == 0 ? 0 : SLICES - 1;
      slow_index = window + 32'(WINDOW_SPAN + 4) + 32'h0001_0000 * 32'(round + 1);
      slow_delay[slow_index] = 600;
      issue_leaf(make_ray(slice, 0), slow_index, 1);
      while (!in_flight.exists(slow_index)) begin
        @(negedge clk);
      end
      for (int i = 0; i < 72; i++) begin
        ray = make_ray(slice, 1 + i % 3);
        issue_leaf(ray, hit_first(ray, window, 1), 1, 4);
      end
      while (slice_model[slice].open.size() > 1) begin
        @(negedge clk);
      end
      if (slice_model[slice].open.size() == 1 && slice_model[slice].open[0].first == slow_index) begin
        wrap_leaves = wrap_leaves + 72;
        $display("NOTE wrap: 72 leaf tests of slice %0d finished while leaf #%0d (number %0d) waited for index %h",
                 slice, slice_model[slice].open[0].serial, slice_model[slice].open[0].number, slow_index);
      end
      else begin
        report_error("bench: the slow leaf test finished before the later leaf tests wrapped the leaf numbers");
      end
      wait_quiet();
    end
  endtask

  task automatic test_corner();
    int ray;
    logic [95:0] origin;
    for (int which = 0; which < 96; which++) begin
      ray = make_ray(which % SLICES, which / SLICES);
      origin = which % 3 == 0 ? {corner_float(), corner_float(), corner_float()} : random_origin();
      issue(setup_packet(ray, which % 4 == 3, origin, corner_direction(which)));
      issue_leaf(ray, 32'h000F_0000 + 32'(stim.below(4096)), stim.range(1, 8));
    end
    wait_quiet();
    for (int which = 0; which < 96; which++) begin
      ray = make_ray(which % SLICES, which / SLICES);
      wait_ray_idle(ray);
      issue_leaf(ray, 32'h000F_0000 + 32'(stim.below(4096)), stim.range(1, 8));
    end
    wait_quiet();
    rounding_phase(16);
    arithmetic_phase(20);
  endtask

  task automatic test_random();
    int ray;
    int pick;
    int base_writes;
    int probes;
    for (int s = 0; s < SLICES; s++) begin
      res_ready_percent[s] = stim.range(20, 100);
    end
    mreq_ready_percent = stim.range(30, 100);
    fill_delay_min = 1;
    fill_delay_max = stim.range(5, 80);
    in_gap_percent = stim.range(0, 40);
    stall_percent = stim.range(0, 6);
    fill_percent = stim.range(40, 100);
    base_writes = 0;
    probes = 0;
    if (SLICES == SLICE_FIELDS) begin
      $display("NOTE random: every slice field names a slice, so no packet is sent without one");
    end
    for (int i = 0; i < 400; i++) begin
      pick = stim.below(100);
      ray = make_ray(stim.below(SLICES), stim.below(12));
      if (!ray_valid(ray, "random traffic")) begin
        break;
      end
      if (i % 64 == 32 && SLICES < SLICE_FIELDS) begin
        probe_nameless(probes, 6);
        probes = probes + 1;
      end
      if (pick < 14) begin
        issue_paced(setup_packet(ray, pick < 5, random_origin(), random_direction()), 6);
      end
      else if (pick < 17) begin
        if (base_writes >= MAX_EPOCHS - 2) begin
          issue_paced(config_packet(32'(stim.below(4)) << 12, stim.below(2) == 1, 1'b1), 6);
          base_writes = 0;
        end
        else begin
          issue_paced(config_packet(32'(stim.below(4)) << 12, stim.below(2) == 1, stim.below(2) == 1), 6);
          base_writes = base_writes + 1;
        end
      end
      else if (pick < 19) begin
        issue_paced(reserved_packet(), 6);
      end
      else if (pick < 20) begin
        stray_queue.push_back(32'h0010_0000 + 32'(stim.below(408)));
      end
      else if (pick < 25 && SLICES < SLICE_FIELDS) begin
        issue_paced(nameless_packet(stim.below(3), nameless_field(), ray % SLOTS), 6);
      end
      else begin
        // a ray without data since reset keeps one leaf test open, so its results are told apart by tags alone
        if (!ray_known[ray]) begin
          wait_ray_idle(ray);
        end
        if (stim.chance(5)) begin
          issue_leaf(ray, fresh_first(ray, 32'hFFFF_FFE8, 24), stim.range(1, 8), 6);
        end
        else begin
          issue_leaf(ray, fresh_first(ray, 32'h0010_0000, 384), stim.range(1, 8), 6);
        end
        if (!ray_known[ray]) begin
          wait_ray_idle(ray);
        end
      end
    end

    // a configuration behind the last packets without a slice, then real traffic in every slice
    if (SLICES < SLICE_FIELDS) begin
      probe_nameless(probes, 6);
      probes = probes + 1;
      issue_paced(config_packet(32'd0, 1'b0, 1'b0), 6);
      for (int s = 0; s < SLICES; s++) begin
        ray = make_ray(s, 0);
        issue_paced(setup_packet(ray, 1'b1, random_origin(), random_direction()), 6);
        issue_leaf(ray, fresh_first(ray, 32'h0010_0000, 384), 8, 6);
      end
    end
    wait_quiet();
    for (int kind = 0; kind <= PACKET_LEAF; kind++) begin
      if (nameless_accepted[kind] < probes) begin
        report_error($sformatf("bench: %0d packets of kind %0d without a slice were accepted, %0d probes sent at least one each",
                               nameless_accepted[kind], kind, probes));
      end
    end
  endtask

  task automatic test_missfull();
    set_ready_all(100);
    held_misses(0, 2, MISS_QUEUE_DEPTH - 1, 1'b0);
    held_misses(1, 2, MISS_QUEUE_DEPTH, 1'b0);
    held_misses(2, SLICES - 1, MISS_QUEUE_DEPTH, 1'b1);
    if (held_leaves != 3) begin
      report_error($sformatf("bench: the held-miss run checked %0d leaf tests, planned 3", held_leaves));
    end
  endtask

  // MAIN
  initial begin
    // The design's own assertions wait for the first reset: from a random start its state means nothing, and
    // the registered internal resets may start released.
    $assertoff(0, dut);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 80000;
    end
    stim = new(64'(seed) * 64'h0000_0001_0000_0001 + 64'h1234);
    bus = new(64'(seed) * 64'h0000_0001_0000_0003 + 64'h5678);
    value_salt = mix(64'(seed));
    corner_values = test_name == "corner";
    cycle = 0;
    errors = 0;
    finishing = 1'b0;
    packets_accepted = 0;
    leaf_serial = 0;
    generation = 0;
    outstanding_requests = 0;
    max_outstanding = 0;
    progress_cycle = 0;
    reset_edge = 0;
    release_edge = 0;
    results_total = 0;
    leaves_accepted = 0;
    leaves_retired = 0;
    setups_accepted = 0;
    configs_accepted = 0;
    reserved_accepted = 0;
    for (int kind = 0; kind < 3; kind++) begin
      nameless_accepted[kind] = 0;
    end
    requests_total = 0;
    fills_total = 0;
    strays_sent = 0;
    strays_skipped = 0;
    packets_discarded = 0;
    latency_leaves = 0;
    latency_voided = 0;
    setup_checks = 0;
    setup_latency_worst = 0;
    overtaken_checked = 0;
    number_steps_checked = 0;
    window_results = 0;
    wrap_leaves = 0;
    sweep_leaves = 0;
    barrier_checks = 0;
    barrier_gap_least = 1000000;
    barrier_gap_most = 0;
    rounding_vertices = 0;
    rounding_ties = 0;
    rounding_near = 0;
    arithmetic_products = 0;
    arithmetic_sums = 0;
    arithmetic_misses = 0;
    partition_passes = 0;
    barrier_exact = 0;
    order_requests = 0;
    held_leaves = 0;
    held_vertices = 0;
    held_most = 0;
    held_waits = 0;
    forced_hit_slice = -1;
    probe_slice = -1;
    watch_ray = -1;
    watch_gap = -1;
    watch_fill_alone = 1'b0;
    watch_fill_cycle = -1000000;
    last_fill_cycle = -1000000;
    last_fill_alone = 1'b0;
    last_result_cycle = -1000000;
    last_request_cycle = -1000000;
    last_config_packet = 0;
    request_logging = 1'b0;
    for (int value = 0; value < 32; value++) begin
      latency_histogram[value] = 0;
    end
    in_gap_percent = 0;
    mreq_ready_percent = 100;
    fill_percent = 100;
    fill_delay_min = 8;
    fill_delay_max = 30;
    stall_percent = 0;
    garbage_bits = 1'b1;
    check_latency = 1'b1;
    window_start = 0;
    window_end = 0;
    for (int s = 0; s < SLICES; s++) begin
      slice_model[s] = new;
      slice_model[s].fill_disturb_cycle = -1;
      slice_model[s].ready_low_cycle = -1;
      res_ready_percent[s] = 100;
      stall_until[s] = 0;
    end
    for (int ray = 0; ray < SLICES * SLOTS; ray++) begin
      recent_count[ray] = 0;
    end
    flush_for_reset();
    resets_done = 0;
    after_first_reset = 1'b0;
    in_reset = 1'b0;
    awaiting_ready = 1'b0;
    awaiting_first_accept = 1'b0;
    first_ready_worst = 0;
    previous_mreq_valid = 1'b0;
    previous_res_valid = '0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    mreq_ready = 1'b0;
    fill_valid = 1'b0;
    fill_is_stray = 1'b0;
    fill_data = '0;
    res_ready = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("RUN test %s seed %0d", test_name, seed);

    wait_cycles(6);
    $asserton(0, dut);
    release_reset();
    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "backpressure": test_backpressure();
      "order": test_order();
      "config": test_config();
      "reset": test_reset();
      "latency": begin
        test_latency();
        test_missfull();
      end
      "wrap": test_wrap();
      "corner": test_corner();
      "random": test_random();
      "missfull": test_missfull();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    wait_cycles(64);
    if (!unit_quiet()) begin
      report_error("the unit did not stay quiet after the last result");
    end
    if (first_ready_worst > 0) begin
      $display("NOTE in_ready rose at edge F+%0d after a reset, at the latest", first_ready_worst);
    end
    finish_run();
  end

endmodule
