// Reset controller unit testbench

module scu_reset_ctrl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic net_clk = 1'b0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic ref_clk = 1'b0;
  bit   core_clock_run = 1'b1;
  logic test_mode = 1'b0;

  always #0.5 net_clk = !net_clk;
  always #2.0 reg_clk = !reg_clk;
  always #4.0 ref_clk = !ref_clk;

  // The core clock is ref_clk in test mode, as after the clock mux
  initial begin
    forever begin
      if (test_mode) begin
        @(ref_clk);
        core_clk = ref_clk;
      end else begin
        #0.444;
        if (core_clock_run) core_clk = 1'b1;
        #0.445;
        core_clk = 1'b0;
      end
    end
  end

  logic core_rst_n = 1'b1;
  logic net_rst_n = 1'b1;
  logic reg_rst_n = 1'b0;
  logic pll_lock = 1'b1;
  logic pll_en_q = 1'b1;
  logic reg_reset;
  logic net_reset;
  logic core_reset;
  logic core_down;

  scu_reset_ctrl dut (
    .reg_clk   (reg_clk),
    .net_clk   (net_clk),
    .core_clk  (core_clk),
    .reg_rst_n (reg_rst_n),
    .net_rst_n (net_rst_n),
    .core_rst_n(core_rst_n),
    .pll_lock  (pll_lock),
    .pll_en_q  (pll_en_q),
    .test_mode (test_mode),
    .reg_reset (reg_reset),
    .net_reset (net_reset),
    .core_reset(core_reset),
    .core_down (core_down)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
  endtask

  // Record the edges of core-down and of the core reset in reg_clk and core_clk cycles
  longint reg_cycle = 0;
  longint core_cycle = 0;
  longint down_rise_cycle = -1;
  longint down_fall_cycle = -1;
  longint reset_rise_cycle = -1;
  longint reset_fall_core_cycle = -1;
  longint down_fall_core_cycle = -1;
  logic   core_down_q = 1'b1;
  logic   core_reset_q = 1'b1;

  always @(posedge reg_clk) begin
    reg_cycle++;
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  always @(core_down) begin
    if (core_down) begin
      down_rise_cycle = reg_cycle;
    end else begin
      down_fall_cycle = reg_cycle;
      down_fall_core_cycle = core_cycle;
    end
  end

  always @(core_reset) begin
    if (core_reset) begin
      reset_rise_cycle = reg_cycle;
    end else begin
      reset_fall_core_cycle = core_cycle;
    end
  end

  // Check one down period that starts with a cause pulse
  task automatic check_period(input string what, input longint cause_end_cycle, input bit from_random = 1'b0, input bit register_reset = 1'b0);
    longint rise;
    rise = down_rise_cycle;
    if (from_random) begin
      while (core_down) @(posedge reg_clk);
      while (core_reset) @(posedge core_clk);
      if (reset_fall_core_cycle - down_fall_core_cycle < 4 || reset_fall_core_cycle - down_fall_core_cycle > 7) begin
        fail($sformatf("%s: core reset fell %0d core_clk cycles after core-down", what, reset_fall_core_cycle - down_fall_core_cycle));
      end
      $display("%s: core-down cleared %0d cycles after the reset ended", what, down_fall_cycle - cause_end_cycle);
      return;
    end
    if (core_reset && !core_down) begin
      fail($sformatf("%s: core reset without core-down", what));
    end
    while (core_down) @(posedge reg_clk);
    while (core_reset) @(posedge core_clk);
    repeat (2) @(posedge reg_clk);
    if (register_reset ? reset_rise_cycle - cause_end_cycle < 4 || reset_rise_cycle - cause_end_cycle > 8 : reset_rise_cycle - rise != 4) begin
      fail($sformatf("%s: core reset rose %0d reg_clk cycles after core-down", what, reset_rise_cycle - rise));
    end
    if (down_fall_cycle - rise < 16) begin
      fail($sformatf("%s: core-down held only %0d cycles", what, down_fall_cycle - rise));
    end
    if (down_fall_cycle - cause_end_cycle < 3 || (down_fall_cycle - cause_end_cycle > (register_reset ? 20 : 10) && down_fall_cycle - rise != 16)) begin
      fail($sformatf("%s: core-down fell %0d cycles after the cause ended", what, down_fall_cycle - cause_end_cycle));
    end
    if (reset_fall_core_cycle - down_fall_core_cycle < 4 || reset_fall_core_cycle - down_fall_core_cycle > 7) begin
      fail($sformatf("%s: core reset fell %0d core_clk cycles after core-down", what, reset_fall_core_cycle - down_fall_core_cycle));
    end
    $display("%s: reset %0d after down, down held %0d, cleared %0d after the cause, core released %0d core cycles later",
             what, reset_rise_cycle - rise, down_fall_cycle - rise, down_fall_cycle - cause_end_cycle,
             reset_fall_core_cycle - down_fall_core_cycle);
  endtask

  task automatic settle();
    repeat (40) @(posedge reg_clk);
    if (core_down || core_reset) begin
      fail("core-down or the core reset did not clear");
    end
  endtask

  initial begin
    #200000;
    fail("watchdog");
    $finish;
  end

  initial begin
    longint cause_end;
    $timeformat(-9, 3, " ns", 0);

    // Leave the register reset from a random state
    #30;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    check_period("register reset from a random state", reg_cycle, 1'b1);
    settle();

    // Short core_rst_n pulses in every phase of reg_clk
    for (int offset = 0; offset < 40; offset++) begin
      repeat (3) @(posedge reg_clk);
      if (offset > 0) #(0.1 * offset);
      core_rst_n = 1'b0;
      #0.05;
      core_rst_n = 1'b1;
      cause_end = reg_cycle;
      repeat (3) @(posedge reg_clk);
      #0.1;
      if (!core_down) begin
        fail($sformatf("a 50 ps core_rst_n pulse at offset %0d was missed", offset));
      end
      check_period($sformatf("core_rst_n pulse at +%0.1f ns", 0.1 * offset), cause_end);
      settle();
    end

    // Long core_rst_n
    core_rst_n = 1'b0;
    repeat (40) @(posedge reg_clk);
    core_rst_n = 1'b1;
    check_period("long core_rst_n", reg_cycle);
    settle();

    // Short LOCK drop with the core clock stopped
    for (int offset = 0; offset < 8; offset++) begin
      if (offset > 0) #(0.37 * offset);
      pll_lock = 1'b0;
      core_clock_run = 1'b0;
      #0.1;
      pll_lock = 1'b1;
      cause_end = reg_cycle;
      repeat (12) @(posedge reg_clk);
      core_clock_run = 1'b1;
      check_period("LOCK drop", cause_end);
      settle();
    end

    // EN_ACTIVE low
    @(posedge reg_clk);
    pll_en_q <= 1'b0;
    repeat (30) @(posedge reg_clk);
    pll_en_q <= 1'b1;
    @(posedge reg_clk);
    check_period("EN_ACTIVE low", reg_cycle);
    settle();

    // Register reset of minimum length
    for (int offset = 0; offset < 4; offset++) begin
      if (offset > 0) #(1.0 * offset);
      reg_rst_n = 1'b0;
      #16;
      reg_rst_n = 1'b1;
      cause_end = reg_cycle;
      repeat (4) @(posedge reg_clk);
      check_period("register reset of 16 ns", cause_end, 1'b0, 1'b1);
      settle();
    end

    // Network reset of minimum length
    for (int offset = 0; offset < 10; offset++) begin
      @(posedge net_clk);
      if (offset > 0) #(0.1 * offset);
      net_rst_n = 1'b0;
      #4;
      net_rst_n = 1'b1;
      if (!net_reset) begin
        fail("net_reset not asserted by a 4 ns net_rst_n");
      end
      repeat (4) @(posedge net_clk);
      if (net_reset) begin
        fail("net_reset still asserted");
      end
      if (core_down) begin
        fail("a network reset put the core down");
      end
    end

    // Test mode: the core reset follows core_rst_n through its own synchronizer
    test_mode = 1'b1;
    repeat (4) @(posedge ref_clk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge ref_clk);
    #1;
    if (!core_reset) begin
      fail("test mode: core_rst_n does not reach the core reset");
    end
    core_rst_n = 1'b1;
    repeat (3) @(posedge ref_clk);
    #1;
    if (core_reset) begin
      fail("test mode: core reset does not follow core_rst_n");
    end
    test_mode = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
