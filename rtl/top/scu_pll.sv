// PLL black box

module scu_pll (
  input  logic       REFCLK,
  input  logic [5:0] FBDIV,
  input  logic       EN,
  output logic       CLKOUT,
  output logic       LOCK
);

endmodule
