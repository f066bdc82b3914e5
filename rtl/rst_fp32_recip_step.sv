// One radix-4 restoring division step for the reciprocal.
module rst_fp32_recip_step (
  input  logic [23:0] remainder,
  input  logic [23:0] divisor,
  input  logic [25:0] divisor_triple,
  output logic [1:0]  digit,
  output logic [23:0] next_remainder
);

  // TRIAL SUBTRACTIONS
  logic [26:0] shifted;
  logic [26:0] minus_one;
  logic [26:0] minus_two;
  logic [26:0] minus_three;

  assign shifted = {1'b0, remainder, 2'b00};
  assign minus_one = shifted - {3'b000, divisor};
  assign minus_two = shifted - {2'b00, divisor, 1'b0};
  assign minus_three = shifted - {1'b0, divisor_triple};

  // DIGIT SELECTION
  always_comb begin
    if (!minus_three[26]) begin
      digit = 2'd3;
      next_remainder = minus_three[23:0];
    end else if (!minus_two[26]) begin
      digit = 2'd2;
      next_remainder = minus_two[23:0];
    end else if (!minus_one[26]) begin
      digit = 2'd1;
      next_remainder = minus_one[23:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[23:0];
    end
  end

endmodule
