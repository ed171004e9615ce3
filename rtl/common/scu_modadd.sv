// Modular adder
module scu_modadd (
  input logic [30:0] a,
  input logic [30:0] b,
  output logic [30:0] sum
);

  logic [30:0] plain;
  logic [31:0] corrected;

  // Add with and without the correction
  // a + b - p is formed as a + b + 1 - 2^31, so both adders run in parallel and bit 31 of the
  // second tells a + b >= p. The result stays canonical for b = p as long as a < p.
  assign plain = a + b;
  assign corrected = {1'b0, a} - {1'b1, ~b};

  // Select the corrected sum
  assign sum = corrected[31] ? corrected[30:0] : plain;

endmodule
