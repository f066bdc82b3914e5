// Reset registers of the top and the delay that holds the ingress closed after reset.
module rst_reset_pipeline #(
  parameter int OPEN_DELAY = 5
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic slice_reset_n,
  output logic open
);

  localparam int COUNT_WIDTH = $clog2(OPEN_DELAY + 1);

  logic [COUNT_WIDTH-1:0] wait_count;

  // RESET REGISTERS
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    slice_reset_n <= reset_n;
  end

  // OPEN DELAY
  // The slices register their reset once more inside, so they run from the
  // third edge after the top does; the ingress opens two edges later still.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_count <= '0;
    end else if (!open) begin
      wait_count <= wait_count + COUNT_WIDTH'(1);
    end
  end

  assign open = wait_count == COUNT_WIDTH'(OPEN_DELAY);

endmodule
