// Result FIFO testbench across jobs

module scu_top_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case files
  localparam int JOBS = 16;
  localparam int TABLE_WORDS = 15616;
  localparam int ROUNDS = 12;
  localparam int REPETITIONS = 5;

  // cases of the runs: n = 4 with q = 0, n = 6 with q = 1, n = 4 with q = 3, n = 5 with q = 4
  localparam int FIRST_JOB = 10;
  localparam int SECOND_JOB = 11;
  localparam int LAST_JOB = 8;
  localparam int IDLE_JOB = 12;
  localparam int HELD_ROUND = 1;

  // register map
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_CFG = 6'd2;
  localparam logic [5:0] REG_STATUS = 6'd3;

  // commands
  localparam int CMD_LOAD_MASK = 1;
  localparam int CMD_LOAD_TABLES = 2;
  localparam int CMD_START = 3;
  localparam int CMD_ABORT = 4;
  localparam int CMD_CLEAR = 5;

  // status bits
  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] WAITING = 32'h0000_0002;
  localparam logic [31:0] DONE = 32'h0000_0004;
  localparam logic [31:0] ABORTED = 32'h0000_0008;
  localparam logic [31:0] ERR_STATE = 32'h0000_0010;
  localparam logic [31:0] ERR_CONFIG = 32'h0000_0020;
  localparam logic [31:0] TABLES_LOADED = 32'h0000_0080;
  localparam logic [31:0] LOCK = 32'h0001_0000;
  localparam logic [31:0] CORE_DOWN = 32'h0002_0000;
  localparam logic [31:0] ERR_DOWN = 32'h0004_0000;
  localparam logic [31:0] ERR_PLL = 32'h0008_0000;
  localparam logic [31:0] ERRORS = ERR_STATE | ERR_CONFIG | ERR_DOWN | ERR_PLL;
  localparam logic [31:0] STATUS_BITS = 32'h000F_1FBF;
  localparam logic [31:0] ACCEPT = 32'h0;

  // clocks and limits, in ns
  localparam real REF_HALF = 4.0;
  localparam real NET_HALF = 0.5;
  localparam real REG_HALF = 2.0;
  localparam real NET_DRIVE = 0.1;
  localparam real REG_DRIVE = 0.5;
  localparam int REG_ACK_LIMIT = 24;

  // ports
  logic ref_clk;
  logic net_clk;
  logic reg_clk;
  logic core_rst_n;
  logic net_rst_n;
  logic reg_rst_n;
  logic ld_valid;
  logic ld_ready;
  logic [127:0] ld_data;
  logic rs_valid;
  logic rs_ready;
  logic [127:0] rs_data;
  logic rs_last;
  logic tr_poly_valid;
  logic tr_poly_ready;
  logic [95:0] tr_poly_data;
  logic tr_chal_valid;
  logic tr_chal_ready;
  logic [31:0] tr_chal_data;
  logic reg_req;
  logic reg_we;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  scu_top dut (
    .ref_clk(ref_clk),
    .net_clk(net_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .net_rst_n(net_rst_n),
    .reg_rst_n(reg_rst_n),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(rs_data),
    .rs_last(rs_last),
    .tr_poly_valid(tr_poly_valid),
    .tr_poly_ready(tr_poly_ready),
    .tr_poly_data(tr_poly_data),
    .tr_chal_valid(tr_chal_valid),
    .tr_chal_ready(tr_chal_ready),
    .tr_chal_data(tr_chal_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // expected values from tests/gen_cases.py
  logic [31:0] job_words [0:JOBS-1];
  logic [127:0] mask_words [0:REPETITIONS*ROUNDS-1];
  logic [127:0] table_words [0:TABLE_WORDS-1];
  logic [31:0] challenge_words [0:JOBS*ROUNDS-1];
  logic [95:0] poly_words [0:JOBS*ROUNDS-1];
  logic [127:0] result_words [0:JOBS*2-1];
  int table_base [JOBS];

  // run state
  string test_name;
  int seed;
  int errors;
  int unsigned random_state;
  real watchdog_ns;
  bit checks_on;
  logic [31:0] last_status;
  logic [4:0] masks_loaded;
  logic reg_ack_previous;

  // network side state
  logic [127:0] ld_queue [$];
  logic [31:0] chal_queue [$];
  logic [128:0] rs_expected [$];
  int ld_owed;
  bit job_active;
  int job_index;
  int job_n;
  int poly_count;
  int chal_count;
  int poly_take_limit;
  bit rs_ready_on;
  int rs_take_limit;
  bit link_closed;
  int results_taken;
  int loads_taken;
  logic rs_valid_q;
  logic rs_take_q;
  logic rs_last_q;
  logic [127:0] rs_data_q;
  logic poly_valid_q;
  logic poly_take_q;
  logic [95:0] poly_data_q;

  // ---------------------------------------------------------------------------
  // reporting

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, message);
    if (errors >= 20) begin
      finish_run();
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // xorshift, seeded from +seed
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ---------------------------------------------------------------------------
  // job cases

  function automatic int job_log_size(input int job);
    return int'(job_words[job][3:0]);
  endfunction

  function automatic int job_repetition(input int job);
    return int'(job_words[job][10:8]);
  endfunction

  function automatic logic [31:0] mask_bit(input int repetition);
    return 32'h0000_0100 << repetition;
  endfunction

  function automatic logic [31:0] mask_status();
    return {19'd0, masks_loaded, 8'd0};
  endfunction

  function automatic logic [128:0] result_beat(input int job, input int beat);
    return {beat == 1, result_words[job*2 + beat]};
  endfunction

  function automatic void load_cases();
    int base;
    $readmemh("tests/cases/jobs.hex", job_words);
    $readmemh("tests/cases/masks.hex", mask_words);
    $readmemh("tests/cases/tables.hex", table_words);
    $readmemh("tests/cases/challenges.hex", challenge_words);
    $readmemh("tests/cases/polys.hex", poly_words);
    $readmemh("tests/cases/results.hex", result_words);
    base = 0;
    for (int job = 0; job < JOBS; job++) begin
      table_base[job] = base;
      base += 1 << job_log_size(job);
    end
    if (base != TABLE_WORDS || $isunknown(table_words[TABLE_WORDS-1]) || $isunknown(result_words[JOBS*2-1])) begin
      fail("case files not read");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // register port

  always @(posedge reg_clk) begin : register_monitor
    if (checks_on && reg_rst_n && reg_ack && !reg_ack_previous && !reg_req) begin
      fail("reg_ack rose without reg_req");
    end
    reg_ack_previous = reg_ack;
  end

  function automatic void observe_status(input logic [31:0] status);
    if ($isunknown(status)) begin
      fail($sformatf("STATUS has unknown bits: %h", status));
      return;
    end
    if ((status & ~STATUS_BITS) != 0) begin
      fail($sformatf("STATUS %h sets undefined bits", status));
    end
    last_status = status;
  endfunction

  // One process drives every access, so that each call site stays small.
  int access_requests = 0;
  int access_served = 0;
  bit access_write;
  bit access_chained;
  logic [5:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_rdata;
  realtime access_start;
  realtime port_free_edge;

  always begin : access_service
    int cycles;
    wait (access_requests != access_served);

    // wait for reg_ack low, unless the last access has just seen it fall
    if (!access_chained) begin
      @(posedge reg_clk);
      while (reg_ack) begin
        @(posedge reg_clk);
      end
      port_free_edge = $realtime;
    end

    // request
    #(REG_DRIVE);
    access_start = $realtime;
    reg_req = 1'b1;
    reg_we = access_write;
    reg_addr = access_address;
    reg_wdata = access_data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles <= REG_ACK_LIMIT + 8);
    if (!reg_ack) begin
      fail($sformatf("access to register %0d never acknowledged", access_address));
    end else if (cycles > REG_ACK_LIMIT + 1) begin
      fail($sformatf("access to register %0d acknowledged after %0d reg_clk cycles", access_address, cycles));
    end
    access_rdata = reg_rdata;

    // release
    #(REG_DRIVE);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = random_word();
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack && cycles <= REG_ACK_LIMIT + 8);
    if (reg_ack) begin
      fail("reg_ack never fell");
    end
    port_free_edge = $realtime;
    access_served = access_requests;
  end

  // A chained access raises reg_req in the first reg_clk cycle after the one in which reg_ack was seen low.
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data, input bit chained,
                            output logic [31:0] rdata);
    int ticket;
    access_write = write;
    access_address = address;
    access_data = data;
    access_chained = chained;
    access_requests++;
    ticket = access_requests;
    wait (access_served == ticket);
    rdata = access_rdata;
    if ($isunknown(rdata)) begin
      fail($sformatf("access to register %0d returned %h", address, rdata));
    end else if (write || address == REG_STATUS) begin
      observe_status(rdata);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_access(1'b0, REG_STATUS, 32'h0, 1'b0, status);
  endtask

  task automatic write_cfg(input int log_size, input int repetition);
    logic [31:0] status;
    reg_access(1'b1, REG_CFG, (32'(repetition) << 8) | 32'(log_size), 1'b0, status);
  endtask

  // Check a command's outcome: ACCEPT, or the error bit that must refuse it
  function automatic void check_command(input int code, input logic [31:0] refusal, input logic [31:0] errors_before,
                                        input logic [31:0] status);
    if (refusal == ACCEPT) begin
      if ((status & ERRORS & ~errors_before) != 0) begin
        fail($sformatf("command %0d refused: STATUS %h", code, status));
      end
    end else begin
      if ((status & refusal) == 0) begin
        fail($sformatf("command %0d not refused with STATUS bit %h: STATUS %h", code, refusal, status));
      end
      if ((status & ERRORS & ~errors_before & ~refusal) != 0) begin
        fail($sformatf("command %0d refused with other error bits too: STATUS %h", code, status));
      end
    end
  endfunction

  task automatic command(input int code, input logic [31:0] refusal, output logic [31:0] status);
    logic [31:0] errors_before;
    errors_before = last_status & ERRORS;
    reg_access(1'b1, REG_CTRL, 32'(code) | (random_word() & 32'hFFFF_FFF8), 1'b0, status);
    check_command(code, refusal, errors_before, status);
  endtask

  task automatic expect_status(input logic [31:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status !== value) begin
      fail($sformatf("%s: STATUS %h, expected %h", what, status, value));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what,
                             output logic [31:0] status);
    int reads;
    reads = 0;
    read_status(status);
    while ((status & mask) != value && reads < limit) begin
      repeat (4) @(posedge reg_clk);
      read_status(status);
      reads++;
    end
    if ((status & mask) != value) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // network side: sample every port at the net_clk edge, drive 100 ps later

  always @(posedge net_clk) begin : network_side
    logic ld_take;
    logic poly_take;
    logic chal_take;
    logic rs_take;
    logic poly_new;
    logic rs_new;
    logic [95:0] poly_expected;
    logic [127:0] discard_beat;
    logic [31:0] discard_challenge;
    logic [128:0] head;
    logic [3:0] handshake;

    ld_take = ld_valid && ld_ready;
    poly_take = tr_poly_valid && tr_poly_ready;
    chal_take = tr_chal_valid && tr_chal_ready;
    rs_take = rs_valid && rs_ready;
    rs_new = rs_valid && !(rs_valid_q && !rs_take_q);
    poly_new = tr_poly_valid && !(poly_valid_q && !poly_take_q);

    if (checks_on) begin
      // handshake rules
      handshake = {ld_ready, tr_chal_ready, rs_valid, tr_poly_valid};
      if ($isunknown(handshake)) begin
        fail($sformatf("unknown handshake output: ld_ready %b tr_chal_ready %b rs_valid %b tr_poly_valid %b", ld_ready,
                       tr_chal_ready, rs_valid, tr_poly_valid));
      end
      if (rs_valid_q && !rs_take_q && (!rs_valid || rs_data !== rs_data_q || rs_last !== rs_last_q)) begin
        fail("rs beat withdrawn or changed before it was taken");
      end
      if (poly_valid_q && !poly_take_q && (!tr_poly_valid || tr_poly_data !== poly_data_q)) begin
        fail("tr_poly beat withdrawn or changed before it was taken");
      end
      if (ld_ready && (link_closed || ld_owed <= 0)) begin
        fail($sformatf("ld_ready high with %0d load beats owed, ABORTED %b", ld_owed, link_closed));
      end
      if (tr_chal_ready && (link_closed || !job_active || chal_count >= poly_count)) begin
        fail($sformatf("tr_chal_ready high with no round polynomial to answer (%0d taken, %0d answered, ABORTED %b)",
                       poly_count, chal_count, link_closed));
      end

      // offers in turn
      if (rs_new) begin
        if (rs_expected.size() == 0) begin
          fail($sformatf("result beat offered out of turn: rs_data %h rs_last %b", rs_data, rs_last));
        end else begin
          head = rs_expected[0];
          if ({rs_last, rs_data} !== head) begin
            fail($sformatf("result beat offered: rs_data %h rs_last %b, expected %h rs_last %b", rs_data, rs_last,
                           head[127:0], head[128]));
          end
        end
      end
      if (poly_new && !(job_active && poly_count < job_n && chal_count == poly_count)) begin
        fail($sformatf("round polynomial offered out of turn: %h (job %0d, %0d taken, %0d answered, active %b)",
                       tr_poly_data, job_index, poly_count, chal_count, job_active));
      end
    end

    // load beat taken
    if (ld_take) begin
      loads_taken++;
      ld_owed--;
      if (ld_queue.size() > 0) begin
        discard_beat = ld_queue.pop_front();
      end
    end

    // round polynomial taken, answered while the job runs
    if (poly_take) begin
      if (poly_count >= job_n) begin
        fail($sformatf("extra round polynomial taken: %h", tr_poly_data));
      end else begin
        poly_expected = poly_words[job_index*ROUNDS + poly_count];
        if (tr_poly_data !== poly_expected) begin
          fail($sformatf("job %0d round %0d: tr_poly_data %h, expected %h", job_index, poly_count + 1, tr_poly_data,
                         poly_expected));
        end
        poly_count++;
        if (job_active) begin
          chal_queue.push_back(challenge_words[job_index*ROUNDS + poly_count - 1]);
        end
      end
    end

    // challenge taken, with the results due after the last one
    if (chal_take) begin
      if (chal_queue.size() > 0) begin
        discard_challenge = chal_queue.pop_front();
      end
      chal_count++;
      if (chal_count == job_n) begin
        rs_expected.push_back(result_beat(job_index, 0));
        rs_expected.push_back(result_beat(job_index, 1));
      end
    end

    // result beat taken
    if (rs_take) begin
      if (rs_expected.size() == 0) begin
        fail($sformatf("result beat taken out of turn: rs_data %h rs_last %b", rs_data, rs_last));
      end else begin
        head = rs_expected.pop_front();
        if ({rs_last, rs_data} !== head) begin
          fail($sformatf("result beat taken: rs_data %h rs_last %b, expected %h rs_last %b", rs_data, rs_last,
                         head[127:0], head[128]));
        end
      end
      results_taken++;
    end

    rs_valid_q = rs_valid;
    rs_take_q = rs_take;
    rs_data_q = rs_data;
    rs_last_q = rs_last;
    poly_valid_q = tr_poly_valid;
    poly_take_q = poly_take;
    poly_data_q = tr_poly_data;

    // drive the next cycle
    #(NET_DRIVE);
    if (!(ld_valid && !ld_take)) begin
      if (ld_queue.size() > 0) begin
        ld_valid = 1'b1;
        ld_data = ld_queue[0];
      end else begin
        ld_valid = 1'b0;
        ld_data = {random_word(), random_word(), random_word(), random_word()};
      end
    end
    if (!(tr_chal_valid && !chal_take)) begin
      if (chal_queue.size() > 0) begin
        tr_chal_valid = 1'b1;
        tr_chal_data = chal_queue[0];
      end else begin
        tr_chal_valid = 1'b0;
        tr_chal_data = random_word();
      end
    end
    tr_poly_ready = poly_count < poly_take_limit;
    rs_ready = rs_ready_on && results_taken < rs_take_limit;
  end

  task automatic wait_net(input int cycles);
    repeat (cycles) @(posedge net_clk);
  endtask

  task automatic wait_loads_sent(input int limit_cycles, input string what);
    int cycles;
    cycles = 0;
    while (ld_queue.size() > 0 && cycles < limit_cycles) begin
      @(posedge net_clk);
      cycles++;
    end
    if (ld_queue.size() > 0) begin
      fail($sformatf("%s: %0d load beats never taken", what, ld_queue.size()));
    end
  endtask

  task automatic wait_challenges(input int count, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (chal_count < count && cycles < limit_cycles) begin
      @(posedge net_clk);
      cycles++;
    end
    if (chal_count < count) begin
      fail($sformatf("job %0d: only %0d of %0d challenges taken", job_index, chal_count, count));
    end
  endtask

  task automatic wait_results(input int count, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (results_taken < count && cycles < limit_cycles) begin
      @(posedge net_clk);
      cycles++;
    end
    if (results_taken < count) begin
      fail($sformatf("only %0d of %0d result beats taken", results_taken, count));
    end
  endtask

  // ---------------------------------------------------------------------------
  // job steps

  task automatic load_mask(input int repetition);
    logic [31:0] status;
    write_cfg(4, repetition);
    for (int beat = 0; beat < ROUNDS; beat++) begin
      ld_queue.push_back(mask_words[repetition*ROUNDS + beat]);
    end
    ld_owed += ROUNDS;
    command(CMD_LOAD_MASK, ACCEPT, status);
    if ((status & (DONE | mask_bit(repetition))) != 0) begin
      fail($sformatf("accepted LOAD_MASK left DONE or MASK_LOADED[%0d] set: STATUS %h", repetition, status));
    end
    masks_loaded[repetition] = 1'b0;
    wait_loads_sent(2000, "mask load");
    wait_status(BUSY | mask_bit(repetition), mask_bit(repetition), 50, "mask stored", status);
    masks_loaded[repetition] = 1'b1;
  endtask

  task automatic load_tables(input int job);
    logic [31:0] status;
    int beats;
    beats = 1 << job_log_size(job);
    write_cfg(job_log_size(job), job_repetition(job));
    for (int beat = 0; beat < beats; beat++) begin
      ld_queue.push_back(table_words[table_base[job] + beat]);
    end
    ld_owed += beats;
    command(CMD_LOAD_TABLES, ACCEPT, status);
    if ((status & DONE) != 0) begin
      fail($sformatf("accepted LOAD_TABLES left DONE set: STATUS %h", status));
    end
    wait_loads_sent(40 * beats + 2000, "table load");
    wait_status(BUSY | TABLES_LOADED, TABLES_LOADED, 50, "tables stored", status);
  endtask

  // Start a job whose round polynomials are taken up to take_limit and each answered in the next cycle
  task automatic start_job(input int job, input int take_limit);
    logic [31:0] status;
    write_cfg(job_log_size(job), job_repetition(job));
    job_index = job;
    job_n = job_log_size(job);
    poly_count = 0;
    chal_count = 0;
    poly_take_limit = take_limit;
    job_active = 1;
    note($sformatf("START job %0d: n = %0d, q = %0d", job, job_n, job_repetition(job)));
    command(CMD_START, ACCEPT, status);
    if ((status & (BUSY | TABLES_LOADED | DONE)) != BUSY) begin
      fail($sformatf("START left STATUS %h, expected BUSY without TABLES_LOADED and DONE", status));
    end
  endtask

  // ---------------------------------------------------------------------------
  // power-up

  task automatic power_up();
    logic [31:0] status;
    #40;
    checks_on = 1;

    // release each reset in its own domain
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 1'b1;
    @(posedge net_clk);
    #(NET_DRIVE);
    net_rst_n = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;

    // wait for lock, then CLEAR
    wait_status(CORE_DOWN | LOCK, LOCK, 200, "core up after power-up", status);
    expect_status(LOCK | ABORTED, "STATUS once the core is up");
    link_closed = 1;
    command(CMD_CLEAR, ACCEPT, status);
    if (status !== LOCK) begin
      fail($sformatf("STATUS %h after the first CLEAR, expected %h", status, LOCK));
    end
    link_closed = 0;
    note("core up and CLEAR accepted");
  endtask

  // ---------------------------------------------------------------------------
  // shared steps

  // Run a job to its end with rs_ready low, so that both result beats wait.
  task automatic first_job_held(input int job);
    logic [31:0] status;
    int cycles;
    rs_ready_on = 0;
    if (!masks_loaded[job_repetition(job)]) begin
      load_mask(job_repetition(job));
    end
    load_tables(job);
    start_job(job, ROUNDS);
    wait_challenges(job_n, 40000);
    note($sformatf("job %0d answered, rs_ready held low", job));
    wait_status(BUSY | DONE, DONE, 100, "DONE with both result beats waiting", status);
    cycles = 0;
    while (!rs_valid && cycles < 200) begin
      @(posedge net_clk);
      cycles++;
    end
    if (!rs_valid) begin
      fail("no result beat offered after DONE");
    end
    expect_status(LOCK | DONE | mask_status(), "STATUS with both result beats waiting");
    note($sformatf("DONE set with BUSY clear, result beat 0 offered: %h", rs_data));
  endtask

  // Load and START the second job while the first job's results wait
  task automatic second_job_started(input int take_limit);
    if (!masks_loaded[job_repetition(SECOND_JOB)]) begin
      load_mask(job_repetition(SECOND_JOB));
    end
    load_tables(SECOND_JOB);
    start_job(SECOND_JOB, take_limit);
    if (!rs_valid || {rs_last, rs_data} !== result_beat(FIRST_JOB, 0)) begin
      fail($sformatf("job %0d started: result beat 0 of job %0d no longer offered (rs_valid %b)", SECOND_JOB,
                     FIRST_JOB, rs_valid));
    end
    note($sformatf("job %0d started with the results of job %0d waiting", SECOND_JOB, FIRST_JOB));
  endtask

  // Run a job from its load with every beat taken at once
  task automatic run_job(input int job);
    logic [31:0] status;
    int earlier;
    rs_ready_on = 1;
    if (!masks_loaded[job_repetition(job)]) begin
      load_mask(job_repetition(job));
    end
    load_tables(job);
    earlier = results_taken;
    start_job(job, ROUNDS);
    wait_challenges(job_n, 40000);
    wait_results(earlier + 2, 2000);
    wait_status(BUSY | DONE, DONE, 50, "job done", status);
    note($sformatf("job %0d: %0d round polynomials and both result beats exact", job, job_n));
  endtask

  // ---------------------------------------------------------------------------
  // run: ABORT with a finished job's results waiting, while idle, in the next job's round 1 and in its results

  // Take the waiting result beats one at a time, with CLEAR refused while either is offered
  task automatic take_kept_results(input int job);
    logic [31:0] status;

    // expect beat 0 still offered and CLEAR refused
    if (!rs_valid || {rs_last, rs_data} !== result_beat(job, 0)) begin
      fail($sformatf("result beat 0 of job %0d not held after ABORT: rs_valid %b rs_data %h", job, rs_valid,
                     rs_data));
    end
    command(CMD_CLEAR, ERR_STATE, status);
    if ((status & (ABORTED | ERR_STATE)) != (ABORTED | ERR_STATE)) begin
      fail($sformatf("CLEAR with result beat 0 offered: STATUS %h", status));
    end

    // take beat 0 alone and expect beat 1 next, with rs_last
    rs_take_limit = results_taken + 1;
    rs_ready_on = 1;
    wait_results(rs_take_limit, 20);
    wait_net(50);
    if (!rs_valid || {rs_last, rs_data} !== result_beat(job, 1)) begin
      fail($sformatf("result beat 1 of job %0d not offered after beat 0 was taken: rs_valid %b rs_last %b rs_data %h",
                     job, rs_valid, rs_last, rs_data));
    end else begin
      note($sformatf("result beat 0 of job %0d taken, beat 1 offered with rs_last", job));
    end
    expect_status(LOCK | ABORTED | ERR_STATE | mask_status(), "STATUS with result beat 1 offered after ABORT");
    command(CMD_CLEAR, ERR_STATE, status);
    if ((status & (ABORTED | ERR_STATE)) != (ABORTED | ERR_STATE)) begin
      fail($sformatf("CLEAR with result beat 1 offered: STATUS %h", status));
    end

    // take beat 1 and expect nothing more
    rs_take_limit = results_taken + 1;
    wait_results(rs_take_limit, 20);
    wait_net(50);
    if (rs_valid || rs_expected.size() != 0) begin
      fail($sformatf("%0d result beats owed or a beat offered after both were taken: rs_valid %b rs_data %h",
                     rs_expected.size(), rs_valid, rs_data));
    end

    // forget a beat that never came, so that the next case is judged on its own
    rs_expected.delete();
    rs_take_limit = 1 << 30;
  endtask

  // Clear, and read STATUS in the first reg_clk cycle after the CLEAR
  task automatic clear_after_abort();
    logic [31:0] status;
    logic [31:0] errors_before;
    logic [31:0] clear_status;
    int tries;
    realtime clear_edge;

    // The FIFOs may still be emptying after ABORT, so a refused CLEAR is tried again up to four times, 40 ns apart.
    tries = 1;
    errors_before = last_status & ERRORS;
    reg_access(1'b1, REG_CTRL, CMD_CLEAR, 1'b0, clear_status);
    while ((clear_status & ABORTED) != 0 && tries < 5) begin
      note($sformatf("CLEAR refused with nothing offered: STATUS %h, tried again in 40 ns", clear_status));
      wait_net(40);
      tries++;
      errors_before = last_status & ERRORS;
      reg_access(1'b1, REG_CTRL, CMD_CLEAR, 1'b0, clear_status);
    end
    clear_edge = port_free_edge;
    reg_access(1'b0, REG_STATUS, 32'h0, 1'b1, status);
    check_command(CMD_CLEAR, ACCEPT, errors_before, clear_status);
    if (clear_status !== (LOCK | mask_status())) begin
      fail($sformatf("CLEAR after taking the offered beats (try %0d): STATUS %h, expected %h", tries, clear_status,
                     LOCK | mask_status()));
    end else begin
      note($sformatf("CLEAR accepted at try %0d", tries));
    end
    if (access_start - clear_edge > REG_DRIVE + 0.01) begin
      fail($sformatf("bench: STATUS read started %0.3f ns after the edge that saw reg_ack low",
                     access_start - clear_edge));
    end
    if (status !== (LOCK | mask_status())) begin
      fail($sformatf("STATUS read in the first cycle after CLEAR: %h, expected %h", status, LOCK | mask_status()));
    end
    note($sformatf("STATUS %h read with reg_req raised %0.1f ns after the reg_clk edge that saw reg_ack low", status,
                   access_start - clear_edge));
    link_closed = 0;
  endtask

  task automatic test_abort();
    logic [31:0] status;
    logic [128:0] dropped;
    int cycles;

    // load the second job's mask first, so that only its tables and START come after the held job
    load_mask(job_repetition(SECOND_JOB));

    // ABORT while idle with both result beats of a finished job waiting
    first_job_held(IDLE_JOB);
    note($sformatf("ABORT while idle with both result beats of job %0d waiting", IDLE_JOB));
    command(CMD_ABORT, ACCEPT, status);
    if ((status & (ABORTED | BUSY | DONE)) != ABORTED) begin
      fail($sformatf("ABORT while idle left STATUS %h, expected ABORTED without BUSY and DONE", status));
    end
    job_active = 0;
    link_closed = 1;
    if (rs_expected.size() != 2) begin
      fail($sformatf("bench: %0d result beats expected after job %0d, not 2", rs_expected.size(), IDLE_JOB));
    end
    wait_net(100);
    expect_status(LOCK | ABORTED | mask_status(), "STATUS after ABORT while idle");
    take_kept_results(IDLE_JOB);
    if (tr_poly_valid) begin
      fail($sformatf("round polynomial offered after ABORT while idle: %h", tr_poly_data));
    end
    clear_after_abort();

    // hold the first job's results and the second job's round 1
    first_job_held(FIRST_JOB);
    second_job_started(HELD_ROUND - 1);
    wait_challenges(HELD_ROUND - 1, 40000);
    cycles = 0;
    while (!tr_poly_valid && cycles < 20000) begin
      @(posedge net_clk);
      cycles++;
    end
    if (!tr_poly_valid) begin
      fail($sformatf("round %0d of job %0d never offered", HELD_ROUND, SECOND_JOB));
    end
    wait_net(100);
    expect_status(LOCK | BUSY | WAITING | mask_status(), "round polynomial offered and not taken");

    // abort the second job
    note($sformatf("ABORT with round %0d of job %0d and result beat 0 of job %0d offered", HELD_ROUND, SECOND_JOB,
                   FIRST_JOB));
    command(CMD_ABORT, ACCEPT, status);
    if ((status & (ABORTED | BUSY | DONE)) != ABORTED) begin
      fail($sformatf("ABORT left STATUS %h, expected ABORTED without BUSY and DONE", status));
    end
    job_active = 0;
    link_closed = 1;
    if (rs_expected.size() != 2) begin
      fail($sformatf("bench: %0d result beats expected after job %0d, not 2", rs_expected.size(), FIRST_JOB));
    end

    // expect the offered round polynomial held, and the first job's beats kept
    wait_net(100);
    if (!tr_poly_valid || tr_poly_data !== poly_words[SECOND_JOB*ROUNDS + HELD_ROUND - 1]) begin
      fail($sformatf("offered round polynomial not held after ABORT: tr_poly_valid %b", tr_poly_valid));
    end
    expect_status(LOCK | ABORTED | mask_status(), "STATUS after ABORT");
    take_kept_results(FIRST_JOB);
    command(CMD_CLEAR, ERR_STATE, status);
    if (status !== (LOCK | ABORTED | ERR_STATE | mask_status())) begin
      fail($sformatf("CLEAR with tr_poly offered: STATUS %h", status));
    end
    note("both result beats taken, CLEAR refused with tr_poly offered");

    // take the round polynomial without answering it
    poly_take_limit = ROUNDS;
    cycles = 0;
    while (poly_count < HELD_ROUND && cycles < 20) begin
      @(posedge net_clk);
      cycles++;
    end
    if (poly_count < HELD_ROUND) begin
      fail("offered round polynomial not taken");
    end
    wait_net(50);
    if (tr_poly_valid) begin
      fail($sformatf("round polynomial offered after the held one was taken: %h", tr_poly_data));
    end
    if (rs_valid) begin
      fail($sformatf("result beat of the aborted job %0d offered: %h", SECOND_JOB, rs_data));
    end
    clear_after_abort();

    // hold the first job's results and run the second until its first result beat is queued behind them
    first_job_held(FIRST_JOB);
    second_job_started(ROUNDS);
    wait_challenges(job_n, 40000);
    wait_net(200);
    expect_status(LOCK | BUSY | mask_status(), "second job's first result beat queued");

    // abort the second job, whose queued beat must be dropped
    note($sformatf("ABORT with result beat 0 of job %0d queued behind both of job %0d", SECOND_JOB, FIRST_JOB));
    command(CMD_ABORT, ACCEPT, status);
    if ((status & (ABORTED | BUSY | DONE)) != ABORTED) begin
      fail($sformatf("ABORT left STATUS %h, expected ABORTED without BUSY and DONE", status));
    end
    job_active = 0;
    link_closed = 1;
    if (rs_expected.size() != 4) begin
      fail($sformatf("bench: %0d result beats expected after jobs %0d and %0d, not 4", rs_expected.size(),
                     FIRST_JOB, SECOND_JOB));
    end
    while (rs_expected.size() > 2) begin
      dropped = rs_expected.pop_back();
    end
    wait_net(100);
    expect_status(LOCK | ABORTED | mask_status(), "STATUS after ABORT with a result beat queued");
    take_kept_results(FIRST_JOB);
    clear_after_abort();

    // run a job that must see nothing of the aborted one
    run_job(LAST_JOB);
    wait_net(200);
    expect_status(LOCK | DONE | mask_status(), "STATUS after the last job");
  endtask

  // ---------------------------------------------------------------------------
  // run: both jobs' results queued behind rs_ready low, then taken in order

  task automatic test_overlap();
    logic [31:0] status;
    first_job_held(FIRST_JOB);
    second_job_started(ROUNDS);
    wait_challenges(job_n, 40000);
    wait_net(1000);
    read_status(status);
    note($sformatf("job %0d answered with rs_ready still low: STATUS %h", SECOND_JOB, status));
    rs_ready_on = 1;
    wait_results(4, 2000);
    wait_status(BUSY | DONE, DONE, 50, "second job done", status);
    wait_net(200);
    expect_status(LOCK | DONE | mask_status(), "STATUS after both jobs' results");
    note($sformatf("result beats of jobs %0d and %0d taken in order", FIRST_JOB, SECOND_JOB));
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    realtime net_phase;
    realtime reg_phase;
    real skew;

    // idle inputs
    ref_clk = 1'b0;
    net_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b0;
    net_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ld_valid = 1'b0;
    ld_data = '0;
    rs_ready = 1'b0;
    tr_poly_ready = 1'b0;
    tr_chal_valid = 1'b0;
    tr_chal_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // bench state
    errors = 0;
    checks_on = 0;
    last_status = '0;
    masks_loaded = '0;
    reg_ack_previous = 1'b0;
    access_chained = 0;
    access_start = 0;
    port_free_edge = 0;
    ld_queue.delete();
    chal_queue.delete();
    rs_expected.delete();
    ld_owed = 0;
    job_active = 0;
    job_index = 0;
    job_n = 0;
    poly_count = 0;
    chal_count = 0;
    poly_take_limit = 0;
    rs_ready_on = 0;
    rs_take_limit = 1 << 30;
    link_closed = 1;
    results_taken = 0;
    loads_taken = 0;
    rs_valid_q = 1'b0;
    rs_take_q = 1'b0;
    rs_last_q = 1'b0;
    rs_data_q = '0;
    poly_valid_q = 1'b0;
    poly_take_q = 1'b0;
    poly_data_q = '0;

    // run selection
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "abort";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 100000.0;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0003);
    if (random_state == 0) begin
      random_state = 1;
    end
    note($sformatf("seed %0d", seed));
    load_cases();

    // Draw the clock phases, and keep reg_clk edges at least 50 ps from net_clk edges.
    net_phase = real'(random_word() % 1000) / 1000.0;
    reg_phase = real'(random_word() % 4000) / 1000.0;
    skew = (reg_phase + REG_HALF) - (net_phase + NET_HALF);
    skew = skew - $floor(skew);
    if (skew < 0.05 || skew > 0.95) begin
      reg_phase = reg_phase + 0.25;
    end
    fork
      forever begin
        #(REF_HALF);
        ref_clk = ~ref_clk;
      end
      begin
        #(net_phase);
        forever begin
          #(NET_HALF);
          net_clk = ~net_clk;
        end
      end
      begin
        #(reg_phase);
        forever begin
          #(REG_HALF);
          reg_clk = ~reg_clk;
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    // run
    power_up();
    if (test_name == "abort") begin
      test_abort();
    end else if (test_name == "overlap") begin
      test_overlap();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    wait_net(20);
    note($sformatf("%0d load beats and %0d result beats taken", loads_taken, results_taken));
    finish_run();
  end

endmodule
