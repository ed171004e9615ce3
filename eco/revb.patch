--- a/rtl/top/scu_reg_if.sv
+++ b/rtl/top/scu_reg_if.sv
@@ -33,7 +33,7 @@
   localparam logic [5:0]  ADDR_STATUS   = 6'd3;
   localparam logic [5:0]  ADDR_PLL_CTRL = 6'd4;
   localparam logic [23:0] ID_VALUE      = 24'h5343_55;
-  localparam logic [7:0]  VERSION       = 8'h01;
+  localparam logic [7:0]  VERSION       = 8'h02;
 
   localparam logic [2:0] OP_STATUS  = 3'd0;
   localparam logic [2:0] OP_CLEAR   = 3'd5;
@@ -81,6 +81,10 @@
   logic        err_down;
   logic        err_pll;
   logic        lock_seen;
+  logic        lock_seen_q;
+  logic        lock_lost;
+  logic        lock_fall;
+  logic        clear_accepted;
   logic        start;
   logic        dispatch;
   logic        needs_core;
@@ -256,11 +260,13 @@
   end
 
   // Error bits of the register port
+  assign clear_accepted = reg_state == REG_APPLY && cmd_op == OP_CLEAR && !core_status_q[4];
+
   always_ff @(posedge reg_clk) begin
     if (reg_reset) begin
       err_down <= 1'b0;
       err_pll <= 1'b0;
-    end else if (reg_state == REG_APPLY && cmd_op == OP_CLEAR && !core_status_q[4]) begin
+    end else if (clear_accepted) begin
       err_down <= 1'b0;
       err_pll <= 1'b0;
     end else begin
@@ -273,9 +279,27 @@
     end
   end
 
+  // Catch a loss of lock while the PLL is enabled
+  // LOCK falls at once when EN_ACTIVE falls, and the synchronizer shows it two edges later, when EN_ACTIVE is low.
+  always_ff @(posedge reg_clk) begin
+    lock_seen_q <= lock_seen;
+  end
+
+  assign lock_fall = lock_seen_q && !lock_seen;
+
+  always_ff @(posedge reg_clk) begin
+    if (reg_reset) begin
+      lock_lost <= 1'b0;
+    end else if (lock_fall && pll_en_q) begin
+      lock_lost <= 1'b1;
+    end else if (clear_accepted) begin
+      lock_lost <= 1'b0;
+    end
+  end
+
   // Compose the read data
   assign status_low = core_down ? DOWN_STATUS : core_status_q;
