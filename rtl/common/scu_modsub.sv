// Modular subtractor
module scu_modsub (
  input logic [30:0] a,
  input logic [30:0] b,
  output logic [30:0] difference
);

  logic [31:0] plain;
  logic [30:0] corrected;

  // Subtract with and without the correction
  // a - b + p is formed as a - b - 1 modulo 2^31, so both adders run in parallel and the
  // borrow of the first tells a < b.
  assign plain = {1'b0, a} - {1'b0, b};
  assign corrected = a + ~b;

  // Select the corrected difference
  assign difference = plain[31] ? corrected : plain[30:0];

endmodule
