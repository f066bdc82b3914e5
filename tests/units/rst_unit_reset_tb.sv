// Resets of a few cycles in mid-traffic, checked at the pins for lost, repeated and stale results.
`timescale 1ns/1ps
module rst_unit_reset_tb;
  import rst_pkg::*;

  localparam int SLICE = 5;
  localparam int OTHER_SLICE = 2;
  localparam int LEAVES = 12;
  localparam int FIRST_SLOT = 40;
  localparam int FILL_DELAY = 20;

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

  always #0.4545 clk = ~clk;

  // PORT MODELS
  // Packets, requests and results are taken at the edge with the values from before it, and driven after it.
  int cycle = 0;
  int errors = 0;
  logic [IN_WIDTH-1:0] packets [$];
  logic [31:0] request_index [$];
  int request_due [$];
  int slot_vertices [SLOTS];
  bit count_stale = 1'b0;
  int stale_results = 0;

  function automatic logic [95:0] vertex_of(logic [31:0] index);
    return {1'b0, 8'h82, index[22:0], 1'b0, 8'h81, index[22:0], 1'b0, 8'h80, index[22:0]};
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    // ingress
    if (rst_n && in_valid && in_ready) begin
      void'(packets.pop_front());
    end
    if (rst_n && packets.size() > 0) begin
      in_valid <= 1'b1;
      in_data <= packets[0];
    end else begin
      in_valid <= 1'b0;
    end

    // memory, reset with the unit
    if (!rst_n) begin
      request_index.delete();
      request_due.delete();
    end else if (mreq_valid && mreq_ready) begin
      request_index.push_back(mreq_data[31:0]);
      request_due.push_back(cycle + FILL_DELAY);
    end
    fill_valid <= 1'b0;
    if (rst_n && request_index.size() > 0 && request_due[0] <= cycle) begin
      fill_valid <= 1'b1;
      fill_data <= {request_index[0], vertex_of(request_index[0])};
      void'(request_index.pop_front());
      void'(request_due.pop_front());
    end

    // results of the other slices, none of which gets a leaf test after the reset
    for (int slice = 0; slice < SLICES; slice++) begin
      if (count_stale && slice != SLICE && res_valid[slice] && res_ready[slice]) begin
        stale_results = stale_results + 1;
      end
    end

    // results of the stalled slice
    if (rst_n && res_valid[SLICE] && res_ready[SLICE]) begin
      logic [RESULT_WIDTH-1:0] result;
      int slot;
      result = res_data[RESULT_WIDTH*SLICE +: RESULT_WIDTH];
      slot = int'(result[RESULT_SLOT_LSB +: SLOT_WIDTH]);
      if (result[RESULT_TRIANGLE_LSB +: 3] != 3'd0 ||
          result[RESULT_LAST_BIT] != (result[RESULT_CORNER_LSB +: 2] == 2'd2)) begin
        fail($sformatf("slot %0d: result tags %h do not belong to a leaf of one triangle", slot,
                       result[RESULT_WIDTH-1:RESULT_SLOT_LSB]));
      end
      slot_vertices[slot] = slot_vertices[slot] + 1;
    end
  end

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR at edge %0d: %s", cycle, message);
  endfunction

  // PACKETS
  function automatic logic [IN_WIDTH-1:0] setup_packet(int ray);
    logic [IN_WIDTH-1:0] packet = '0;
    packet[255:253] = PACKET_SETUP;
    packet[200:192] = 9'(ray);
    packet[95:0] = {32'h3F00_0000, 32'h3E80_0000, 32'h3E00_0000};
    packet[191:96] = {32'h3F80_0000, 32'h3E00_0000, 32'h3D80_0000};
    return packet;
  endfunction

  function automatic logic [IN_WIDTH-1:0] leaf_packet(int ray, logic [31:0] first, int count);
    logic [IN_WIDTH-1:0] packet = '0;
    packet[255:253] = PACKET_LEAF;
    packet[200:192] = 9'(ray);
    packet[31:0] = first;
    packet[34:32] = 3'(count - 1);
    return packet;
  endfunction

  task automatic edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // TEST
  initial begin
    int low_cycles;
    int deadline;
    if (!$value$plusargs("low=%d", low_cycles)) begin
      low_cycles = 3;
    end
    // With +ports_only the design's own assertions are off, so that only the pins judge the run.
    $assertoff(0, dut);
    edges(6);
    if (!$test$plusargs("ports_only")) begin
      $asserton(0, dut);
    end
    rst_n <= 1'b1;
    edges(2);
    while (!in_ready) @(posedge clk);

    // reset while another slice holds results for its stalled lane and this one takes one ray write a cycle
    for (int leaf = 0; leaf < 2; leaf++) begin
      packets.push_back(leaf_packet(OTHER_SLICE * SLOTS + leaf, 32'h0001_0000 + 32'(24 * leaf), 8));
    end
    edges(400);
    res_ready[OTHER_SLICE] <= 1'b0;
    packets.push_back(leaf_packet(OTHER_SLICE * SLOTS, 32'h0001_0000, 8));
    edges(40);
    for (int slot = 0; slot < 40; slot++) begin
      packets.push_back(setup_packet(SLICE * SLOTS + slot));
    end
    edges(25);
    rst_n <= 1'b0;
    edges(low_cycles);
    rst_n <= 1'b1;
    res_ready[OTHER_SLICE] <= 1'b1;
    packets.delete();

    // Results count as stale from the edge after rst_n rises, which is R+2 at the earliest, where every res_valid
    // must be low.
    edges(1);
    count_stale <= 1'b1;
    edges(1);
    deadline = cycle + 16;
    while (!in_ready && cycle < deadline) @(posedge clk);
    if (!in_ready) begin
      fail("in_ready did not rise after the reset");
    end

    // twelve leaf tests of one triangle, one slot each, while the slice's lane is stalled
    res_ready[SLICE] <= 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_vertices[slot] = 0;
    end
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      packets.push_back(leaf_packet(SLICE * SLOTS + FIRST_SLOT + leaf, 32'h0003_0000 + 32'(16 * leaf), 1));
    end
    edges(300);
    res_ready[SLICE] <= 1'b1;
    edges(400);

    // every leaf test exactly once, and nothing from before the reset
    if (stale_results != 0) begin
      fail($sformatf("slices without a leaf test since the reset delivered %0d stale results", stale_results));
    end
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (slot_vertices[FIRST_SLOT + leaf] != 3) begin
        fail($sformatf("slot %0d: %0d vertices delivered, 3 sent", FIRST_SLOT + leaf, slot_vertices[FIRST_SLOT + leaf]));
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((slot < FIRST_SLOT || slot >= FIRST_SLOT + LEAVES) && slot_vertices[slot] != 0) begin
        fail($sformatf("slot %0d: %0d vertices delivered, none sent", slot, slot_vertices[slot]));
      end
    end

    if (errors == 0) begin
      $display("RESET PASS low %0d", low_cycles);
    end else begin
      $display("RESET FAIL low %0d: %0d errors", low_cycles, errors);
    end
    $finish;
  end

endmodule