-  assign status_value = {12'd0, err_pll, err_down, core_down, lock_seen, status_low};
+  assign status_value = {11'd0, lock_lost, err_pll, err_down, core_down, lock_seen, status_low};
 
   always_comb begin
     read_value = status_value;
--- a/tb/scu_top_tb.sv
+++ b/tb/scu_top_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [5:0] REG_CFG = 6'd2;
   localparam logic [5:0] REG_STATUS = 6'd3;
   localparam logic [5:0] REG_PLL_CTRL = 6'd4;
-  localparam logic [31:0] ID_VALUE = 32'h5343_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5343_5502;
   localparam logic [31:0] CFG_RESET = 32'h0000_000C;
   localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_0109;
   localparam logic [31:0] EN_ACTIVE = 32'h0001_0000;
@@ -42,8 +42,9 @@
   localparam logic [31:0] CORE_DOWN = 32'h0002_0000;
   localparam logic [31:0] ERR_DOWN = 32'h0004_0000;
   localparam logic [31:0] ERR_PLL = 32'h0008_0000;
-  localparam logic [31:0] ERRORS = ERR_STATE | ERR_CONFIG | ERR_DOWN | ERR_PLL;
-  localparam logic [31:0] STATUS_BITS = 32'h000F_1FBF;
+  localparam logic [31:0] LOCK_LOST = 32'h0010_0000;
+  localparam logic [31:0] ERRORS = ERR_STATE | ERR_CONFIG | ERR_DOWN | ERR_PLL | LOCK_LOST;
+  localparam logic [31:0] STATUS_BITS = 32'h001F_1FBF;
   localparam logic [31:0] ACCEPT = 32'h0;
   localparam logic [31:0] ANY_OUTCOME = 32'hFFFF_FFFF;
 
@@ -156,6 +157,8 @@
 
   // register port state
   bit reg_in_use = 0;
+  bit access_at_once = 0;
+  realtime access_end_time;
   realtime last_ack_time;
   logic [31:0] last_status;
   logic [31:0] cfg_shadow;
@@ -370,7 +373,10 @@
     access_rdata = 'x;
 
     // wait for an idle port
-    @(posedge reg_clk);
+    // An access asked for at once, right after the last one ended at this edge, starts in this cycle.
+    if (!(access_at_once && $realtime == access_end_time)) begin
+      @(posedge reg_clk);
+    end
     cycles = 0;
     while ((reg_ack || !reg_rst_n) && cycles < 200) begin
       @(posedge reg_clk);
@@ -422,6 +428,7 @@
         end
       end
     end
+    access_end_time = $realtime;
     access_served = access_requests;
   end
 
@@ -2093,6 +2100,224 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // run: LOCK_LOST set, held and cleared
+
+  // Read STATUS in the cycle after reg_ack of the last access falls, the first in which a new access may start
+  task automatic read_status_at_once(output logic [31:0] status);
+    access_at_once = 1;
+    read_status(status);
+    access_at_once = 0;
+  endtask
+
+  function automatic void check_lock_lost(input logic [31:0] status, input bit expected, input string what);
+    if (((status & LOCK_LOST) != 0) != expected) begin
+      fail($sformatf("%s: STATUS %h, LOCK_LOST %0d expected", what, status, expected));
+    end
+  endfunction
+
+  task automatic test_lock_lost();
+    logic [31:0] status;
+    int earlier;
+    set_stalls(0);
+
+    // loss of lock during a job, with a round polynomial offered
+    ensure_mask(1);
+    load_tables(11);
+    start_job(11);
+    wait_rounds(2, 100000.0);
+    poly_block = 1;
+    while (!tr_poly_valid) begin
+      @(posedge net_clk);
+    end
+    note("LOCK lost during round 3 with its round polynomial offered");
+    assert_reset(LOCK_LOSS);
+
+    // The first read may be sampled before LOCK is seen to fall. Every later one must show LOCK_LOST.
+    read_status(status);
+    for (int read = 0; read < 3; read++) begin
+      expect_register(REG_STATUS, CORE_DOWN | LOCK | LOCK_LOST, CORE_DOWN | LOCK_LOST, "LOCK_LOST after the loss");
+    end
+    expect_register(REG_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET | EN_ACTIVE, "PLL_CTRL after the loss");
+    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the loss");
+    write_cfg(6, 2);
+    expect_register(REG_CFG, 32'hFFFF_FFFF, 32'h0000_0206, "CFG after the loss");
+    command(CMD_CLEAR, ERR_DOWN, status);
+    check_lock_lost(status, 1, "CLEAR refused with the core down");
+    expect_register(REG_STATUS, LOCK_LOST | ERR_DOWN, LOCK_LOST | ERR_DOWN, "LOCK_LOST after a refused CLEAR");
+    release_reset(LOCK_LOSS);
+    wait_core_up();
+
+    // CLEAR refused while the round polynomial is still offered
+    while (link_state != LINK_CLOSED) begin
+      @(posedge net_clk);
+    end
+    if (!tr_poly_valid) begin
+      fail("offered round polynomial withdrawn by the loss of lock");
+    end
+    expect_register(REG_STATUS, ABORTED | LOCK_LOST, ABORTED | LOCK_LOST, "LOCK_LOST once the core is up");
+    command(CMD_CLEAR, ERR_STATE, status);
+    check_lock_lost(status, 1, "CLEAR refused with a round polynomial offered");
+    command(CMD_START, ERR_STATE, status);
+    expect_register(REG_STATUS, LOCK_LOST | ERR_STATE, LOCK_LOST | ERR_STATE, "LOCK_LOST after a refused START");
+    earlier = polys_dropped;
+    drain = 1;
+    poly_block = 0;
+    wait_net(4);
+    if (polys_dropped != earlier + 1) begin
+      fail($sformatf("%0d round polynomials taken after the loss, expected 1", polys_dropped - earlier));
+    end
+    expect_register(REG_STATUS, LOCK_LOST, LOCK_LOST, "LOCK_LOST with the round polynomial taken");
+
+    // accepted CLEAR
+    recover();
+    read_status_at_once(status);
+    check_lock_lost(status, 0, "first access after the accepted CLEAR");
+    run_job(11);
+    expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST after a job");
+
+    // loss of lock while idle, cleared by reg_rst_n
+    note("LOCK lost while idle, then reg_rst_n");
+    assert_reset(LOCK_LOSS);
+    read_status(status);
+    expect_register(REG_STATUS, CORE_DOWN | LOCK | LOCK_LOST, CORE_DOWN | LOCK_LOST, "LOCK_LOST after an idle loss");
+    release_reset(LOCK_LOSS);
+    wait_core_up();
+    abort_command();
+    expect_register(REG_STATUS, ABORTED | LOCK_LOST, ABORTED | LOCK_LOST, "LOCK_LOST after ABORT");
+    #(real'(bench_below(4000)) / 1000.0);
+    pulse_reset(REG_RESET, REG_RESET_MIN);
+    access_after_reset(REG_RESET);
+    wait_core_up();
+    expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST after reg_rst_n");
+    recover();
+
+    // loss of lock while idle, cleared by CLEAR
+    note("LOCK lost for over a reg_clk cycle while idle, then CLEAR");
+    pulse_reset(LOCK_LOSS, 4.5 + real'(bench_below(3500)) / 1000.0);
+    wait_status(LOCK_LOST, LOCK_LOST, 10, "LOCK_LOST after an idle loss", status);
+    wait_core_up();
+    expect_register(REG_STATUS, LOCK_LOST, LOCK_LOST, "LOCK_LOST once the core is up");
+    recover();
+    read_status_at_once(status);
+    check_lock_lost(status, 0, "first access after the accepted CLEAR");
+
+    // A drop shorter than a reg_clk cycle can fall between two samples of the LOCK synchronizer, so LOCK_LOST may
+    // stay clear. Whichever value it takes must hold until CLEAR.
+    note("LOCK lost for 1.5 ns while idle");
+    pulse_reset(LOCK_LOSS, 1.5);
+    wait_core_up();
+    read_status(status);
+    note($sformatf("LOCK_LOST %0d after the short loss", (status & LOCK_LOST) != 0));
+    expect_register(REG_STATUS, LOCK_LOST, status & LOCK_LOST, "LOCK_LOST on the next read");
+    recover();
+    run_job(10);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // run: revision B identifier, and enable drops that leave LOCK_LOST clear
+
+  task automatic test_revision();
+    logic [31:0] status;
+    logic [31:0] data;
+    realtime lengths [4];
+    realtime request_time;
+    realtime loss_time;
+    realtime write_ack_time;
+    realtime cycle;
+    bit held;
+    set_stalls(0);
+
+    // identifier
+    reg_write(REG_ID, ~ID_VALUE, status);
+    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
+
+    // PLL_CTRL writes that clear EN or change FBDIV
+    for (int write = 0; write < 2; write++) begin
+      data = (write == 0) ? 32'h0000_0009 : 32'h0000_0108;
+      note($sformatf("PLL_CTRL write %h", data));
+      reg_write(REG_PLL_CTRL, data, status);
+      mark_abort(CORE_ABORT_MARGIN);
+      masks_expected = '0;
+      check_lock_lost(status, 0, "PLL_CTRL write");
+      read_status_at_once(status);
+      check_lock_lost(status, 0, "first access after the PLL_CTRL write");
+      wait_status(CORE_DOWN | LOCK, CORE_DOWN, 20, "core down after the PLL_CTRL write", status);
+      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID while the core is down");
+      expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST with the core down");
+      if (data[8]) begin
+        wait_core_up();
+        expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST at FBDIV 8");
+      end
+
+      // restore the reset value
+      reg_write(REG_PLL_CTRL, PLL_CTRL_RESET, status);
+      read_status_at_once(status);
+      check_lock_lost(status, 0, "first access after PLL_CTRL is restored");
+      recover();
+      expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST with the PLL running again");
+    end
+
+    // reg_rst_n at its minimum length and longer
+    lengths[0] = REG_RESET_MIN;
+    lengths[1] = REG_RESET_MIN;
+    lengths[2] = REG_RESET_MIN + real'(bench_below(24000)) / 1000.0;
+    lengths[3] = 200.0;
+    for (int pulse = 0; pulse < 4; pulse++) begin
+      note($sformatf("reg_rst_n for %0.3f ns", lengths[pulse]));
+      #(real'(bench_below(4000)) / 1000.0);
+      pulse_reset(REG_RESET, lengths[pulse]);
+      if (pulse == 1) begin
+        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first access after reg_rst_n");
+      end
+      access_after_reset(REG_RESET);
+      wait_core_up();
+      expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST after reg_rst_n");
+      recover();
+    end
+
+    // Sweep a loss of lock over the cycles around a PLL_CTRL write that drops EN_ACTIVE. The cycle that takes the
+    // write is not specified, so only a loss more than two cycles ahead of the request must be reported, and only
+    // one after reg_ack must not.
+    note("LOCK lost in each reg_clk cycle around a PLL_CTRL write");
+    cycle = 2.0 * REG_HALF;
+    for (int offset = -4; offset <= 12; offset++) begin
+      data = (offset % 2 == 0) ? 32'h0000_0009 : 32'h0000_0108;
+      fork
+        begin
+          repeat (5) @(posedge reg_clk);
+          request_time = $realtime + cycle + REG_DRIVE;
+          reg_write(REG_PLL_CTRL, data, status);
+          write_ack_time = last_ack_time;
+        end
+        begin
+          repeat (6 + offset) @(posedge reg_clk);
+          #(real'(bench_below(3980)) / 1000.0);
+          assert_reset(LOCK_LOSS);
+          loss_time = $realtime;
+        end
+      join
+      mark_abort(CORE_ABORT_MARGIN);
+      masks_expected = '0;
+      read_status(status);
+      held = (status & LOCK_LOST) != 0;
+      note($sformatf("PLL_CTRL write %h: loss at %0.3f ns and reg_ack at %0.3f ns from the request, LOCK_LOST %0d",
+                     data, loss_time - request_time, write_ack_time - request_time, held));
+      if (loss_time < request_time - 2.0 * cycle && !held) begin
+        fail("loss of lock ahead of the PLL_CTRL write not reported");
+      end
+      if (loss_time > write_ack_time && held) begin
+        fail("loss of lock after the PLL_CTRL write reported");
+      end
+      expect_register(REG_STATUS, LOCK_LOST, status & LOCK_LOST, "LOCK_LOST on the next read");
+      release_reset(LOCK_LOSS);
+      reg_write(REG_PLL_CTRL, PLL_CTRL_RESET, status);
+      check_lock_lost(status, held, "PLL_CTRL restored after the sweep point");
+      recover();
+    end
+    run_job(10);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // main
 
   initial begin
@@ -2124,6 +2349,8 @@
     errors = 0;
     checks_on = 0;
     reg_in_use = 0;
+    access_at_once = 0;
+    access_end_time = -1.0;
     reg_ack_wait = 0;
     reg_release_wait = 0;
     reg_ack_previous = 1'b0;
@@ -2232,6 +2459,8 @@
       "pll_loss": test_pll_loss();
       "conflicts": test_conflicts();
       "abort_timing": test_abort_timing();
+      "lock_lost": test_lock_lost();
+      "revision": test_revision();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_net(20);
