// One kit clock gate in front of one register, for the clock gate case of make test-flat-timing
// With SE held at 1 OpenSTA passes only the falling edge through the kit's ICG, so the register behind it has no
// rising clock edge; with the gate's conditional CLK to GCLK arc for ENA or SE high left out it is timed.
module flat_gate (clk, en, se, d, q);
  input clk, en, se, d;
  output q;
  wire en_q, gclk;
  DFFHQNx1_ASAP7_75t_R u_enable (.CLK(clk), .D(en), .QN(en_q));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en_q), .SE(se), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gclk), .D(d), .QN(q));
endmodule
