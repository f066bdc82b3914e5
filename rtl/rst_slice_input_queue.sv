// Eight-entry in-order queue of dispatch items with a credit for every entry freed.
module rst_slice_input_queue
  import rst_pkg::*;
#(
  parameter int WIDTH = DISP_WIDTH - SLICE_ID_WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             item_valid,
  input  logic [WIDTH-1:0] item_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop,
  output logic             credit,
  output logic             empty
);

  localparam int DEPTH = INPUT_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = 3;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     queue_empty;
  logic                     write;
  logic                     read;
  logic [WIDTH-1:0]         entries [DEPTH];

  // HEAD
  // An item that finds the queue empty is the head straight from the input register.
  assign queue_empty = count == '0;
  assign head_valid = ~queue_empty | item_valid;
  assign head_data = queue_empty ? item_data : entries[read_pointer];
  assign write = item_valid & ~(queue_empty & head_pop);
  assign read = ~queue_empty & head_pop;
  assign empty = queue_empty & ~item_valid;

  // the sender's credits keep the queue from overflowing
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> (count != (POINTER_WIDTH+1)'(DEPTH)) | read);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, write} - {{POINTER_WIDTH{1'b0}}, read};
      credit <= head_pop;
    end
  end

  // STORAGE
  // Every item is stored at the write pointer, also one that leaves at once from an empty
  // queue, so the clock enables do not wait for the head.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    rst_clock_gate u_gate (
      .clk       (clk),
      .enable    (item_valid & (write_pointer == POINTER_WIDTH'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= item_data;
    end

    assign entries[entry] = stored;
  end

endmodule
