// Round sum accumulator
module scu_accum (
  input logic clk,
  input logic clear,
  input logic update,
  input logic [30:0] product,
  output logic [30:0] total
);

  logic [30:0] sum;

  // Add one product a cycle
  // The product is gated ahead of the adder to keep the loop to the add and the clear.
  scu_modadd u_add (
    .a(sum),
    .b(update ? product : 31'd0),
    .sum(total)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= '0;
    end else begin
      sum <= total;
    end
  end

endmodule
