// Constant strap built from tie cells of the kit, one cell for each bit.
module rst_strap #(
  parameter int WIDTH = 3,
  parameter int VALUE = 0
) (
  output logic [WIDTH-1:0] strap
);

  for (genvar position = 0; position < WIDTH; position++) begin : tie
    if (VALUE[position]) begin : high
      TIEHIx1_ASAP7_75t_L u_cell (
        .H (strap[position])
      );
    end else begin : low
      TIELOx1_ASAP7_75t_L u_cell (
        .L (strap[position])
      );
    end
  end

endmodule
