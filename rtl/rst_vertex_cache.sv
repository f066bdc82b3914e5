// Two-way set-associative vertex cache with valid and LRU state in registers.
module rst_vertex_cache
  import rst_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    invalidate,
  // address stage
  input  logic                    lookup,
  input  logic [INDEX_WIDTH-1:0]  lookup_index,
  input  logic                    cancel,          // the lookup issued now goes no further
  // access stage
  output logic                    access_lookup,
  output logic [INDEX_WIDTH-1:0]  access_index,
  output logic                    access_hit,
  output logic [VERTEX_WIDTH-1:0] access_vertex,
  // fill write
  input  logic                    fill_write,
  input  logic [INDEX_WIDTH-1:0]  fill_index,
  input  logic [VERTEX_WIDTH-1:0] fill_vertex
);

  localparam int WAYS = 2;
  localparam int SET_WIDTH = 8;
  localparam int TAG_LSB = VERTEX_WIDTH;
  localparam int SPARE_WIDTH = CACHE_WORD_WIDTH - CACHE_TAG_WIDTH - VERTEX_WIDTH;

  logic [WAYS-1:0][CACHE_SETS-1:0] valid;
  logic [CACHE_SETS-1:0]           replace_way;    // way that the next fill of the set takes

  // VICTIM
  // The replacement bit of a set names the way that the next fill takes: the empty way
  // while one is empty, else the least recently used one. Way 1 only fills after way 0.
  logic [SET_WIDTH-1:0] fill_set;
  logic                 victim;

  assign fill_set = fill_index[SET_WIDTH-1:0];
  assign victim = replace_way[fill_set];

  // MEMORIES
  // A fill write takes the port, and the sequencer issues no lookup in that cycle.
  logic [SET_WIDTH-1:0]        lookup_set;
  logic [SET_WIDTH-1:0]        address;
  logic [CACHE_WORD_WIDTH-1:0] write_word;
  logic [CACHE_WORD_WIDTH-1:0] read_word [WAYS];

  assign lookup_set = lookup_index[SET_WIDTH-1:0];
  assign address = fill_write ? fill_set : lookup_set;
  assign write_word = {SPARE_WIDTH'(0), fill_index[INDEX_WIDTH-1:SET_WIDTH], fill_vertex};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    rst_sram_sp_256x128 u_memory (
      .clk        (clk),
      .enable     (lookup | (fill_write & (victim == 1'(way)))),
      .write      (fill_write),
      .address    (address),
      .write_data (write_word),
      .read_data  (read_word[way])
    );
  end

  // ACCESS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_lookup <= 1'b0;
    end else begin
      access_lookup <= lookup & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      access_index <= lookup_index;
    end
  end

  // TAG COMPARE
  // The valid bits are read in the access cycle, beside the memories. A fill write never
  // shares an edge with the read, so bits and words agree. Way 0 wins a double hit.
  logic [SET_WIDTH-1:0] access_set;
  logic [WAYS-1:0]      access_valid;
  logic [WAYS-1:0]      hit_way;

  assign access_set = access_index[SET_WIDTH-1:0];
  assign access_valid = {valid[1][access_set], valid[0][access_set]};

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign hit_way[way] = access_valid[way]
                        & (read_word[way][TAG_LSB +: CACHE_TAG_WIDTH] == access_index[INDEX_WIDTH-1:SET_WIDTH]);
  end

  assign access_hit = access_lookup & (|hit_way);
  assign access_vertex = hit_way[0] ? read_word[0][VERTEX_WIDTH-1:0] : read_word[1][VERTEX_WIDTH-1:0];

  // LRU UPDATE
  // A hit updates the replacement state one cycle later, off the access path.
  logic                 use_valid;
  logic [SET_WIDTH-1:0] use_set;
  logic                 use_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_valid <= 1'b0;
    end else begin
      use_valid <= access_hit;
    end
  end

  always_ff @(posedge clk) begin
    use_set <= access_index[SET_WIDTH-1:0];
    use_way <= ~hit_way[0];
  end

  // VALID AND REPLACEMENT STATE
  // Fill and hit updates share one set decoder. A hit update that meets a fill write is
  // dropped, which only costs replacement order.
  logic [SET_WIDTH-1:0] update_set;

  assign update_set = fill_write ? fill_set : use_set;

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid <= '0;
      replace_way <= '0;
    end else begin
      for (int set = 0; set < CACHE_SETS; set++) begin
        if (update_set == SET_WIDTH'(set)) begin
          if (fill_write) begin
            valid[replace_way[set]][set] <= 1'b1;
            replace_way[set] <= ~replace_way[set];
          end else if (use_valid) begin
            replace_way[set] <= ~use_way;
          end
        end
      end
    end
  end

endmodule
