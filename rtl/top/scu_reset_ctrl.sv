// Reset controller

module scu_reset_ctrl (
  input  logic reg_clk,
  input  logic net_clk,
  input  logic core_clk,
  input  logic reg_rst_n,
  input  logic net_rst_n,
  input  logic core_rst_n,
  input  logic pll_lock,
  input  logic pll_en_q,
  input  logic test_mode,
  output logic reg_reset,
  output logic net_reset,
  output logic core_reset,
  output logic core_down
);

  localparam int HOLD_CYCLES  = 16;
  localparam int QUIET_CYCLES = 4;
  localparam int CORE_DELAY   = 4;

  logic       reg_rst_n_seen;
  logic       net_rst_n_seen;
  logic [1:0] cause_n;
  logic [1:0] capture_seen_n;
  logic       cause;
  logic [2:0] quiet_cycles;
  logic [2:0] quiet_now;
  logic [4:0] down_cycles;
  logic [4:0] down_now;
  logic       core_down_next;
  logic       core_reset_request;
  logic       test_rst_n_seen;

  // Synchronize the register and network resets in their own clocks
  scu_sync u_reg_reset_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (reg_rst_n_seen)
  );

  assign reg_reset = !reg_rst_n_seen;

  scu_sync u_net_reset_sync (
    .clk(net_clk),
    .d  (net_rst_n),
    .q  (net_rst_n_seen)
  );

  assign net_reset = !net_rst_n_seen;

  // Capture a core reset or a loss of lock, however short
  // Both flops of a chain are forced asynchronously, so a pulse shorter than reg_clk still leaves
  // capture1_qn low for a full cycle. Each cause has its own chain and synchronizer.
  assign cause_n = {pll_lock, core_rst_n};

  for (genvar index = 0; index < 2; index++) begin : g_capture
    logic capture0_qn;
    logic capture1_qn;

    DFFASRHQNx1_ASAP7_75t_R u_capture0 (
      .QN    (capture0_qn),
      .D     (1'b1),
      .RESETN(cause_n[index]),
      .SETN  (1'b1),
      .CLK   (reg_clk)
    );

    DFFASRHQNx1_ASAP7_75t_R u_capture1 (
      .QN    (capture1_qn),
      .D     (capture0_qn),
      .RESETN(1'b1),
      .SETN  (cause_n[index]),
      .CLK   (reg_clk)
    );

    scu_sync u_capture_sync (
      .clk(reg_clk),
      .d  (capture1_qn),
      .q  (capture_seen_n[index])
    );
  end

  // EN_ACTIVE is a reg_clk register, so it needs no capture
  assign cause = !(&capture_seen_n) || !pll_en_q;

  // Count the quiet cycles and the cycles held down
  always_comb begin
    quiet_now = '0;
    if (!cause) begin
      quiet_now = quiet_cycles >= QUIET_CYCLES ? 3'(QUIET_CYCLES) : quiet_cycles + 1'b1;
    end
  end

  always_comb begin
    down_now = '0;
    if (core_down) begin
      down_now = down_cycles >= HOLD_CYCLES ? 5'(HOLD_CYCLES) : down_cycles + 1'b1;
    end
  end

  assign core_down_next = cause || (core_down && !(quiet_now == QUIET_CYCLES && down_now == HOLD_CYCLES));

  // Reset the core four cycles after core-down rises
  // A register reset holds the count at zero, so the core reset follows four cycles after it ends. The PLL is
  // stopped during the register reset, so the core has no clock until then.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      core_down <= 1'b1;
      quiet_cycles <= '0;
      down_cycles <= '0;
      core_reset_request <= 1'b0;
    end else begin
      core_down <= core_down_next;
      quiet_cycles <= quiet_now;
      down_cycles <= core_down_next ? down_now : '0;
      core_reset_request <= core_down_next && down_now >= CORE_DELAY;
    end
  end

  // Hold the core in reset
  scu_sync u_test_reset_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (test_rst_n_seen)
  );

  scu_core_reset_sync u_core_reset_sync (
    .core_clk     (core_clk),
    .reset_request(core_reset_request),
    .test_mode    (test_mode),
    .test_reset   (!test_rst_n_seen),
    .core_reset   (core_reset)
  );

endmodule
