// Register port unit testbench

module scu_reg_if_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Icarus assigns the PLL model's package variable only through an import
  import scu_pll_sim_pkg::force_unlock;

  // Clocks and the PLL
  logic ref_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic net_clk = 1'b0;
  logic pll_clk;
  logic core_clk;
  logic pll_lock;
  logic [5:0] pll_fbdiv;
  logic pll_en;
  logic pll_en_q;

  always #4.0 ref_clk = !ref_clk;
  always #2.0 reg_clk = !reg_clk;
  always #0.5 net_clk = !net_clk;

  scu_pll u_pll (
    .REFCLK(ref_clk),
    .FBDIV (pll_fbdiv),
    .EN    (pll_en),
    .CLKOUT(pll_clk),
    .LOCK  (pll_lock)
  );

  scu_clock_mux u_clock_mux (
    .clk0   (pll_clk),
    .clk1   (ref_clk),
    .select (1'b0),
    .clk_out(core_clk)
  );

  // Resets
  logic reg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic net_rst_n = 1'b0;
  logic reg_reset;
  logic net_reset;
  logic core_reset;
  logic core_down;

  scu_reset_ctrl u_reset_ctrl (
    .reg_clk   (reg_clk),
    .net_clk   (net_clk),
    .core_clk  (core_clk),
    .reg_rst_n (reg_rst_n),
    .net_rst_n (net_rst_n),
    .core_rst_n(core_rst_n),
    .pll_lock  (pll_lock),
    .pll_en_q  (pll_en_q),
    .test_mode (1'b0),
    .reg_reset (reg_reset),
    .net_reset (net_reset),
    .core_reset(core_reset),
    .core_down (core_down)
  );

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_cmd_valid;
  logic [2:0]  core_cmd_op;
  logic [3:0]  core_cmd_log_size;
  logic [2:0]  core_cmd_repetition;
  logic [15:0] core_status;

  scu_reg_if dut (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .reg_rst_n          (reg_rst_n),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .core_down          (core_down),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .core_cmd_valid     (core_cmd_valid),
    .core_cmd_op        (core_cmd_op),
    .core_cmd_log_size  (core_cmd_log_size),
    .core_cmd_repetition(core_cmd_repetition),
    .core_status        (core_status),
    .pll_fbdiv          (pll_fbdiv),
    .pll_en             (pll_en),
    .pll_en_q           (pll_en_q),
    .pll_lock           (pll_lock)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
  endtask

  // Engine stand-in: BUSY for a while after a load or START, ABORTED, ERR_STATE and ERR_CONFIG
  localparam int BUSY_CYCLES = 3000;
  bit   link_clean = 1'b1;
  int   busy_count;
  logic busy;
  logic aborted;
  logic err_state;
  logic err_config;
  int   commands_seen = 0;
  logic [2:0] last_op;
  logic [3:0] last_log_size;
  logic [2:0] last_repetition;

  // Status bits that the stand-in does not model, such as MASK_LOADED. Only the down_edge run sets them, and it clears
  // them once the core reset has asserted, since the core leaves every reset with them clear.
  logic [15:0] job_status = '0;

  assign busy = busy_count != 0;
  assign core_status = {10'd0, err_config, err_state, aborted, 2'b00, busy} | job_status;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy_count <= 0;
      aborted <= 1'b1;
      err_state <= 1'b0;
      err_config <= 1'b0;
    end else begin
      if (busy_count != 0) begin
        busy_count <= busy_count - 1;
      end
      if (core_cmd_valid) begin
        commands_seen <= commands_seen + 1;
        last_op <= core_cmd_op;
        last_log_size <= core_cmd_log_size;
        last_repetition <= core_cmd_repetition;
        case (core_cmd_op)
          3'd1, 3'd2, 3'd3: begin
            if (busy || aborted) begin
              err_state <= 1'b1;
            end else begin
              busy_count <= BUSY_CYCLES;
            end
          end
          3'd4: begin
            aborted <= 1'b1;
            busy_count <= 0;
          end
          3'd5: begin
            if (aborted && !link_clean) begin
              err_state <= 1'b1;
            end else begin
              aborted <= 1'b0;
              err_state <= 1'b0;
              err_config <= 1'b0;
            end
          end
          3'd7: err_config <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // Host side of the register port
  localparam logic [5:0] ID = 6'd0;
  localparam logic [5:0] CTRL = 6'd1;
  localparam logic [5:0] CFG = 6'd2;
  localparam logic [5:0] STATUS = 6'd3;
  localparam logic [5:0] PLL_CTRL = 6'd4;

  localparam logic [31:0] ST_BUSY = 32'h1;
  localparam logic [31:0] ST_ABORTED = 32'h8;
  localparam logic [31:0] ST_ERR_STATE = 32'h10;
  localparam logic [31:0] ST_ERR_CONFIG = 32'h20;
  localparam logic [31:0] ST_LOCK = 32'h1_0000;
  localparam logic [31:0] ST_CORE_DOWN = 32'h2_0000;
  localparam logic [31:0] ST_ERR_DOWN = 32'h4_0000;
  localparam logic [31:0] ST_ERR_PLL = 32'h8_0000;

  int max_latency = 0;
  int access_count = 0;

  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data, output logic [31:0] result);
    int latency = 0;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge reg_clk);
    while (!reg_ack) begin
      @(posedge reg_clk);
      latency++;
      if (latency > 200) begin
        fail($sformatf("access to %0d never acknowledged", address));
        reg_req <= 1'b0;
        return;
      end
    end
    latency++;
    result = reg_rdata;
    if (latency > max_latency) max_latency = latency;
    if (latency > 24) begin
      fail($sformatf("access to register %0d took %0d reg_clk cycles", address, latency));
    end
    access_count++;
    reg_req <= 1'b0;
    @(posedge reg_clk);
    while (reg_ack) @(posedge reg_clk);
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data, output logic [31:0] status);
    access(1'b1, address, data, status);
  endtask

  task automatic expect_read(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] result;
    access(1'b0, address, 32'h0, result);
    if ((result & mask) !== value) begin
      fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, address, result, value, mask));
    end
  endtask

  task automatic wait_core_up();
    int cycles = 0;
    while (core_down || core_reset) begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 1000) begin
        fail("core never came up");
        return;
      end
    end
    repeat (4) @(posedge reg_clk);
  endtask

  // Checks in every cycle
  longint reg_cycle = 0;
  longint reg_rise_cycle = 0;
  longint en_rise_cycle = -1;
  realtime divider_change_time = 0;
  logic [5:0] fbdiv_seen = 6'd9;
  logic pll_en_seen = 1'b0;
  bit checks_on = 1'b0;

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (checks_on && !reg_rst_n && reg_ack) begin
      fail("reg_ack high while reg_rst_n is low");
    end
  end

  always @(posedge reg_rst_n) begin
    reg_rise_cycle = reg_cycle;
  end

  always @(pll_fbdiv) begin
    divider_change_time = $realtime;
    if (pll_en && checks_on) begin
      fail("FBDIV changed while EN is high");
    end
  end

  always @(posedge pll_en) begin
    en_rise_cycle = reg_cycle;
    if (checks_on && $realtime - divider_change_time < 20.0) begin
      fail($sformatf("EN rose %0.1f ns after a divider change", $realtime - divider_change_time));
    end
  end

  // Default run: reset values, commands, PLL_CTRL, loss of lock, register and core resets, slow core clocks
  task automatic test_main();
    logic [31:0] result;
    logic [31:0] status;
    int start_commands;

    // Power-up: registers from a random state, then reset
    #40.05;
    checks_on = 1'b1;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    net_rst_n = 1'b1;

    // Access in the first cycle after reg_rst_n rises, while the core is down
    @(posedge reg_clk);
    expect_read(ID, 32'hffff_ffff, 32'h5343_5503, "ID in the first cycle after reset");
    expect_read(STATUS, 32'hffff_ffff, ST_CORE_DOWN | ST_ABORTED, "STATUS after reset");
    expect_read(CFG, 32'hffff_ffff, 32'h0000_000c, "CFG after reset");
    repeat (12) @(posedge reg_clk);
    if (en_rise_cycle - reg_rise_cycle < 8 || en_rise_cycle - reg_rise_cycle > 9) begin
      fail($sformatf("EN_ACTIVE rose %0d reg_clk cycles after reg_rst_n", en_rise_cycle - reg_rise_cycle));
    end
    $display("EN_ACTIVE rose %0d reg_clk cycles after reg_rst_n", en_rise_cycle - reg_rise_cycle);
    expect_read(PLL_CTRL, 32'hffff_ffff, 32'h0001_0109, "PLL_CTRL after reset");

    // Core command while down
    write_register(CTRL, 32'd3, status);
    if ((status & (ST_ERR_DOWN | ST_CORE_DOWN)) != (ST_ERR_DOWN | ST_CORE_DOWN)) begin
      fail($sformatf("START while down returned status %h", status));
    end
    wait_core_up();
    $display("core up at %0t", $realtime);
    expect_read(STATUS, 32'hffff_ffff, ST_LOCK | ST_ABORTED | ST_ERR_DOWN, "STATUS once the core is up");

    // CLEAR, then the command codes
    write_register(CTRL, 32'd5, status);
    if (status != ST_LOCK) begin
      fail($sformatf("CLEAR returned status %h", status));
    end
    write_register(CFG, 32'h0000_0307, status);
    expect_read(CFG, 32'hffff_ffff, 32'h0000_0307, "CFG write");
    start_commands = commands_seen;
    write_register(CTRL, 32'd0, status);
    if (!(status & ST_ERR_CONFIG) || last_op != 3'd7) begin
      fail($sformatf("CTRL code 0 returned status %h, op %0d", status, last_op));
    end
    write_register(CTRL, 32'd6, status);
    write_register(CTRL, 32'd7, status);
    write_register(CTRL, 32'd5, status);
    write_register(CTRL, 32'd2, status);
    if (!(status & ST_BUSY) || last_op != 3'd2 || last_log_size != 4'd7 || last_repetition != 3'd3) begin
      fail($sformatf("LOAD_TABLES returned status %h, op %0d, n %0d, q %0d", status, last_op, last_log_size, last_repetition));
    end

    // PLL_CTRL while busy is refused
    write_register(PLL_CTRL, 32'h0000_010a, status);
    if (!(status & ST_ERR_PLL) || !(status & ST_BUSY)) begin
      fail($sformatf("PLL_CTRL write while busy returned status %h", status));
    end
    expect_read(PLL_CTRL, 32'hffff_ffff, 32'h0001_0109, "PLL_CTRL after a refused write");
    write_register(CFG, 32'h0000_0004, status);
    expect_read(CFG, 32'hffff_ffff, 32'h0000_0004, "CFG write while busy");
    write_register(CTRL, 32'd4, status);
    if (!(status & ST_ABORTED) || (status & ST_BUSY)) begin
      fail($sformatf("ABORT returned status %h", status));
    end
    link_clean = 1'b0;
    write_register(CTRL, 32'd5, status);
    if (!(status & ST_ERR_STATE) || !(status & ST_ERR_PLL)) begin
      fail($sformatf("refused CLEAR returned status %h", status));
    end
    link_clean = 1'b1;
    write_register(CTRL, 32'd5, status);
    if (status != ST_LOCK) begin
      fail($sformatf("CLEAR after ERR_PLL returned status %h", status));
    end

    // Divider change while idle: EN_ACTIVE drops at once and rises 8 cycles later
    write_register(PLL_CTRL, 32'h0000_010a, status);
    expect_read(PLL_CTRL, 32'h0001_ffff, 32'h0000_010a, "PLL_CTRL right after a divider change");
    repeat (10) @(posedge reg_clk);
    expect_read(PLL_CTRL, 32'h0001_ffff, 32'h0001_010a, "PLL_CTRL after the divider settled");
    wait_core_up();
    expect_read(STATUS, 32'hffff_ffff, ST_LOCK | ST_ABORTED, "STATUS after the divider change");
    write_register(PLL_CTRL, 32'h0000_0109, status);
    wait_core_up();
    write_register(CTRL, 32'd5, status);

    // EN cleared while idle, then commands with the core clock stopped
    write_register(PLL_CTRL, 32'h0000_0009, status);
    repeat (6) @(posedge reg_clk);
    expect_read(STATUS, ST_CORE_DOWN | ST_ABORTED | ST_LOCK, ST_CORE_DOWN | ST_ABORTED, "STATUS with the PLL disabled");
    write_register(CTRL, 32'd3, status);
    if (!(status & ST_ERR_DOWN)) begin
      fail($sformatf("START with the clock stopped returned status %h", status));
    end
    write_register(CTRL, 32'd5, status);
    write_register(CFG, 32'h0000_000c, status);
    expect_read(PLL_CTRL, 32'hffff_ffff, 32'h0000_0009, "PLL_CTRL with EN clear");
    write_register(PLL_CTRL, 32'h0000_0109, status);
    wait_core_up();
    expect_read(STATUS, 32'hffff_ffff, ST_LOCK | ST_ABORTED | ST_ERR_DOWN, "STATUS after the PLL restarted");
    write_register(CTRL, 32'd5, status);

    // Loss of lock in the middle of accesses
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          write_register(CTRL, 32'd2, status);
          // Either refused, or taken and then aborted by the core's reset
          if (!(status & ST_ERR_DOWN) && !(status & ST_BUSY) && !(status & ST_CORE_DOWN)) begin
            fail($sformatf("LOAD_TABLES meeting a loss of lock returned status %h", status));
          end
        end
        begin
          #(1.05 + 0.9 * offset);
          force_unlock = 1'b1;
          #3;
          force_unlock = 1'b0;
        end
      join
      expect_read(STATUS, ST_CORE_DOWN, ST_CORE_DOWN, "STATUS after a loss of lock");
      wait_core_up();
      write_register(CTRL, 32'd4, status);
      write_register(CTRL, 32'd5, status);
      if (status != ST_LOCK) begin
        fail($sformatf("CLEAR after a loss of lock returned status %h", status));
      end
    end

    // reg_rst_n during an access aborts the job and sets ABORTED
    write_register(CTRL, 32'd1, status);
    fork
      begin
        reg_req <= 1'b1;
        reg_we <= 1'b0;
        reg_addr <= STATUS;
        repeat (3) @(posedge reg_clk);
        #0.5;
        reg_rst_n = 1'b0;
        #16;
        reg_rst_n = 1'b1;
        reg_req <= 1'b0;
      end
    join
    @(posedge reg_clk);
    expect_read(STATUS, ST_CORE_DOWN | ST_ABORTED | ST_BUSY, ST_CORE_DOWN | ST_ABORTED, "STATUS after a register reset");
    expect_read(CFG, 32'hffff_ffff, 32'h0000_000c, "CFG after a register reset");
    wait_core_up();
    expect_read(STATUS, 32'hffff_ffff, ST_LOCK | ST_ABORTED, "STATUS once the core is up after a register reset");

    // core_rst_n alone
    write_register(CTRL, 32'd5, status);
    write_register(CTRL, 32'd1, status);
    #0.3;
    core_rst_n = 1'b0;
    #2;
    core_rst_n = 1'b1;
    expect_read(STATUS, ST_CORE_DOWN | ST_ABORTED, ST_CORE_DOWN | ST_ABORTED, "STATUS after core_rst_n");
    wait_core_up();
    expect_read(STATUS, 32'hffff_ffff, ST_LOCK | ST_ABORTED, "STATUS after the core reset");

    $display("%0d accesses, longest %0d reg_clk cycles from reg_req to reg_ack", access_count, max_latency);
    $display("FIGURE reg_latency_max %0d", max_latency);

    // Slow core clocks: the latency bound at low dividers
    for (int divider = 4; divider >= 1; divider--) begin
      write_register(PLL_CTRL, 32'h0000_0100 | divider, status);
      wait_core_up();
      write_register(CTRL, 32'd5, status);
      max_latency = 0;
      for (int count = 0; count < 6; count++) begin
        expect_read(STATUS, ST_CORE_DOWN, 32'h0, $sformatf("STATUS at FBDIV %0d", divider));
        write_register(CFG, 32'h0000_000c, status);
      end
      $display("FBDIV %0d: longest access %0d reg_clk cycles", divider, max_latency);
    end
    write_register(PLL_CTRL, 32'h0000_0109, status);
    wait_core_up();
  endtask

  // Run down_edge: STATUS reads, CLEAR writes and PLL_CTRL writes swept cycle by cycle over the fall of CORE_DOWN
  // An access is decided in the cycle after the edge that registers its request. It falls in the critical cycle when
  // core-down is set in that cycle and clear in the next one, the last cycle of CORE_DOWN. Every returned STATUS must
  // show CORE_DOWN with bits 15:0 = ABORTED alone, or CORE_DOWN clear with the core's status after its reset, never
  // the status held from before. A refused CLEAR must return CORE_DOWN, ERR_DOWN and ABORTED.
  localparam logic [15:0] DOWN_LOW = 16'h0008;
  localparam int KIND_READ = 0;
  localparam int KIND_CLEAR = 1;
  localparam int KIND_PLL = 2;           // PLL_CTRL written with its reset value, which changes nothing
  // Accesses served while the core is down start every 5 reg_clk cycles in Verilator and every 7 in Icarus, which sees
  // reg_ack at the edge one cycle later in the access task. CORE_DOWN falls about 8 cycles after core_rst_n or LOCK
  // rises, so a sweep of 8 cycles hits its last cycle from two starts in Verilator and from one in Icarus. At power-up
  // the run has a single start, one that both hit after reg_rst_n.
  localparam int SWEEP_EIGHTHS = 64;     // first request moved by an eighth of a reg_clk period, over 8 cycles
  localparam int CORE_RESET_CYCLES = 30; // core_rst_n low
  localparam int CORE_START = 1;         // reg_clk cycles from the release of core_rst_n to the first request
  localparam int LOCK_START = 1;         // reg_clk cycles from the rise of LOCK to the first request
  localparam int POWER_OFFSET = 44;      // eighths of a cycle after LOCK_START to the first request at power-up

  logic monitor_request = 1'b0;
  int   monitor_step = 0;
  logic monitor_down_decided;
  logic monitor_down_next;
  int   edge_hits = 0;
  longint lock_cycle = 0;
  longint fall_cycle = 0;

  always @(posedge pll_lock) lock_cycle = reg_cycle;
  always @(negedge core_down) fall_cycle = reg_cycle;

  always @(posedge reg_clk) begin
    if (monitor_step == 1) begin
      monitor_down_decided = core_down;
      monitor_step = 2;
    end else if (monitor_step == 2) begin
      monitor_down_next = core_down;
      monitor_step = 0;
    end
    if (reg_req && !monitor_request) begin
      monitor_step = 1;
    end
    monitor_request = reg_req;
  end

  task automatic check_down_status(input string what, input logic [31:0] value, input logic [15:0] up_status);
    if (value[17] === 1'b1) begin
      if (value[15:0] !== DOWN_LOW) begin
        fail($sformatf("%s: STATUS %h shows CORE_DOWN with bits 15:0 other than ABORTED alone", what, value));
      end
    end else if (value[17] === 1'b0) begin
      if (value[15:0] !== up_status) begin
        fail($sformatf("%s: STATUS %h shows CORE_DOWN clear without the core's status %h", what, value, up_status));
      end
    end else begin
      fail($sformatf("%s: STATUS %h has CORE_DOWN unknown", what, value));
    end
  endtask

  function automatic string kind_name(input int kind);
    return kind == KIND_CLEAR ? "CLEAR" : kind == KIND_PLL ? "PLL_CTRL write" : "read";
  endfunction

  // Access back to back from now until CORE_DOWN has fallen, checking every returned value
  // A CLEAR sweep ends at the first CLEAR that the core takes, the others at the second access with CORE_DOWN clear.
  // up_status is the core's status after its reset, with ABORTED.
  task automatic sweep_fall(input string what, input int kind, input logic [15:0] up_status, inout int hits);
    logic [31:0] value;
    string tag;
    int commands_before;
    int ups = 0;
    bit done = 1'b0;
    bit critical;
    bit clear = kind == KIND_CLEAR;
    for (int count = 0; count < 40 && !done; count++) begin
      commands_before = commands_seen;
      case (kind)
        KIND_CLEAR: access(1'b1, CTRL, 32'd5, value);
        KIND_PLL: access(1'b1, PLL_CTRL, 32'h0000_0109, value);
        default: access(1'b0, STATUS, 32'd0, value);
      endcase
      critical = monitor_down_decided === 1'b1 && monitor_down_next === 1'b0;
      if (critical) begin
        hits++;
        edge_hits++;
      end
      tag = $sformatf("%s, %s %0d", what, kind_name(kind), count);
      if (critical) tag = {tag, " (in the last cycle of CORE_DOWN)"};
      if ($test$plusargs("verbose")) begin
        $display("%s: %h at %0t", tag, value, $realtime);
      end
      if (!clear) begin
        check_down_status(tag, value, up_status);
        if (value[17] === 1'b0) ups++;
        done = ups == 2;
      end else if (commands_seen == commands_before) begin
        if ((value & (ST_CORE_DOWN | ST_ERR_DOWN | 32'hffff)) !== (ST_CORE_DOWN | ST_ERR_DOWN | ST_ABORTED)) begin
          fail($sformatf("%s: refused CLEAR returned STATUS %h, not CORE_DOWN, ERR_DOWN and ABORTED", tag, value));
        end
      end else begin
        if ((value & (ST_CORE_DOWN | ST_ERR_DOWN | 32'hffff)) !== 32'h0) begin
          fail($sformatf("%s: accepted CLEAR returned STATUS %h", tag, value));
        end
        done = 1'b1;
      end
    end
    if (!done) begin
      fail($sformatf("%s: CORE_DOWN never fell", what));
    end
    // The next read shows the core as it is
    access(1'b0, STATUS, 32'd0, value);
    check_down_status({what, ", next read"}, value, clear ? 16'h0000 : up_status);
    if (value[17] !== 1'b0) begin
      fail($sformatf("%s: next read %h shows CORE_DOWN", what, value));
    end
  endtask

  // Start a job that waits, with the given status bits beside BUSY, and read its status so the port holds it
  task automatic start_waiting_job(input logic [15:0] extra);
    logic [31:0] status;
    wait_core_up();
    write_register(CTRL, 32'd5, status);
    write_register(CTRL, 32'd3, status);
    job_status = extra;
    expect_read(STATUS, 32'hffff_ffff, ST_LOCK | ST_BUSY | {16'd0, extra}, "STATUS of the waiting job");
  endtask

  task automatic test_down_edge();
    int hits;
    int power_offset = POWER_OFFSET;
    logic [15:0] extra;
    void'($value$plusargs("power_offset=%d", power_offset));

    // Power-up: the held core status is unknown. Reads from the rise of LOCK, with the first request moved by
    // power_offset eighths of a cycle.
    #40.05;
    checks_on = 1'b1;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    net_rst_n = 1'b1;
    wait (pll_lock === 1'b1);
    repeat (LOCK_START) @(posedge reg_clk);
    #(0.05 + 0.5 * power_offset);
    hits = 0;
    sweep_fall("power-up", KIND_READ, DOWN_LOW, hits);
    $display("power-up: CORE_DOWN fell %0d reg_clk cycles after LOCK rose; first request %0d eighths after cycle %0d, %0d read in the last cycle of CORE_DOWN",
      fall_cycle - lock_cycle, power_offset, LOCK_START, hits);
    if (hits == 0) begin
      fail("power-up: no read fell in the last cycle of CORE_DOWN; POWER_OFFSET must move to a start that the reg_rst_n sweep hits");
    end

    // core_rst_n for 30 cycles during a job waiting in round 1 (BUSY, MASK_LOADED[1])
    for (int kind = KIND_READ; kind <= KIND_PLL; kind++) begin
      hits = 0;
      for (int offset = 0; offset < SWEEP_EIGHTHS; offset++) begin
        start_waiting_job(16'h0200);
        @(posedge reg_clk);
        #0.3;
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge reg_clk);
        #0.3;
        core_rst_n = 1'b1;
        if (core_reset !== 1'b1 || core_down !== 1'b1) begin
          fail("core_rst_n left the core up");
        end
        job_status = '0;
        repeat (CORE_START) @(posedge reg_clk);
        #(0.05 + 0.5 * offset);
        sweep_fall($sformatf("core reset, offset %0d/8", offset), kind, DOWN_LOW, hits);
      end
      $display("core reset: %0d of %0d %s sweeps hit the last cycle of CORE_DOWN", hits, SWEEP_EIGHTHS, kind_name(kind));
      if (hits == 0) begin
        fail($sformatf("core reset: no %s fell in the last cycle of CORE_DOWN", kind_name(kind)));
      end
    end

    // reg_rst_n during a job whose held status is random, then the PLL restarts as at power-up
    for (int kind = KIND_READ; kind <= KIND_PLL; kind++) begin
      hits = 0;
      for (int offset = 0; offset < SWEEP_EIGHTHS; offset++) begin
        extra = 16'($urandom) & 16'hfffe;
        start_waiting_job(extra);
        @(posedge reg_clk);
        #0.3;
        reg_rst_n = 1'b0;
        #16;
        reg_rst_n = 1'b1;
        wait (core_reset === 1'b1);
        job_status = '0;
        if (pll_lock !== 1'b0) begin
          fail("LOCK up before the core reset after reg_rst_n");
        end
        wait (pll_lock === 1'b1);
        repeat (LOCK_START) @(posedge reg_clk);
        #(0.05 + 0.5 * offset);
        sweep_fall($sformatf("reg_rst_n, offset %0d/8", offset), kind, DOWN_LOW, hits);
      end
      $display("reg_rst_n: %0d of %0d %s sweeps hit the last cycle of CORE_DOWN", hits, SWEEP_EIGHTHS, kind_name(kind));
      if (hits == 0) begin
        fail($sformatf("reg_rst_n: no %s fell in the last cycle of CORE_DOWN", kind_name(kind)));
      end
    end
    $display("%0d accesses, %0d in the last cycle of CORE_DOWN", access_count, edge_hits);
  endtask

  // Watchdog
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "main";
    #(name == "down_edge" ? 500000 : 100000);
    fail("watchdog");
    $finish;
  end

  initial begin
    string test_name;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "main";
    $display("register port test %s", test_name);
    if (test_name == "main") test_main();
    else if (test_name == "down_edge") test_down_edge();
    else fail($sformatf("unknown test %s", test_name));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
