// Dominant axis of a ray direction and the permutation of origin and direction that moves it to z.
module rst_dominant_axis (
  input  logic [95:0] origin,
  input  logic [95:0] direction,
  output logic [5:0]  axis_order,
  output logic [95:0] origin_permuted,
  output logic [95:0] direction_permuted
);

  // DENORMALS AS ZERO
  logic [2:0][31:0] flushed;
  logic [2:0][30:0] magnitude;

  for (genvar axis = 0; axis < 3; axis++) begin : flush
    logic [31:0] component;

    assign component = direction[32*axis +: 32];
    assign magnitude[axis] = component[30:23] == 8'd0 ? 31'd0 : component[30:0];
    assign flushed[axis] = {component[31], magnitude[axis]};
  end

  // MAGNITUDE COMPARE
  logic x_over_y;
  logic x_over_z;
  logic y_over_z;

  assign x_over_y = magnitude[0] >= magnitude[1];
  assign x_over_z = magnitude[0] >= magnitude[2];
  assign y_over_z = magnitude[1] >= magnitude[2];

  // AXIS ORDER
  logic [1:0] axis_z;
  logic [1:0] axis_x;
  logic [1:0] axis_y;
  logic       negative;

  always_comb begin
    if (x_over_y & x_over_z) begin
      axis_z = 2'd0;
      negative = flushed[0][31];
    end else if (y_over_z) begin
      axis_z = 2'd1;
      negative = flushed[1][31];
    end else begin
      axis_z = 2'd2;
      negative = flushed[2][31];
    end
  end

  // a negative z keeps the winding order by swapping x and y
  always_comb begin
    case (axis_z)
      2'd0: begin
        axis_x = negative ? 2'd2 : 2'd1;
        axis_y = negative ? 2'd1 : 2'd2;
      end
      2'd1: begin
        axis_x = negative ? 2'd0 : 2'd2;
        axis_y = negative ? 2'd2 : 2'd0;
      end
      default: begin
        axis_x = negative ? 2'd1 : 2'd0;
        axis_y = negative ? 2'd0 : 2'd1;
      end
    endcase
  end

  assign axis_order = {axis_z, axis_y, axis_x};

  // PERMUTATION
  logic [2:0][1:0] axis_select;

  assign axis_select[0] = axis_x;
  assign axis_select[1] = axis_y;
  assign axis_select[2] = axis_z;

  for (genvar position = 0; position < 3; position++) begin : permute
    always_comb begin
      case (axis_select[position])
        2'd0: begin
          origin_permuted[32*position +: 32] = origin[31:0];
          direction_permuted[32*position +: 32] = flushed[0];
        end
        2'd1: begin
          origin_permuted[32*position +: 32] = origin[63:32];
          direction_permuted[32*position +: 32] = flushed[1];
        end
        default: begin
          origin_permuted[32*position +: 32] = origin[95:64];
          direction_permuted[32*position +: 32] = flushed[2];
        end
      endcase
    end
  end

endmodule
