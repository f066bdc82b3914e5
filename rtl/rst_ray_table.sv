// Ray table: permuted origin and shear factors in three register files, axis order in registers.
module rst_ray_table
  import rst_pkg::*;
(
  input  logic                        clk,
  // ray write from the queue head
  input  logic                        write,
  input  logic [SLOT_WIDTH-1:0]       write_slot,
  input  logic [RAY_DATA_WIDTH-1:0]   write_ray,
  input  logic [AXIS_ORDER_WIDTH-1:0] write_axis,
  // read at the address stage, data in the access stage
  input  logic                        read,
  input  logic [SLOT_WIDTH-1:0]       read_slot,
  input  logic [SLOT_WIDTH-1:0]       access_slot,
  output logic [RAY_DATA_WIDTH-1:0]   access_ray,
  output logic [AXIS_ORDER_WIDTH-1:0] access_axis
);

  localparam int PARTS = RAY_DATA_WIDTH / 64;

  // REGISTER FILES
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    rst_sram_1r1w_64x64 u_memory (
      .clk           (clk),
      .read_enable   (read),
      .read_address  (read_slot),
      .read_data     (access_ray[part*64 +: 64]),
      .write_enable  (write),
      .write_address (write_slot),
      .write_data    (write_ray[part*64 +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // AXIS ORDER
  logic [AXIS_ORDER_WIDTH-1:0] axis_order [SLOTS];

  always_ff @(posedge clk) begin
    if (write) begin
      axis_order[write_slot] <= write_axis;
    end
  end

  // The axis order is read in the access cycle, off the address path. A ray write of the
  // slot can only follow the last access of that slot's pending vertices.
  assign access_axis = axis_order[access_slot];

endmodule
