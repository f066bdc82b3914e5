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
  logic [2:0]             rst_history;      // rst_n at the last three edges, newest in bit 0
  logic                   reset_started;

  // RESET REGISTERS
  // A reset sampled low for one or two edges is held for three. The slices pop and return
  // credits until their own reset register acts two edges after the top's, so a shorter
  // reset would let the top count those credits after its own reset.
  assign reset_started = (~rst_history[0] & rst_history[1]) | (~rst_history[1] & rst_history[2]);

  always_ff @(posedge clk) begin
    rst_history <= {rst_history[1:0], rst_n};
    reset_n <= rst_n & ~reset_started;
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
