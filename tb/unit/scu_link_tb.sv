// Link unit testbench

module scu_link_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks
  logic net_clk = 1'b0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  bit   core_clock_run = 1'b1;

  always #0.5 net_clk = !net_clk;
  always #2.0 reg_clk = !reg_clk;

  initial begin
    forever begin
      #0.444;
      if (core_clock_run) core_clk = 1'b1;
      #0.445;
      core_clk = 1'b0;
    end
  end

  // Resets and PLL status
  logic core_rst_n = 1'b0;
  logic net_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic pll_lock = 1'b1;
  logic pll_en = 1'b1;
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
    .pll_en_q  (pll_en),
    .test_mode (1'b0),
    .reg_reset (reg_reset),
    .net_reset (net_reset),
    .core_reset(core_reset),
    .core_down (core_down)
  );

  // Link
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [127:0] ld_data = '0;
  logic         rs_valid;
  logic         rs_ready = 1'b0;
  logic [127:0] rs_data;
  logic         rs_last;
  logic         tr_poly_valid;
  logic         tr_poly_ready = 1'b0;
  logic [95:0]  tr_poly_data;
  logic         tr_chal_valid = 1'b0;
  logic         tr_chal_ready;
  logic [31:0]  tr_chal_data = '0;
  logic         core_ld_valid;
  logic [127:0] core_ld_data;
  logic         core_ld_pop;
  logic         core_chal_valid;
  logic [31:0]  core_chal_data;
  logic         core_chal_pop;
  logic         core_poly_ready;
  logic         core_poly_push = 1'b0;
  logic [95:0]  core_poly_data = '0;
  logic         core_rs_ready;
  logic         core_rs_push = 1'b0;
  logic [127:0] core_rs_data = '0;
  logic         core_rs_last = 1'b0;
  logic         core_window_open = 1'b0;
  logic [12:0]  core_window_beats = '0;
  logic         core_aborted;
  logic         core_link_clean;
  logic         core_net_reset;

  scu_link dut (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .net_clk          (net_clk),
    .net_reset        (net_reset),
    .net_rst_n        (net_rst_n),
    .core_down        (core_down),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_data          (ld_data),
    .rs_valid         (rs_valid),
    .rs_ready         (rs_ready),
    .rs_data          (rs_data),
    .rs_last          (rs_last),
    .tr_poly_valid    (tr_poly_valid),
    .tr_poly_ready    (tr_poly_ready),
    .tr_poly_data     (tr_poly_data),
    .tr_chal_valid    (tr_chal_valid),
    .tr_chal_ready    (tr_chal_ready),
    .tr_chal_data     (tr_chal_data),
    .core_ld_valid    (core_ld_valid),
    .core_ld_data     (core_ld_data),
    .core_ld_pop      (core_ld_pop),
    .core_chal_valid  (core_chal_valid),
    .core_chal_data   (core_chal_data),
    .core_chal_pop    (core_chal_pop),
    .core_poly_ready  (core_poly_ready),
    .core_poly_push   (core_poly_push),
    .core_poly_data   (core_poly_data),
    .core_rs_ready    (core_rs_ready),
    .core_rs_push     (core_rs_push),
    .core_rs_data     (core_rs_data),
    .core_rs_last     (core_rs_last),
    .core_window_open (core_window_open),
    .core_window_beats(core_window_beats),
    .core_aborted     (core_aborted),
    .core_link_clean  (core_link_clean),
    .core_net_reset   (core_net_reset)
  );

  int errors = 0;
  bit checks_on = 1'b0;
  string test_name;
  int unsigned seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
  endtask

  // Epochs separate jobs: every abort starts a new one, and no beat of an old epoch may reach a newer job
  int unsigned epoch = 0;
  bit host_stall = 1'b0;
  bit core_stall = 1'b0;

  // Engine stand-in: abort flag, CLEAR, abort on a network reset
  logic abort_pulse = 1'b0;
  logic clear_pulse = 1'b0;
  logic clear_taken = 1'b0;
  logic net_reset_seen = 1'b0;
  logic aborted_q;

  always_ff @(posedge core_clk) begin
    net_reset_seen <= core_net_reset;
    clear_taken <= 1'b0;
    if (core_reset) begin
      aborted_q <= 1'b1;
    end else if (abort_pulse || (core_net_reset && !net_reset_seen)) begin
      aborted_q <= 1'b1;
    end else if (clear_pulse && core_link_clean) begin
      aborted_q <= 1'b0;
      clear_taken <= 1'b1;
    end
  end

  assign core_aborted = aborted_q;

  // Core load consumer
  int unsigned core_ld_expected = 0;
  int unsigned core_ld_count = 0;
  logic core_pop_enable = 1'b1;

  always_ff @(posedge core_clk) begin
    core_pop_enable <= core_stall ? ($urandom_range(3) != 0) : 1'b1;
  end

  assign core_ld_pop = core_ld_valid && core_pop_enable;

  always @(posedge core_clk) begin
    if (checks_on && core_ld_valid && core_ld_pop) begin
      if (core_ld_data[127:96] != epoch || core_ld_data[95:64] != core_ld_expected || core_ld_data[63:32] != ~core_ld_expected) begin
        fail($sformatf("load beat epoch %0d index %0d, expected epoch %0d index %0d", core_ld_data[127:96], core_ld_data[95:64], epoch, core_ld_expected));
      end
      core_ld_expected++;
      core_ld_count++;
    end
  end

  // Host load producer
  int unsigned host_ld_next = 0;
  int unsigned host_ld_left = 0;
  bit host_withdraw = 1'b0;

  always @(posedge net_clk) begin
    bit taken;
    taken = ld_valid && ld_ready;
    if (taken) begin
      host_ld_next++;
      host_ld_left--;
    end
    if (host_withdraw) begin
      ld_valid <= 1'b0;
    end else if (!ld_valid || taken) begin
      if (host_ld_left > 0 && !(host_stall && $urandom_range(3) == 0)) begin
        ld_valid <= 1'b1;
        ld_data <= {epoch, host_ld_next, ~host_ld_next, 32'h5a5a_0000};
      end else begin
        ld_valid <= 1'b0;
      end
    end
  end

  // Host transcript and result side
  int unsigned poly_taken = 0;
  int unsigned chal_owed = 0;
  int unsigned chal_sent = 0;
  int unsigned rs_taken = 0;
  bit after_clear = 1'b0;
  bit poly_hold = 1'b0;
  bit rs_hold = 1'b0;
  bit rs_take_one = 1'b0;

  always @(posedge net_clk) begin
    tr_poly_ready <= poly_hold ? 1'b0 : host_stall ? ($urandom_range(1) == 0) : 1'b1;
    // Hold rs_ready again after a single beat, so that the beat behind it stays offered
    if (rs_take_one && rs_valid && rs_ready) begin
      rs_take_one = 1'b0;
      rs_hold = 1'b1;
    end
    rs_ready <= rs_hold ? 1'b0 : host_stall ? ($urandom_range(1) == 0) : 1'b1;
    if (tr_poly_valid && tr_poly_ready) begin
      if (after_clear && tr_poly_data[95:64] != epoch) begin
        fail($sformatf("round polynomial of epoch %0d taken in epoch %0d", tr_poly_data[95:64], epoch));
      end
      if (tr_poly_data[95:64] == epoch) begin
        if (tr_poly_data[63:32] != poly_taken) begin
          fail($sformatf("round polynomial %0d, expected %0d", tr_poly_data[63:32], poly_taken));
        end
        poly_taken++;
        chal_owed++;
      end
    end
    if (rs_valid && rs_ready) begin
      if (after_clear && rs_data[127:96] != epoch) begin
        fail($sformatf("result beat of epoch %0d taken in epoch %0d", rs_data[127:96], epoch));
      end
      if (rs_data[127:96] == epoch) begin
        if (rs_data[95:64] != rs_taken || rs_last != (rs_taken == 1)) begin
          fail($sformatf("result beat %0d last %0d out of order", rs_data[95:64], rs_last));
        end
        rs_taken++;
      end
    end
    if (tr_chal_valid && tr_chal_ready) begin
      chal_sent++;
    end
    if (host_withdraw) begin
      tr_chal_valid <= 1'b0;
    end else if (!tr_chal_valid || tr_chal_ready) begin
      if (chal_owed > chal_sent) begin
        tr_chal_valid <= 1'b1;
        tr_chal_data <= {epoch[15:0], 16'(chal_sent)};
      end else begin
        tr_chal_valid <= 1'b0;
      end
    end
  end

  // Engine rounds: push a polynomial, wait for its challenge, then push two result beats
  int unsigned job_rounds = 0;
  int unsigned core_round = 0;
  int unsigned core_rs_sent = 0;
  int unsigned core_rs_limit = 2;
  bit core_waiting = 1'b0;
  bit job_run = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset || aborted_q || !job_run) begin
      core_poly_push <= 1'b0;
      core_rs_push <= 1'b0;
      core_waiting <= 1'b0;
    end else begin
      if (core_poly_push && core_poly_ready) begin
        core_poly_push <= 1'b0;
        core_waiting <= 1'b1;
      end
      if (core_rs_push && core_rs_ready) begin
        core_rs_sent++;
        core_rs_push <= 1'b0;
      end
      if (core_chal_valid && core_chal_pop) begin
        if (core_chal_data != {epoch[15:0], 16'(core_round)}) begin
          fail($sformatf("challenge %h, expected round %0d", core_chal_data, core_round));
        end
        core_round++;
        core_waiting <= 1'b0;
      end else if (!core_waiting && !core_poly_push && core_round < job_rounds) begin
        core_poly_push <= 1'b1;
        core_poly_data <= {epoch, core_round, 32'h0bad_cafe};
      end else if (core_round == job_rounds && !core_rs_push && core_rs_sent < core_rs_limit && !(core_rs_push && core_rs_ready)) begin
        core_rs_push <= 1'b1;
        core_rs_data <= {epoch, core_rs_sent, 64'h1234_5678_9abc_def0};
        core_rs_last <= core_rs_sent == 1;
      end
    end
  end

  assign core_chal_pop = core_chal_valid && core_pop_enable;

  // Port rules that hold in every cycle
  logic         rs_hold_valid = 1'b0;
  logic [128:0] rs_hold_data;
  logic         poly_hold_valid = 1'b0;
  logic [95:0]  poly_hold_data;
  int           core_down_net_cycles = 0;

  // No control output is unknown once the resets have acted (four-state simulators only)
  always @(posedge net_clk) begin
    if (checks_on && (^{ld_ready, tr_chal_ready, rs_valid, tr_poly_valid, core_down, net_reset}) === 1'bx) begin
      fail($sformatf("a network control output is unknown (%b%b%b%b%b%b)", ld_ready, tr_chal_ready, rs_valid, tr_poly_valid, core_down, net_reset));
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && !core_down && (^{core_reset, core_ld_valid, core_chal_valid, core_poly_ready, core_rs_ready,
                                          core_link_clean, core_net_reset}) === 1'bx) begin
      fail("a core control output is unknown");
    end
  end

  always @(posedge net_clk) begin
    if (checks_on) begin
      if (!net_rst_n && (ld_ready || tr_chal_ready || rs_valid || tr_poly_valid)) begin
        fail($sformatf("a port is active while net_rst_n is low (%b%b%b%b)", ld_ready, tr_chal_ready, rs_valid, tr_poly_valid));
      end
      if (ld_ready && (net_reset || core_reset)) begin
        fail("ld_ready while the logic behind it is in reset");
      end
      if (tr_chal_ready && (net_reset || core_reset)) begin
        fail("tr_chal_ready while the logic behind it is in reset");
      end
      if (core_down_net_cycles >= 3 && (ld_ready || tr_chal_ready)) begin
        fail("the network side is still open three cycles after core-down");
      end
      if (rs_hold_valid && net_rst_n && (!rs_valid || {rs_last, rs_data} != rs_hold_data)) begin
        fail("an offered result beat changed before it was taken");
      end
      if (poly_hold_valid && net_rst_n && (!tr_poly_valid || tr_poly_data != poly_hold_data)) begin
        fail("an offered round polynomial changed before it was taken");
      end
      if (core_down_net_cycles >= 3 && tr_poly_valid && !poly_hold_valid) begin
        fail("a new round polynomial is offered after core-down");
      end
      if (core_down_net_cycles >= 3 && rs_valid && !rs_hold_valid) begin
        fail("a new result beat is offered after core-down");
      end
    end
    core_down_net_cycles <= core_down ? core_down_net_cycles + 1 : 0;
    rs_hold_valid <= rs_valid && !rs_ready;
    rs_hold_data <= {rs_last, rs_data};
    poly_hold_valid <= tr_poly_valid && !tr_poly_ready;
    poly_hold_data <= tr_poly_data;
  end

  // A side may move its pointers to zero only while the other side is flushing and ignores them
  always @(posedge net_clk) begin
    if (checks_on && dut.net_clear && !dut.core_busy
        && (dut.u_load.u_fifo.write_binary != 0 || dut.u_transcript.u_chal_fifo.write_binary != 0
            || dut.u_transcript.u_poly_fifo.read_binary != 0 || dut.u_result.u_fifo.read_binary != 0)) begin
      fail("network pointers cleared while the core side uses them");
    end
  end

  always @(posedge core_clk) begin
    if (checks_on && dut.core_clear && !dut.net_busy
        && (dut.u_load.u_fifo.read_binary != 0 || dut.u_transcript.u_chal_fifo.read_binary != 0
            || dut.u_transcript.u_poly_fifo.write_binary != 0 || dut.u_result.u_fifo.write_binary != 0)) begin
      fail("core pointers cleared while the network side uses them");
    end
  end

  // Test steps
  task automatic net_cycles(input int count);
    repeat (count) @(posedge net_clk);
  endtask

  function automatic bit condition_met(input int condition);
    case (condition)
      0: return core_down;
      1: return !core_down;
      2: return !core_down && !core_reset;
      default: return tr_poly_valid;
    endcase
  endfunction

  localparam int CORE_DOWN = 0;
  localparam int CORE_DOWN_CLEAR = 1;
  localparam int CORE_UP = 2;
  localparam int POLY_OFFERED = 3;

  task automatic wait_until(input string what, input int limit_ns, input int condition);
    int waited = 0;
    while (!condition_met(condition)) begin
      @(posedge net_clk);
      waited++;
      if (waited > limit_ns) begin
        fail($sformatf("timed out waiting for %s", what));
        return;
      end
    end
  endtask

  task automatic wait_results(input string what, input int count);
    int waited = 0;
    while (rs_taken < count) begin
      @(posedge net_clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("timed out waiting for %s", what));
        return;
      end
    end
  endtask

  task automatic open_window(input int beats);
    @(posedge core_clk);
    core_window_open <= 1'b1;
    core_window_beats <= 13'(beats);
    @(posedge core_clk);
    core_window_open <= 1'b0;
  endtask

  task automatic abort_job();
    @(posedge core_clk);
    abort_pulse <= 1'b1;
    @(posedge core_clk);
    abort_pulse <= 1'b0;
  endtask

  // Drain after an abort: take offered beats, withdraw held ones, CLEAR until it is taken, then start a new epoch
  task automatic recover();
    int tries = 0;
    logic taken;
    job_run = 1'b0;
    host_withdraw = 1'b1;
    after_clear = 1'b0;
    host_stall = 1'b0;
    taken = 1'b0;
    while (!taken) begin
      @(posedge core_clk);
      clear_pulse <= 1'b1;
      @(posedge core_clk);
      clear_pulse <= 1'b0;
      @(posedge core_clk);
      taken = clear_taken || !aborted_q;
      tries++;
      if (tries > 3000) begin
        fail("CLEAR was never accepted");
        return;
      end
    end
    epoch++;
    after_clear = 1'b1;
    host_withdraw = 1'b0;
    host_ld_next = 0;
    host_ld_left = 0;
    core_ld_expected = 0;
    poly_taken = 0;
    chal_owed = 0;
    chal_sent = 0;
    rs_taken = 0;
    core_round = 0;
    core_rs_sent = 0;
    $display("recovered after %0d CLEAR attempts, epoch %0d", tries, epoch);
  endtask

  // One load of the given length
  int load_first_take;
  int load_last_take;

  task automatic run_load(input int beats, input bit stalls, output int net_cycles_taken);
    int start_count;
    int cycles = 0;
    load_first_take = -1;
    load_last_take = -1;
    host_stall = stalls;
    core_stall = stalls;
    start_count = core_ld_count;
    host_ld_left = beats;
    open_window(beats);
    while (core_ld_count - start_count < beats) begin
      @(posedge net_clk);
      cycles++;
      if (ld_valid && ld_ready) begin
        if (load_first_take < 0) load_first_take = cycles;
        load_last_take = cycles;
      end
      if (cycles > beats * 8 + 200) begin
        fail($sformatf("load stalled after %0d of %0d beats", core_ld_count - start_count, beats));
        break;
      end
    end
    net_cycles_taken = cycles;
    repeat (20) @(posedge net_clk);
    if (ld_ready) begin
      fail("ld_ready is still high after the window");
    end
    host_stall = 1'b0;
    core_stall = 1'b0;
  endtask

  task automatic start_job(input int rounds);
    job_rounds = rounds;
    poly_taken = 0;
    chal_owed = 0;
    chal_sent = 0;
    rs_taken = 0;
    core_round = 0;
    core_rs_sent = 0;
    job_run = 1'b1;
  endtask

  // One job of the given number of rounds
  task automatic run_job(input int rounds, input bit stalls);
    int cycles = 0;
    host_stall = stalls;
    core_stall = stalls;
    start_job(rounds);
    while (rs_taken < 2) begin
      @(posedge net_clk);
      cycles++;
      if (cycles > 200 * rounds + 400) begin
        fail($sformatf("job stalled at round %0d, %0d results", poly_taken, rs_taken));
        break;
      end
    end
    if (poly_taken != rounds) begin
      fail($sformatf("%0d round polynomials taken for %0d rounds", poly_taken, rounds));
    end
    job_run = 1'b0;
    host_stall = 1'b0;
    core_stall = 1'b0;
  endtask

  task automatic start_up();
    core_rst_n <= 1'b0;
    net_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    #40;
    reg_rst_n <= 1'b1;
    net_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    checks_on = 1'b1;
    wait_until("core-down to clear", 2000, CORE_DOWN_CLEAR);
    recover();
  endtask


  // Tests
  task automatic test_load();
    int cycles;
    run_load(4096, 1'b0, cycles);
    $display("load of 4096 beats at full rate: %0d net_clk cycles", cycles);
    if (cycles > 4096 + 40) begin
      fail($sformatf("load did not run at one beat per net_clk cycle (%0d cycles)", cycles));
    end
    $display("FIGURE load_cycles %0d", cycles);
    $display("FIGURE load_take_cycles %0d", load_last_take - load_first_take + 1);
    if (load_last_take - load_first_take + 1 != 4096) begin
      fail($sformatf("ld_ready fell during the full-rate load (4096 beats in %0d cycles)", load_last_take - load_first_take + 1));
    end
    run_load(1500, 1'b1, cycles);
    $display("load of 1500 beats with random stalls: %0d net_clk cycles", cycles);
    run_load(12, 1'b0, cycles);
    if (core_ld_count != 4096 + 1500 + 12) begin
      fail($sformatf("%0d load beats reached the core", core_ld_count));
    end
  endtask

  task automatic test_transcript();
    run_job(12, 1'b0);
    $display("job of 12 rounds done");
    run_job(12, 1'b1);
    $display("job of 12 rounds with stalls done");
  endtask

  // An ABORT in each of several cycles of a load and of a round
  task automatic test_abort();
    int cycles;
    for (int offset = 0; offset < 24; offset += 3) begin
      host_ld_left = 400;
      host_stall = offset % 2 == 1;
      core_stall = offset % 2 == 1;
      open_window(400);
      net_cycles(30 + offset);
      abort_job();
      net_cycles(6);
      if (ld_ready) begin
        fail("ld_ready is high after ABORT");
      end
      recover();
      run_load(64, 1'b0, cycles);
    end
    $display("abort in a load passed");

    // ABORT while a round polynomial is offered and not taken
    for (int offset = 0; offset < 6; offset++) begin
      host_stall = 1'b0;
      start_job(12);
      poly_hold = 1'b1;
      wait_until("a round polynomial", 2000, POLY_OFFERED);
      net_cycles(offset);
      abort_job();
      net_cycles(10);
      if (!tr_poly_valid) begin
        fail("the offered round polynomial was withdrawn by ABORT");
      end
      if (core_link_clean) begin
        fail("link reports clean while a round polynomial is offered");
      end
      poly_hold = 1'b0;
      net_cycles(10);
      if (tr_chal_ready) begin
        fail("tr_chal_ready is high while aborted");
      end
      recover();
      run_job(3, 1'b0);
    end
    $display("abort with an offered round polynomial passed");

    // ABORT after a job has finished, with its first result beat offered and not taken
    for (int offset = 0; offset < 4; offset++) begin
      rs_hold = 1'b1;
      start_job(2);
      while (!(rs_valid && core_rs_sent == 2)) @(posedge net_clk);
      net_cycles(offset);
      abort_job();
      net_cycles(12);
      if (!rs_valid || rs_last) begin
        fail("the offered first result beat was withdrawn by ABORT");
      end
      if (core_link_clean) begin
        fail("link reports clean while a result beat is offered");
      end

      // take the first beat alone and expect the second behind it
      rs_take_one = 1'b1;
      rs_hold = 1'b0;
      wait_results("the first kept result beat", 1);
      net_cycles(12);
      if (!rs_valid || !rs_last) begin
        fail("the finished job's second result beat was not offered after ABORT");
      end
      if (core_link_clean) begin
        fail("link reports clean before the second result beat is taken");
      end
      rs_hold = 1'b0;
      wait_results("the second kept result beat", 2);
      recover();
      run_job(4, 1'b0);
    end
    $display("abort after a finished job passed");

    // ABORT with the next job's first result beat queued behind a finished job's two
    // Both jobs run in one epoch, so a kept beat of the second shows as a beat out of order.
    for (int offset = 0; offset < 4; offset++) begin
      rs_hold = 1'b1;
      start_job(2);
      while (!(rs_valid && core_rs_sent == 2)) @(posedge net_clk);
      core_rs_limit = 1;
      start_job(2);
      while (core_rs_sent != 1) @(posedge net_clk);
      net_cycles(offset);
      abort_job();
      net_cycles(12);
      rs_hold = 1'b0;
      wait_results("the finished job's result beats", 2);
      net_cycles(20);
      if (rs_valid || rs_taken != 2) begin
        fail($sformatf("%0d result beats taken, a beat of the aborted job offered: %b", rs_taken, rs_valid));
      end
      core_rs_limit = 2;
      recover();
      run_job(4, 1'b0);
    end
    $display("abort with a result beat of the aborted job queued passed");
  endtask

  // reg_rst_n for its minimum length: the PLL stops with it, as its enable drops
  task automatic test_reg_reset();
    int cycles;
    for (int offset = 0; offset < 6; offset++) begin
      host_ld_left = 300;
      open_window(300);
      start_job(12);
      host_stall = 1'b1;
      net_cycles(25 + 9 * offset);
      #(0.05 + 0.4 * offset);
      reg_rst_n <= 1'b0;
      #6;
      pll_en <= 1'b0;
      pll_lock <= 1'b0;
      core_clock_run = 1'b0;
      #10;
      reg_rst_n <= 1'b1;
      #40;
      pll_en <= 1'b1;
      #200;
      core_clock_run = 1'b1;
      @(posedge core_clk);
      pll_lock <= 1'b1;
      wait_until("core up", 2000, CORE_UP);
      if (!aborted_q) begin
        fail("the core left a register reset without ABORTED");
      end
      recover();
      run_load(32, 1'b0, cycles);
      run_job(2, 1'b0);
    end
    $display("register reset in a load and a job passed");
  endtask

  // net_rst_n for its minimum length in several cycles of a load and of a job
  task automatic test_net_reset();
    int cycles;
    for (int offset = 0; offset < 16; offset++) begin
      host_ld_left = 300;
      open_window(300);
      net_cycles(20 + offset);
      #(0.05 + 0.1 * offset);
      net_rst_n <= 1'b0;
      #4;
      net_rst_n <= 1'b1;
      net_cycles(4);
      if (!aborted_q) begin
        fail("a network reset did not abort the job");
      end
      recover();
      run_load(32, 1'b0, cycles);
    end
    for (int offset = 0; offset < 16; offset++) begin
      start_job(12);
      host_stall = 1'b1;
      net_cycles(10 + 3 * offset);
      #0.05;
      net_rst_n <= 1'b0;
      #4;
      net_rst_n <= 1'b1;
      recover();
      run_job(2, 1'b0);
    end
    $display("network reset in a load and a job passed");
  endtask

  // core_rst_n for 2 ns in several cycles of a load and of a job
  task automatic test_core_reset();
    int cycles;
    for (int offset = 0; offset < 12; offset++) begin
      host_ld_left = 300;
      open_window(300);
      net_cycles(20 + offset);
      #(0.05 + 0.3 * offset);
      core_rst_n <= 1'b0;
      #2;
      core_rst_n <= 1'b1;
      wait_until("core-down", 100, CORE_DOWN);
      wait_until("core up", 2000, CORE_UP);
      recover();
      run_load(32, 1'b0, cycles);
    end
    for (int offset = 0; offset < 12; offset++) begin
      start_job(12);
      host_stall = 1'b1;
      net_cycles(10 + 5 * offset);
      #0.05;
      core_rst_n <= 1'b0;
      #2;
      core_rst_n <= 1'b1;
      wait_until("core-down", 100, CORE_DOWN);
      wait_until("core up", 2000, CORE_UP);
      recover();
      run_job(2, 1'b0);
    end
    $display("core reset in a load and a job passed");
  endtask

  // Loss of lock with the core clock stopped, in a load and in a job
  task automatic test_clock_stop();
    int cycles;
    for (int offset = 0; offset < 6; offset++) begin
      host_ld_left = 300;
      open_window(300);
      start_job(12);
      host_stall = 1'b1;
      net_cycles(25 + 7 * offset);
      pll_lock <= 1'b0;
      core_clock_run = 1'b0;
      #(100 + 13 * offset);
      core_clock_run = 1'b1;
      @(posedge core_clk);
      pll_lock <= 1'b1;
      wait_until("core up", 2000, CORE_UP);
      recover();
      run_load(32, 1'b0, cycles);
      run_job(2, 1'b0);
    end
    $display("clock stop in a load and a job passed");
  endtask

  // Network reset together with a core reset
  task automatic test_both_resets();
    int cycles;
    for (int offset = 0; offset < 8; offset++) begin
      host_ld_left = 300;
      open_window(300);
      net_cycles(20 + offset);
      core_rst_n <= 1'b0;
      #(0.05 + 0.5 * offset);
      net_rst_n <= 1'b0;
      #4;
      core_rst_n <= 1'b1;
      net_rst_n <= 1'b1;
      wait_until("core up", 2000, CORE_UP);
      recover();
      run_load(32, 1'b0, cycles);
      run_job(2, 1'b0);
    end
    $display("network and core reset together passed");
  endtask

  // Watchdog
  initial begin
    #200000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "load";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("link test %s", test_name);
    start_up();
    if (test_name == "load") test_load();
    else if (test_name == "transcript") test_transcript();
    else if (test_name == "abort") test_abort();
    else if (test_name == "net_reset") test_net_reset();
    else if (test_name == "core_reset") test_core_reset();
    else if (test_name == "clock_stop") test_clock_stop();
    else if (test_name == "both_resets") test_both_resets();
    else if (test_name == "reg_reset") test_reg_reset();
    else fail("unknown test");
    net_cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
