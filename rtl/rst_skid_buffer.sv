// Two-entry valid/ready buffer whose ready and outputs come from registers.
module rst_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             head_free;
  logic             spare_valid_next;

  assign push = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;
  assign spare_valid_next = ~head_free & (spare_valid | push);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid | push;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // DATA
  // The data registers load from registered state and out_ready alone, never from
  // in_valid, which arrives late over a long wire; an empty entry holds don't-care data.
  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (~head_free & ~spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
