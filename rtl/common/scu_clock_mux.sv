// Core clock mux

module scu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // A plain mux is enough because select is test_mode, which is static in every mode.
  // The kit has no clock mux cell, and a glitch-free switch would only add a second clock path.
  assign clk_out = select ? clk1 : clk0;

endmodule
