// Core reset synchronizer

module scu_core_reset_sync (
  input  logic core_clk,
  input  logic reset_request,
  input  logic test_mode,
  input  logic test_reset,
  output logic core_reset
);

  logic request_n;
  logic stage0_qn;
  logic stage1_qn;
  logic stage2_qn;
  logic stage3_qn;

  assign request_n = !reset_request;

  // Assert asynchronously and release after four core_clk edges
  // The stages alternate between clear and preset, so each QN drives the next D without an inverter.
  // stage3_qn is low while the core is held in reset.
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .QN    (stage0_qn),
    .D     (1'b1),
    .RESETN(request_n),
    .SETN  (1'b1),
    .CLK   (core_clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN    (stage1_qn),
    .D     (stage0_qn),
    .RESETN(1'b1),
    .SETN  (request_n),
    .CLK   (core_clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN    (stage2_qn),
    .D     (stage1_qn),
    .RESETN(request_n),
    .SETN  (1'b1),
    .CLK   (core_clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage3 (
    .QN    (stage3_qn),
    .D     (stage2_qn),
    .RESETN(1'b1),
    .SETN  (request_n),
    .CLK   (core_clk)
  );

  // Bypass the chain in test mode so that scan controls the core reset
  assign core_reset = test_mode ? test_reset : !stage3_qn;

endmodule
