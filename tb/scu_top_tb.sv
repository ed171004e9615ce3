// Caserta-SCU top-level testbench

module scu_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case files
  localparam int JOBS = 16;
  localparam int TABLE_WORDS = 15616;
  localparam int ROUNDS = 12;
  localparam int REPETITIONS = 5;

  // register map
  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_CFG = 6'd2;
  localparam logic [5:0] REG_STATUS = 6'd3;
  localparam logic [5:0] REG_PLL_CTRL = 6'd4;
  localparam logic [31:0] ID_VALUE = 32'h5343_5503;
  localparam logic [31:0] CFG_RESET = 32'h0000_000C;
  localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_0109;
  localparam logic [31:0] EN_ACTIVE = 32'h0001_0000;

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
  localparam logic [31:0] MASK_LOADED = 32'h0000_1F00;
  localparam logic [31:0] LOCK = 32'h0001_0000;
  localparam logic [31:0] CORE_DOWN = 32'h0002_0000;
  localparam logic [31:0] ERR_DOWN = 32'h0004_0000;
  localparam logic [31:0] ERR_PLL = 32'h0008_0000;
  localparam logic [31:0] LOCK_LOST = 32'h0010_0000;
  localparam logic [31:0] ERRORS = ERR_STATE | ERR_CONFIG | ERR_DOWN | ERR_PLL | LOCK_LOST;
  localparam logic [31:0] STATUS_BITS = 32'h001F_1FBF;
  localparam logic [31:0] ACCEPT = 32'h0;
  localparam logic [31:0] ANY_OUTCOME = 32'hFFFF_FFFF;

  // abort causes
  localparam int CORE_RESET = 0;
  localparam int NET_RESET = 1;
  localparam int REG_RESET = 2;
  localparam int LOCK_LOSS = 3;

  // clocks and limits, in ns
  localparam real REF_HALF = 4.0;
  localparam real NET_HALF = 0.5;
  localparam real REG_HALF = 2.0;
  localparam real NET_DRIVE = 0.1;
  localparam real REG_DRIVE = 0.5;
  localparam real CORE_PERIOD = 0.8889;
  localparam int REG_ACK_LIMIT = 24;
  localparam real CORE_RESET_MIN = 2.0;
  localparam real NET_RESET_MIN = 4.0;
  localparam real REG_RESET_MIN = 16.0;

  // cycles a pair of a slice, round 1 and later rounds
  localparam int PAIR_CYCLES_FIRST = (scu_pkg::MULTIPLIERS == 3) ? 2 : 3;
  localparam int PAIR_CYCLES_LATER = (scu_pkg::MULTIPLIERS == 3) ? 5 : 7;

  // Core-side aborts reach the network side through the reset controller (reg_clk) and a network synchronizer, so beats may still move for this long.
  localparam real CORE_ABORT_MARGIN = 16.0;
  localparam real REG_ABORT_MARGIN = 28.0;
  localparam real COMMAND_ABORT_MARGIN = 6.0;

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
  int unsigned bench_random_state;
  int unsigned net_random_state;
  real watchdog_ns;

  // register port state
  bit reg_in_use = 0;
  bit access_at_once = 0;
  realtime access_end_time;
  realtime last_ack_time;
  logic [31:0] last_status;
  logic [31:0] cfg_shadow;
  logic [4:0] masks_expected;
  int reg_ack_wait;
  int reg_release_wait;
  logic reg_ack_previous;

  // network side state
  typedef enum int {LINK_OPEN, LINK_ABORTING, LINK_CLOSED} link_state_t;
  typedef struct packed {
    logic [31:0] value;
    int unsigned earliest;
  } challenge_t;

  link_state_t link_state;
  realtime closed_at;
  realtime poly_offer_time [ROUNDS];
  realtime chal_take_time [ROUNDS];
  bit checks_on = 0;
  int unsigned net_cycle;
  bit job_active;
  int job_index;
  int job_n;
  int poly_count;
  int chal_count;
  int chal_pushed;
  int result_count;
  realtime job_end_time;
  realtime start_ack_time;
  bit chal_lookahead;
  logic [127:0] ld_queue [$];
  int ld_credit;
  challenge_t chal_queue [$];
  int polys_dropped;
  int results_dropped;
  bit results_kept;
  int loads_taken;
  int chals_taken;

  // stall controls
  int ld_gap_percent;
  int ld_long_permille;
  int ld_long_max;
  int ld_gap_left;
  int ready_stall_percent [2];
  int ready_long_permille [2];
  int ready_long_max [2];
  int ready_stall_left [2];
  int chal_delay_max;
  int chal_long_permille;
  int chal_long_max;
  bit poly_block;
  bit rs_block;
  bit chal_block;
  bit drain;
  bit withdraw_request;

  // previous network samples
  logic poly_valid_q;
  logic poly_take_q;
  logic [95:0] poly_data_q;
  logic rs_valid_q;
  logic rs_take_q;
  logic rs_last_q;
  logic [127:0] rs_data_q;
  logic net_rst_n_q;
  realtime net_reset_fall;
  realtime reg_reset_fall;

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

  // ---------------------------------------------------------------------------
  // random numbers (xorshift, own streams for the test and the network side)

  function automatic int unsigned bench_random();
    bench_random_state ^= bench_random_state << 13;
    bench_random_state ^= bench_random_state >> 17;
    bench_random_state ^= bench_random_state << 5;
    return bench_random_state;
  endfunction

  function automatic int unsigned bench_below(input int unsigned limit);
    return (limit == 0) ? 0 : bench_random() % limit;
  endfunction

  function automatic int unsigned net_random();
    net_random_state ^= net_random_state << 13;
    net_random_state ^= net_random_state >> 17;
    net_random_state ^= net_random_state << 5;
    return net_random_state;
  endfunction

  function automatic int unsigned net_below(input int unsigned limit);
    return (limit == 0) ? 0 : net_random() % limit;
  endfunction

  // ---------------------------------------------------------------------------
  // job cases

  function automatic int job_log_size(input int job);
    return int'(job_words[job][3:0]);
  endfunction

  function automatic int job_repetition(input int job);
    return int'(job_words[job][10:8]);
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
      if (job_log_size(job) < 4 || job_log_size(job) > 12 || job_repetition(job) >= REPETITIONS) begin
        fail($sformatf("case file: job %0d has n = %0d, q = %0d", job, job_log_size(job), job_repetition(job)));
      end
      base += 1 << job_log_size(job);
    end
    if (base != TABLE_WORDS) begin
      fail($sformatf("case file: %0d table beats expected, jobs need %0d", TABLE_WORDS, base));
    end
    if ($isunknown(table_words[TABLE_WORDS-1]) || $isunknown(result_words[JOBS*2-1])) begin
      fail("case files not read");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // register port checks

  always @(posedge reg_clk) begin : register_monitor
    if (checks_on) begin
      if (!reg_rst_n && $realtime - reg_reset_fall > 0.04 && reg_ack) begin
        fail("reg_ack high while reg_rst_n is low");
      end
      if (reg_rst_n && reg_ack && !reg_ack_previous && !reg_req) begin
        fail("reg_ack rose without reg_req");
      end
      if (!reg_rst_n) begin
        reg_ack_wait = 0;
        reg_release_wait = 0;
      end else begin
        reg_ack_wait = (reg_req && !reg_ack) ? reg_ack_wait + 1 : 0;
        reg_release_wait = (!reg_req && reg_ack) ? reg_release_wait + 1 : 0;
        if (reg_ack_wait == REG_ACK_LIMIT + 1) begin
          fail($sformatf("no reg_ack within %0d reg_clk cycles of reg_req", REG_ACK_LIMIT));
        end
        if (reg_release_wait == REG_ACK_LIMIT + 1) begin
          fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", REG_ACK_LIMIT));
        end
      end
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
    if ((status & CORE_DOWN) != 0 && status[15:0] != 16'h0008) begin
      fail($sformatf("STATUS %h: bits 15 to 0 must read as ABORTED alone while CORE_DOWN is set", status));
    end
    last_status = status;
  endfunction

  // ---------------------------------------------------------------------------
  // Register, status and job-step routines each run in one service process and are called through short
  // wrappers. Verilator inlines every task at each call site, and without this the testbench takes an hour to compile.

  int access_requests = 0;
  int access_served = 0;
  bit access_write;
  logic [5:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_rdata;
  bit access_completed;

  always begin : access_service
    int cycles;
    wait (access_requests != access_served);
    access_completed = 0;
    access_rdata = 'x;

    // wait for an idle port
    // An access asked for at once, right after the last one ended at this edge, starts in this cycle.
    if (!(access_at_once && $realtime == access_end_time)) begin
      @(posedge reg_clk);
    end
    cycles = 0;
    while ((reg_ack || !reg_rst_n) && cycles < 200) begin
      @(posedge reg_clk);
      cycles++;
    end

    // request
    #(REG_DRIVE);
    reg_req = 1'b1;
    reg_we = access_write;
    reg_addr = access_address;
    reg_wdata = access_data;
    cycles = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        break;
      end
      cycles++;
      if (reg_ack) begin
        access_rdata = reg_rdata;
        last_ack_time = $realtime;
        access_completed = 1;
        break;
      end
      if (cycles > REG_ACK_LIMIT + 8) begin
        fail($sformatf("register access to %0d never acknowledged", access_address));
        break;
      end
    end

    // release
    if (access_completed) begin
      #(REG_DRIVE);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_wdata = bench_random();
      cycles = 0;
      forever begin
        @(posedge reg_clk or negedge reg_rst_n);
        cycles++;
        if (!reg_rst_n || !reg_ack) begin
          break;
        end
        if (cycles > REG_ACK_LIMIT + 8) begin
          fail("reg_ack never fell");
          break;
        end
      end
    end
    access_end_time = $realtime;
    access_served = access_requests;
  end

  // One four-phase access, returned with completed clear when reg_rst_n abandons it
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed);
    int ticket;
    if (reg_in_use) begin
      fail("bench: overlapping register accesses");
    end
    reg_in_use = 1;
    access_write = write;
    access_address = address;
    access_data = data;
    access_requests++;
    ticket = access_requests;
    wait (access_served == ticket);
    rdata = access_rdata;
    completed = access_completed;
    reg_in_use = 0;
  endtask

  // register-level operations
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_COMMAND = 2;
  localparam int OP_WAIT = 3;
  localparam int OP_EXPECT = 4;
  localparam int OP_CFG = 5;

  int register_requests = 0;
  int register_served = 0;
  int register_op;
  logic [5:0] register_address;
  logic [31:0] register_data;
  logic [31:0] register_mask;
  logic [31:0] register_value;
  logic [31:0] register_result;
  int register_limit;
  string register_what;

  task automatic serve_read(input logic [5:0] address, output logic [31:0] rdata);
    bit completed;
    reg_access(1'b0, address, 32'h0, rdata, completed);
    if (!completed) begin
      fail($sformatf("read of register %0d abandoned", address));
    end else if ($isunknown(rdata)) begin
      fail($sformatf("read of register %0d returned %h", address, rdata));
    end else if (address == REG_STATUS) begin
      observe_status(rdata);
    end
  endtask

  task automatic serve_write(input logic [5:0] address, input logic [31:0] data, output logic [31:0] status);
    bit completed;
    reg_access(1'b1, address, data, status, completed);
    if (!completed) begin
      fail($sformatf("write of register %0d abandoned", address));
    end else begin
      observe_status(status);
      if (address == REG_CFG) begin
        cfg_shadow = data & 32'h0000_070F;
      end
    end
  endtask

  // Issue a command and check its outcome against expected: ACCEPT, the refusing error bit, or ANY_OUTCOME.
  task automatic serve_command(input int code, input logic [31:0] expected, output logic [31:0] status);
    logic [31:0] errors_before;
    errors_before = last_status & ERRORS;
    if ((last_status & CORE_DOWN) != 0) begin
      errors_before &= ~(ERR_STATE | ERR_CONFIG);
    end
    serve_write(REG_CTRL, 32'(code) | (bench_random() & 32'hFFFF_FFF8), status);
    if (expected == ACCEPT) begin
      if ((status & ERRORS & ~errors_before) != 0) begin
        fail($sformatf("command %0d refused (STATUS %h, CFG %h)", code, status, cfg_shadow));
      end
      if (code == CMD_CLEAR && (status & (ERRORS | ABORTED)) != 0) begin
        fail($sformatf("CLEAR left STATUS %h", status));
      end
      if (code == CMD_ABORT && (status & (ABORTED | BUSY)) != ABORTED) begin
        fail($sformatf("ABORT left STATUS %h", status));
      end
      if (code == CMD_START && (status & (BUSY | TABLES_LOADED | DONE)) != BUSY) begin
        fail($sformatf("START left STATUS %h", status));
      end
      if ((code == CMD_LOAD_MASK || code == CMD_LOAD_TABLES) && (status & DONE) != 0) begin
        fail($sformatf("accepted load left DONE set: STATUS %h", status));
      end
    end else if (expected != ANY_OUTCOME) begin
      if ((status & expected) == 0) begin
        fail($sformatf("command %0d not refused with STATUS bit %h (STATUS %h, CFG %h)", code, expected, status,
                       cfg_shadow));
      end
      if ((status & ERRORS & ~errors_before & ~expected) != 0) begin
        fail($sformatf("command %0d refused with other error bits too (STATUS %h)", code, status));
      end
    end
  endtask

  task automatic serve_wait(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what,
                            output logic [31:0] status);
    int reads;
    reads = 0;
    serve_read(REG_STATUS, status);
    while ((status & mask) != value && reads < limit) begin
      repeat (4) @(posedge reg_clk);
      serve_read(REG_STATUS, status);
      reads++;
    end
    if ((status & mask) != value) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
    end
  endtask

  always begin : register_service
    logic [31:0] data;
    wait (register_requests != register_served);
    case (register_op)
      OP_READ: serve_read(register_address, register_result);
      OP_WRITE: serve_write(register_address, register_data, register_result);
      OP_COMMAND: serve_command(int'(register_data), register_value, register_result);
      OP_WAIT: serve_wait(register_mask, register_value, register_limit, register_what, register_result);
      OP_EXPECT: begin
        serve_read(register_address, data);
        if ((data & register_mask) !== (register_value & register_mask)) begin
          fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", register_what, register_address,
                         data, register_value, register_mask));
        end
      end
      default: begin
        serve_write(REG_CFG, register_data | 32'hA5A5_F0F0 & ~32'h0000_070F, data);
        cfg_shadow = register_data & 32'h0000_070F;
      end
    endcase
    register_served = register_requests;
  end

  task automatic register_call(input int op);
    int ticket;
    register_op = op;
    register_requests++;
    ticket = register_requests;
    wait (register_served == ticket);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] rdata);
    register_address = address;
    register_call(OP_READ);
    rdata = register_result;
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data, output logic [31:0] status);
    register_address = address;
    register_data = data;
    register_call(OP_WRITE);
    status = register_result;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic write_cfg(input int log_size, input int repetition);
    register_data = (32'(repetition) << 8) | 32'(log_size);
    register_call(OP_CFG);
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    register_address = address;
    register_mask = mask;
    register_value = value;
    register_what = what;
    register_call(OP_EXPECT);
  endtask

  task automatic command(input int code, input logic [31:0] expected, output logic [31:0] status);
    register_data = code;
    register_value = expected;
    register_call(OP_COMMAND);
    status = register_result;
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what, output logic [31:0] status);
    register_mask = mask;
    register_value = value;
    register_limit = limit;
    register_what = what;
    register_call(OP_WAIT);
    status = register_result;
  endtask

  // ---------------------------------------------------------------------------
  // network side: one process samples every port at the net_clk edge and drives 100 ps later

  function automatic logic ready_decision(input int which, input bit block);
    if (block) begin
      return 1'b0;
    end
    if (drain) begin
      return 1'b1;
    end
    if (ready_stall_left[which] > 0) begin
      ready_stall_left[which]--;
      return 1'b0;
    end
    if (ready_long_permille[which] > 0 && net_below(1000) < ready_long_permille[which]) begin
      ready_stall_left[which] = int'(net_below(ready_long_max[which]));
      return 1'b0;
    end
    return net_below(100) >= ready_stall_percent[which];
  endfunction

  function automatic bit load_gap();
    if (ld_gap_left > 0) begin
      ld_gap_left--;
      return 1'b1;
    end
    if (ld_long_permille > 0 && net_below(1000) < ld_long_permille) begin
      ld_gap_left = int'(net_below(ld_long_max));
      return 1'b1;
    end
    return net_below(100) < ld_gap_percent;
  endfunction

  function automatic int unsigned challenge_delay();
    if (chal_long_permille > 0 && net_below(1000) < chal_long_permille) begin
      return net_below(chal_long_max);
    end
    return net_below(chal_delay_max + 1);
  endfunction

  function automatic void push_challenges(input int count);
    challenge_t item;
    int target;
    target = (count > job_n) ? job_n : count;
    while (chal_pushed < target) begin
      item.value = challenge_words[job_index*ROUNDS + chal_pushed];
      item.earliest = net_cycle + 1 + challenge_delay();
      chal_queue.push_back(item);
      chal_pushed++;
    end
  endfunction

  always @(posedge net_clk) begin : network_side
    logic ld_take;
    logic poly_take;
    logic chal_take;
    logic rs_take;
    logic poly_new;
    logic rs_new;
    logic poly_holding;
    logic rs_holding;
    logic [95:0] poly_expected;
    logic [127:0] result_expected;

    // sample the edge
    net_cycle++;
    ld_take = ld_valid && ld_ready;
    poly_take = tr_poly_valid && tr_poly_ready;
    chal_take = tr_chal_valid && tr_chal_ready;
    rs_take = rs_valid && rs_ready;
    poly_holding = poly_valid_q && !poly_take_q && net_rst_n_q && net_rst_n;
    rs_holding = rs_valid_q && !rs_take_q && net_rst_n_q && net_rst_n;
    poly_new = tr_poly_valid && !poly_holding;
    rs_new = rs_valid && !rs_holding;
    if (link_state == LINK_ABORTING && $realtime >= closed_at) begin
      link_state = LINK_CLOSED;
    end

    // protocol checks
    if (checks_on) begin
      if (!net_rst_n && $realtime - net_reset_fall > 0.04 && (ld_ready || tr_chal_ready || rs_valid || tr_poly_valid)) begin
        fail($sformatf("port open while net_rst_n is low: ld_ready %b tr_chal_ready %b rs_valid %b tr_poly_valid %b",
                       ld_ready, tr_chal_ready, rs_valid, tr_poly_valid));
      end
      if (poly_holding && (!tr_poly_valid || tr_poly_data !== poly_data_q)) begin
        fail("tr_poly beat withdrawn or changed before it was taken");
      end
      if (rs_holding && (!rs_valid || rs_data !== rs_data_q || rs_last !== rs_last_q)) begin
        fail("rs beat withdrawn or changed before it was taken");
      end
      if ($isunknown({ld_ready, tr_chal_ready, rs_valid, tr_poly_valid})) begin
        fail("unknown handshake output");
      end
      if (link_state == LINK_CLOSED) begin
        if (ld_ready) begin
          fail("ld_ready high while the job is aborted or the core is down");
        end
        if (tr_chal_ready) begin
          fail("tr_chal_ready high while the job is aborted or the core is down");
        end
        if (poly_new) begin
          fail("new round polynomial offered while the job is aborted or the core is down");
        end
        if (rs_new && !(results_kept && job_active)) begin
          fail("new result beat offered while the job is aborted or the core is down");
        end
      end else if (link_state == LINK_OPEN) begin
        if (ld_ready && ld_credit <= 0) begin
          fail("ld_ready high with no load beats owed");
        end
        if (tr_chal_ready && !(job_active && chal_count < poly_count)) begin
          fail($sformatf("tr_chal_ready high with no round polynomial to answer (%0d taken, %0d answered)",
                         poly_count, chal_count));
        end
        if (poly_new && !(job_active && poly_count < job_n && chal_count == poly_count)) begin
          fail($sformatf("round polynomial offered out of turn (job %0d active %b, %0d taken, %0d answered)",
                         job_index, job_active, poly_count, chal_count));
        end
        if (rs_new && !(job_active && chal_count == job_n && result_count < 2)) begin
          fail($sformatf("result beat offered out of turn (job %0d active %b, %0d answers, %0d results)",
                         job_index, job_active, chal_count, result_count));
        end
      end
    end

    // time each round polynomial's first offer
    if (poly_new && link_state == LINK_OPEN && job_active && poly_count < ROUNDS) begin
      poly_offer_time[poly_count] = $realtime;
    end

    // load beat taken
    if (ld_take) begin
      loads_taken++;
      if (ld_queue.size() > 0) begin
        void'(ld_queue.pop_front());
      end
      ld_credit--;
    end

    // round polynomial taken
    if (poly_take) begin
      if (link_state == LINK_OPEN && job_active) begin
        poly_expected = poly_words[job_index*ROUNDS + poly_count];
        if (tr_poly_data !== poly_expected) begin
          fail($sformatf("job %0d round %0d: tr_poly_data %h, model %h", job_index, poly_count + 1,
                         tr_poly_data, poly_expected));
        end
        poly_count++;
        push_challenges(chal_lookahead ? poly_count + 1 : poly_count);
      end else begin
        polys_dropped++;
      end
    end

    // challenge taken
    if (chal_take) begin
      chals_taken++;
      if (chal_queue.size() > 0) begin
        void'(chal_queue.pop_front());
      end
      if (link_state == LINK_OPEN && job_active) begin
        if (chal_count < ROUNDS) begin
          chal_take_time[chal_count] = $realtime;
        end
        chal_count++;
      end
    end

    // result beat taken
    if (rs_take) begin
      if ((link_state == LINK_OPEN || results_kept) && job_active) begin
        result_expected = result_words[job_index*2 + result_count];
        if (rs_data !== result_expected || rs_last !== (result_count == 1)) begin
          fail($sformatf("job %0d result beat %0d: rs_data %h rs_last %b, model %h rs_last %b", job_index,
                         result_count, rs_data, rs_last, result_expected, result_count == 1));
        end
        result_count++;
        if (result_count == 2) begin
          job_active = 0;
          job_end_time = $realtime;
        end
      end else begin
        results_dropped++;
      end
    end

    poly_valid_q = tr_poly_valid;
    poly_take_q = poly_take;
    poly_data_q = tr_poly_data;
    rs_valid_q = rs_valid;
    rs_take_q = rs_take;
    rs_data_q = rs_data;
    rs_last_q = rs_last;
    net_rst_n_q = net_rst_n;

    // drive the next cycle
    #(NET_DRIVE);
    if (withdraw_request) begin
      if (link_state != LINK_CLOSED) begin
        fail("bench withdrew a beat while the link was open");
      end
      ld_valid = 1'b0;
      tr_chal_valid = 1'b0;
      ld_queue.delete();
      chal_queue.delete();
      withdraw_request = 0;
    end
    if (!(ld_valid && !ld_take)) begin
      if (ld_queue.size() > 0 && !load_gap()) begin
        ld_valid = 1'b1;
        ld_data = ld_queue[0];
      end else begin
        ld_valid = 1'b0;
        ld_data = {net_random(), net_random(), net_random(), net_random()};
      end
    end
    if (!(tr_chal_valid && !chal_take)) begin
      if (chal_queue.size() > 0 && !chal_block && chal_queue[0].earliest <= net_cycle + 1) begin
        tr_chal_valid = 1'b1;
        tr_chal_data = chal_queue[0].value;
      end else begin
        tr_chal_valid = 1'b0;
        tr_chal_data = net_random();
      end
    end
    tr_poly_ready = ready_decision(0, poly_block);
    rs_ready = ready_decision(1, rs_block);
  end

  // ---------------------------------------------------------------------------
  // stream helpers

  task automatic wait_net(input int cycles);
    repeat (cycles) @(posedge net_clk);
  endtask

  task automatic set_stalls(input int level);
    case (level)
      0: begin
        ld_gap_percent = 0;
        ld_long_permille = 0;
        ready_stall_percent = '{0, 0};
        ready_long_permille = '{0, 0};
        chal_delay_max = 0;
        chal_long_permille = 0;
      end
      1: begin
        ld_gap_percent = 20;
        ld_long_permille = 5;
        ld_long_max = 40;
        ready_stall_percent = '{30, 30};
        ready_long_permille = '{10, 10};
        ready_long_max = '{60, 60};
        chal_delay_max = 12;
        chal_long_permille = 50;
        chal_long_max = 80;
      end
      default: begin
        ld_gap_percent = 50;
        ld_long_permille = 10;
        ld_long_max = 400;
        ready_stall_percent = '{60, 70};
        ready_long_permille = '{20, 20};
        ready_long_max = '{800, 1500};
        chal_delay_max = 40;
        chal_long_permille = 100;
        chal_long_max = 600;
      end
    endcase
    ld_gap_left = 0;
    ready_stall_left = '{0, 0};
  endtask

  task automatic push_mask_beats(input int repetition, input int first, input int count);
    for (int beat = first; beat < first + count; beat++) begin
      ld_queue.push_back(mask_words[repetition*ROUNDS + beat]);
    end
  endtask

  task automatic push_table_beats(input int job, input int first, input int count);
    for (int beat = first; beat < first + count; beat++) begin
      ld_queue.push_back(table_words[table_base[job] + beat]);
    end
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

  task automatic wait_loads_taken(input int target, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (loads_taken < target && cycles < limit_cycles) begin
      @(posedge net_clk);
      cycles++;
    end
    if (loads_taken < target) begin
      fail($sformatf("only %0d of %0d load beats taken", loads_taken, target));
    end
  endtask

  // ---------------------------------------------------------------------------
  // job step bodies

  task automatic serve_begin_load_mask(input int repetition);
    logic [31:0] status;
    write_cfg(cfg_shadow[3:0], repetition);
    push_mask_beats(repetition, 0, ROUNDS);
    ld_credit += ROUNDS;
    command(CMD_LOAD_MASK, ACCEPT, status);
  endtask

  task automatic serve_load_mask(input int repetition);
    logic [31:0] status;
    serve_begin_load_mask(repetition);
    wait_loads_sent(4000, "mask load");
    wait_status(BUSY | (32'h100 << repetition), 32'h100 << repetition, 50, "mask stored", status);
    masks_expected[repetition] = 1'b1;
    if (status[12:8] != masks_expected) begin
      fail($sformatf("MASK_LOADED %b, expected %b", status[12:8], masks_expected));
    end
  endtask

  task automatic serve_ensure_mask(input int repetition);
    if (!masks_expected[repetition]) begin
      serve_load_mask(repetition);
    end
  endtask

  task automatic serve_begin_load_tables(input int job);
    logic [31:0] status;
    int beats;
    beats = 1 << job_log_size(job);
    write_cfg(job_log_size(job), cfg_shadow[10:8]);
    push_table_beats(job, 0, beats);
    ld_credit += beats;
    command(CMD_LOAD_TABLES, ACCEPT, status);
  endtask

  task automatic serve_load_tables(input int job);
    logic [31:0] status;
    serve_begin_load_tables(job);
    wait_loads_sent(40 * (1 << job_log_size(job)) + 4000, "table load");
    wait_status(BUSY | TABLES_LOADED, TABLES_LOADED, 50, "tables stored", status);
  endtask

  task automatic serve_start_job(input int job);
    logic [31:0] status;
    write_cfg(cfg_shadow[3:0], job_repetition(job));
    job_index = job;
    job_n = job_log_size(job);
    poly_count = 0;
    chal_count = 0;
    chal_pushed = 0;
    result_count = 0;
    job_active = 1;
    command(CMD_START, ACCEPT, status);
    start_ack_time = last_ack_time;
  endtask

  task automatic wait_job_end(input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (job_active && $realtime < deadline) begin
      @(posedge net_clk);
    end
    if (job_active) begin
      fail($sformatf("job %0d unfinished: %0d round polynomials, %0d challenges, %0d result beats taken", job_index,
                     poly_count, chal_count, result_count));
      job_active = 0;
    end
  endtask

  task automatic serve_finish_job();
    logic [31:0] status;
    wait_job_end(200000.0);
    wait_status(BUSY | WAITING | DONE | ABORTED, DONE, 50, "job done", status);
  endtask

  task automatic serve_run_job(input int job);
    note($sformatf("job %0d: n = %0d, q = %0d", job, job_log_size(job), job_repetition(job)));
    serve_ensure_mask(job_repetition(job));
    serve_load_tables(job);
    serve_start_job(job);
    serve_finish_job();
  endtask

  task automatic wait_rounds(input int count, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (job_active && poly_count < count && $realtime < deadline) begin
      @(posedge net_clk);
    end
    if (poly_count < count) begin
      fail($sformatf("job %0d reached only round %0d of %0d", job_index, poly_count, count));
    end
  endtask

  // ---------------------------------------------------------------------------
  // aborts and resets

  task automatic mark_abort(input real margin_ns);
    if (!results_kept) begin
      job_active = 0;
    end
    ld_credit = 0;
    if (link_state == LINK_OPEN) begin
      link_state = LINK_ABORTING;
      closed_at = $realtime + margin_ns;
    end else if (link_state == LINK_ABORTING && closed_at > $realtime + margin_ns) begin
      closed_at = $realtime + margin_ns;
    end
  endtask

  task automatic serve_abort_command();
    logic [31:0] status;
    command(CMD_ABORT, ACCEPT, status);
    mark_abort(COMMAND_ABORT_MARGIN);
  endtask

  // Assert a cause of abort 13 ps late so that it never meets a clock edge in the same time step.
  task automatic assert_reset(input int kind);
    #(0.013);
    case (kind)
      CORE_RESET: begin
        core_rst_n = 1'b0;
        mark_abort(CORE_ABORT_MARGIN);
      end
      NET_RESET: begin
        net_rst_n = 1'b0;
        net_reset_fall = $realtime;
        mark_abort(0.05);
      end
      REG_RESET: begin
        reg_rst_n = 1'b0;
        reg_reset_fall = $realtime;
        mark_abort(REG_ABORT_MARGIN);
        cfg_shadow = CFG_RESET;
      end
      default: begin
        scu_pll_sim_pkg::force_unlock = 1'b1;
        mark_abort(CORE_ABORT_MARGIN);
      end
    endcase
    if (kind != NET_RESET) begin
      masks_expected = '0;
    end
  endtask

  task automatic release_reset(input int kind);
    case (kind)
      CORE_RESET: core_rst_n = 1'b1;
      NET_RESET: net_rst_n = 1'b1;
      REG_RESET: reg_rst_n = 1'b1;
      default: scu_pll_sim_pkg::force_unlock = 1'b0;
    endcase
  endtask

  function automatic real reset_minimum(input int kind);
    case (kind)
      CORE_RESET: return CORE_RESET_MIN;
      NET_RESET: return NET_RESET_MIN;
      REG_RESET: return REG_RESET_MIN;
      default: return 1.5;
    endcase
  endfunction

  task automatic pulse_reset(input int kind, input real length_ns);
    assert_reset(kind);
    #(length_ns);
    release_reset(kind);
  endtask

  function automatic string cause_name(input int kind);
    case (kind)
      CORE_RESET: return "core_rst_n";
      NET_RESET: return "net_rst_n";
      REG_RESET: return "reg_rst_n";
      default: return "LOCK loss";
    endcase
  endfunction

  // Wait for the core, take offered beats, withdraw held ones and CLEAR.
  task automatic serve_recover();
    logic [31:0] status;
    int tries;
    serve_wait_core_up();
    if (link_state == LINK_OPEN) begin
      fail("bench: recovery without an abort");
      link_state = LINK_CLOSED;
    end
    while (link_state != LINK_CLOSED) begin
      @(posedge net_clk);
    end
    drain = 1;
    withdraw_request = 1;
    wait_net(12);
    read_status(status);
    if ((status & (ABORTED | BUSY | WAITING | DONE | TABLES_LOADED)) != ABORTED) begin
      fail($sformatf("STATUS %h after an abort: ABORTED alone expected among the job bits", status));
    end
    if (status[12:8] != masks_expected) begin
      fail($sformatf("STATUS %h after an abort: MASK_LOADED %b expected", status, masks_expected));
    end
    tries = 0;
    command(CMD_CLEAR, ANY_OUTCOME, status);
    while ((status & ABORTED) != 0 && tries < 4) begin
      wait_net(40);
      tries++;
      command(CMD_CLEAR, ANY_OUTCOME, status);
    end
    if ((status & (ABORTED | ERRORS)) != 0) begin
      fail($sformatf("CLEAR not accepted after taking the offered beats: STATUS %h", status));
    end
    link_state = LINK_OPEN;
    drain = 0;
    chal_queue.delete();
    ld_credit = 0;
    job_active = 0;
  endtask

  task automatic serve_access_after_reset(input int kind);
    logic [31:0] status;
    read_status(status);
    case (kind)
      NET_RESET: begin
        if ((status & (ABORTED | BUSY)) != ABORTED) begin
          fail($sformatf("STATUS %h in the first access after net_rst_n", status));
        end
      end
      REG_RESET: begin
        if ((status & (CORE_DOWN | LOCK | ERRORS)) != CORE_DOWN) begin
          fail($sformatf("STATUS %h in the first access after reg_rst_n", status));
        end
        expect_register(REG_CFG, 32'hFFFF_FFFF, CFG_RESET, "CFG after reg_rst_n");
        expect_register(REG_PLL_CTRL, ~EN_ACTIVE, PLL_CTRL_RESET, "PLL_CTRL after reg_rst_n");
      end
      default: begin
        if ((status & (CORE_DOWN | ABORTED)) != (CORE_DOWN | ABORTED)) begin
          fail($sformatf("STATUS %h in the first access after %s", status, cause_name(kind)));
        end
      end
    endcase
  endtask

  task automatic serve_wait_core_up();
    logic [31:0] status;
    wait_status(CORE_DOWN | LOCK, LOCK, 200, "core back up", status);
  endtask

  // job steps
  localparam int STEP_LOAD_MASK = 1;
  localparam int STEP_ENSURE_MASK = 2;
  localparam int STEP_BEGIN_TABLES = 3;
  localparam int STEP_LOAD_TABLES = 4;
  localparam int STEP_START = 5;
  localparam int STEP_FINISH = 6;
  localparam int STEP_RUN = 7;
  localparam int STEP_RECOVER = 8;
  localparam int STEP_ABORT = 9;
  localparam int STEP_AFTER_RESET = 10;
  localparam int STEP_CORE_UP = 11;

  int step_requests = 0;
  int step_served = 0;
  int step_op;
  int step_argument;

  always begin : step_service
    wait (step_requests != step_served);
    case (step_op)
      STEP_LOAD_MASK: serve_load_mask(step_argument);
      STEP_ENSURE_MASK: serve_ensure_mask(step_argument);
      STEP_BEGIN_TABLES: serve_begin_load_tables(step_argument);
      STEP_LOAD_TABLES: serve_load_tables(step_argument);
      STEP_START: serve_start_job(step_argument);
      STEP_FINISH: serve_finish_job();
      STEP_RUN: serve_run_job(step_argument);
      STEP_RECOVER: serve_recover();
      STEP_ABORT: serve_abort_command();
      STEP_AFTER_RESET: serve_access_after_reset(step_argument);
      default: serve_wait_core_up();
    endcase
    step_served = step_requests;
  end

  task automatic step_call(input int op, input int argument);
    int ticket;
    step_op = op;
    step_argument = argument;
    step_requests++;
    ticket = step_requests;
    wait (step_served == ticket);
  endtask

  task automatic load_mask(input int repetition);
    step_call(STEP_LOAD_MASK, repetition);
  endtask

  task automatic ensure_mask(input int repetition);
    step_call(STEP_ENSURE_MASK, repetition);
  endtask

  task automatic begin_load_tables(input int job);
    step_call(STEP_BEGIN_TABLES, job);
  endtask

  task automatic load_tables(input int job);
    step_call(STEP_LOAD_TABLES, job);
  endtask

  task automatic start_job(input int job);
    step_call(STEP_START, job);
  endtask

  task automatic finish_job();
    step_call(STEP_FINISH, 0);
  endtask

  task automatic run_job(input int job);
    step_call(STEP_RUN, job);
  endtask

  task automatic recover();
    step_call(STEP_RECOVER, 0);
  endtask

  task automatic abort_command();
    step_call(STEP_ABORT, 0);
  endtask

  task automatic access_after_reset(input int kind);
    step_call(STEP_AFTER_RESET, kind);
  endtask

  task automatic wait_core_up();
    step_call(STEP_CORE_UP, 0);
  endtask

  // ---------------------------------------------------------------------------
  // power-up

  task automatic power_up();
    logic [31:0] status;
    core_rst_n = 1'b0;
    net_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    link_state = LINK_CLOSED;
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

    // check reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CFG, 32'hFFFF_FFFF, CFG_RESET, "CFG after reset");
    expect_register(REG_PLL_CTRL, ~EN_ACTIVE, PLL_CTRL_RESET, "PLL_CTRL after reset");
    read_status(status);
    if ((status & ~LOCK) != (CORE_DOWN | ABORTED)) begin
      fail($sformatf("STATUS %h after power-up, expected CORE_DOWN and ABORTED", status));
    end
    wait_core_up();
    expect_register(REG_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET | EN_ACTIVE, "PLL_CTRL after lock");
    read_status(status);
    if (status != (LOCK | ABORTED)) begin
      fail($sformatf("STATUS %h once the core is up, expected %h", status, LOCK | ABORTED));
    end
    link_state = LINK_CLOSED;
    command(CMD_CLEAR, ACCEPT, status);
    if (status != LOCK) begin
      fail($sformatf("STATUS %h after the first CLEAR", status));
    end
    link_state = LINK_OPEN;
    masks_expected = '0;
  endtask

  // ---------------------------------------------------------------------------
  // run: workload

  task automatic test_workload();
    real cycles;
    real round_cycles;
    int pairs;
    int pair_cycles;
    int pair_total;
    set_stalls(0);
    load_mask(0);
    load_tables(0);
    start_job(0);
    wait_job_end(100000.0);
    cycles = (job_end_time - start_ack_time) / CORE_PERIOD;

    // Compare each round with the cycles of its pairs
    // Round 1 is timed from the START acknowledgment, which may come after the slices have begun, so only
    // rounds 2 and later are held to their pairs.
    pair_total = 0;
    for (int round = 1; round <= job_n; round++) begin
      pairs = (round <= job_n - 2) ? ((1 << job_n) / 4) >> round : 0;
      pair_cycles = pairs * ((round == 1) ? PAIR_CYCLES_FIRST : PAIR_CYCLES_LATER);
      pair_total += pair_cycles;
      if (round == 1) begin
        round_cycles = (poly_offer_time[0] - start_ack_time) / CORE_PERIOD;
      end else begin
        round_cycles = (poly_offer_time[round-1] - chal_take_time[round-2]) / CORE_PERIOD;
      end
      note($sformatf("round %0d: %0d pairs a slice, %0d cycles of pairs, %0.1f core cycles to its round polynomial",
                     round, pairs, pair_cycles, round_cycles));
      if (round > 1 && round_cycles < real'(pair_cycles)) begin
        fail($sformatf("round %0d offered after %0.1f core cycles, less than its %0d cycles of pairs", round,
                       round_cycles, pair_cycles));
      end
    end
    note($sformatf("%0d multipliers a slice: %0d of %0d core cycles on pairs", scu_pkg::MULTIPLIERS, pair_total,
                   int'(cycles + 0.5)));
    $display("FIGURE sumcheck_cycles %0d", int'(cycles + 0.5));
    $display("FIGURE workload_start_ns %0.1f", start_ack_time);
    $display("FIGURE workload_end_ns %0.1f", job_end_time);
    finish_job();
  endtask

  // ---------------------------------------------------------------------------
  // run: repetitions

  task automatic test_repetitions();
    logic [31:0] status;
    set_stalls(0);

    // repetitions above 4 are refused
    for (int repetition = 5; repetition < 8; repetition++) begin
      write_cfg(8, repetition);
      command(CMD_LOAD_MASK, ERR_CONFIG, status);
      command(CMD_START, ERR_CONFIG, status);
      if ((status & (BUSY | ERR_STATE)) != 0) begin
        fail($sformatf("refused repetition %0d: STATUS %h", repetition, status));
      end
      command(CMD_CLEAR, ACCEPT, status);
    end
    wait_net(30);

    // every mask once, out of order
    load_mask(2);
    load_mask(0);
    load_mask(4);
    load_mask(1);
    load_mask(3);

    // five repetitions at n = 8, two at n = 12, one at n = 4
    for (int job = 1; job <= 5; job++) begin
      run_job(job);
    end
    run_job(6);
    run_job(7);
    run_job(8);
  endtask

  // ---------------------------------------------------------------------------
  // run: back-pressure

  task automatic test_backpressure();
    set_stalls(1);
    load_mask(2);
    run_job(9);

    set_stalls(2);
    load_mask(4);
    load_tables(12);
    poly_block = 1;
    rs_block = 1;
    start_job(12);
    wait_net(700);
    poly_block = 0;
    wait_rounds(job_log_size(12), 200000.0);
    wait_net(2500);
    rs_block = 0;
    finish_job();

    set_stalls(2);
    run_job(13);
  endtask

  // ---------------------------------------------------------------------------
  // run: each reset alone in mid-traffic

  task automatic reset_mid_traffic(input int kind, input real length_ns);
    int job;
    int target;
    challenge_t item;

    // mid-load
    job = 14;
    ensure_mask(job_repetition(job));
    set_stalls(1);
    target = loads_taken + 100 + int'(bench_below(800));
    begin_load_tables(job);
    wait_loads_taken(target, 20000);
    note($sformatf("%s during a table load", cause_name(kind)));
    set_stalls(0);
    pulse_reset(kind, length_ns);
    access_after_reset(kind);
    recover();

    // mid-round
    job = 9;
    ensure_mask(job_repetition(job));
    load_tables(job);
    start_job(job);
    wait_rounds(2 + int'(bench_below(5)), 100000.0);
    wait_net(int'(bench_below(60)));
    note($sformatf("%s during round %0d", cause_name(kind), poly_count));
    pulse_reset(kind, length_ns);
    item.value = bench_random();
    item.earliest = 0;
    chal_queue.push_back(item);
    access_after_reset(kind);
    recover();

    // full job
    set_stalls(0);
    run_job(10);
  endtask

  task automatic test_reset_alone();
    logic [31:0] status;
    int earlier;
    reset_mid_traffic(CORE_RESET, 5.0);
    reset_mid_traffic(NET_RESET, 9.0);
    reset_mid_traffic(REG_RESET, 30.0);

    // reg_rst_n alone during a load with a held beat
    note("reg_rst_n during a table load");
    ensure_mask(1);
    set_stalls(1);
    earlier = loads_taken;
    begin_load_tables(11);
    wait_loads_taken(earlier + 20, 4000);
    while (!ld_valid) begin
      @(posedge net_clk);
    end
    pulse_reset(REG_RESET, REG_RESET_MIN);
    access_after_reset(REG_RESET);
    wait_core_up();
    read_status(status);
    if ((status & (ABORTED | CORE_DOWN | BUSY | MASK_LOADED)) != ABORTED) begin
      fail($sformatf("STATUS %h after reg_rst_n during a load: ABORTED expected", status));
    end
    recover();
    set_stalls(1);
    run_job(11);
  endtask

  // ---------------------------------------------------------------------------
  // run: resets at their minimum lengths

  task automatic pulse_reset_set(input bit [3:0] kinds, input bit staggered);
    realtime release_time [4];
    bit pending;
    for (int kind = 0; kind < 4; kind++) begin
      if (kinds[kind]) begin
        if (staggered) begin
          #(real'(bench_below(3000)) / 1000.0);
        end
        assert_reset(kind);
        release_time[kind] = $realtime + reset_minimum(kind);
      end
    end
    pending = 1;
    while (pending) begin
      #(0.1);
      pending = 0;
      for (int kind = 0; kind < 4; kind++) begin
        if (kinds[kind]) begin
          if ($realtime >= release_time[kind]) begin
            release_reset(kind);
          end else begin
            pending = 1;
          end
        end
      end
    end
  endtask

  // reg-port access met by a reset in a chosen reg_clk cycle
  task automatic sweep_register_access(input int kind, input int offset);
    logic [31:0] rdata;
    bit completed;
    realtime phase;
    phase = real'(bench_below(4000)) / 1000.0;
    write_cfg(8, 4);
    ld_credit += ROUNDS;
    fork
      begin
        reg_access(1'b1, REG_CTRL, CMD_LOAD_MASK, rdata, completed);
        if (kind != REG_RESET && !completed) begin
          fail("access abandoned without reg_rst_n");
        end
        if (completed) begin
          observe_status(rdata);
        end
      end
      begin
        @(posedge reg_clk);
        repeat (offset) @(posedge reg_clk);
        #(phase);
        pulse_reset(kind, reset_minimum(kind));
        // the access in the first cycle after the reset ends
        if (!reg_in_use) begin
          read_status(rdata);
        end
      end
    join
    recover();
  endtask

  // stream beat met by a reset in a chosen net_clk cycle after a handshake
  task automatic sweep_load_beat(input int kind, input int offset);
    int target;
    realtime phase;
    phase = real'(bench_below(1000)) / 1000.0;
    ensure_mask(0);
    target = loads_taken + 5;
    begin_load_tables(10);
    wait_loads_taken(target, 2000);
    wait_net(offset);
    #(phase);
    pulse_reset(kind, reset_minimum(kind));
    recover();
  endtask

  task automatic sweep_result(input int kind, input int offset);
    realtime phase;
    int job;
    job = 8;
    phase = real'(bench_below(1000)) / 1000.0;
    ensure_mask(job_repetition(job));
    load_tables(job);
    start_job(job);
    while (job_active && chal_count < job_n - 1) begin
      @(posedge net_clk);
    end
    wait_net(offset);
    #(phase);
    pulse_reset(kind, reset_minimum(kind));
    recover();
  endtask

  task automatic test_reset_minimum();
    logic [31:0] status;
    int earlier;
    int first;
    int step;
    bit [3:0] kinds;
    first = seed % 2;
    step = 2;
    set_stalls(0);

    // no rs or tr_poly beat while the core is down or in its reset
    note("core_rst_n with results stalled");
    ensure_mask(3);
    load_tables(8);
    rs_block = 1;
    start_job(8);
    while (!rs_valid) begin
      @(posedge net_clk);
    end
    wait_net(5);
    earlier = results_dropped;
    pulse_reset(CORE_RESET, 2.0);
    wait_net(200);
    rs_block = 0;
    recover();
    if (results_dropped != earlier + 1) begin
      fail($sformatf("%0d result beats after core_rst_n, expected the one offered", results_dropped - earlier));
    end
    for (int offset = seed % 3; offset < 24; offset += 3) begin
      ensure_mask(3);
      load_tables(8);
      start_job(8);
      while (job_active && chal_count < job_n) begin
        @(posedge net_clk);
      end
      wait_net(offset);
      #(real'(bench_below(1000)) / 1000.0);
      pulse_reset(CORE_RESET, 2.0);
      recover();
    end

    // alone and together, from a random point of a job
    set_stalls(1);
    for (int trial = 0; trial < 6; trial++) begin
      int job;
      job = (trial % 2 == 0) ? 10 : 11;
      kinds = 4'(1 + bench_below(15));
      ensure_mask(job_repetition(job));
      if (bench_below(3) == 0) begin
        begin_load_tables(job);
        wait_net(int'(bench_below(60)));
      end else begin
        load_tables(job);
        start_job(job);
        wait_net(int'(bench_below(400)));
      end
      note($sformatf("reset set %b at minimum length", kinds));
      pulse_reset_set(kinds, bench_below(2) == 1);
      recover();
    end

    // each cycle of a register access
    set_stalls(0);
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s over a CTRL write", cause_name(kind)));
      for (int offset = first; offset < REG_ACK_LIMIT; offset += step) begin
        sweep_register_access(kind, offset);
      end
    end

    // each cycle of a load beat and of the last round and results
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s over a load beat", cause_name(kind)));
      for (int offset = first; offset < 10; offset += step) begin
        sweep_load_beat(kind, offset);
      end
      note($sformatf("%s over the last rounds", cause_name(kind)));
      for (int offset = first; offset < 48; offset += step) begin
        sweep_result(kind, offset);
      end
    end

    set_stalls(1);
    run_job(11);
    run_job(10);
  endtask

  // ---------------------------------------------------------------------------
  // run: ABORT

  task automatic test_abort();
    logic [31:0] status;
    int target;
    int earlier;
    challenge_t item;

    // ABORT mid-load
    set_stalls(1);
    load_mask(1);
    load_mask(3);
    target = loads_taken + 100 + int'(bench_below(300));
    begin_load_tables(15);
    wait_loads_taken(target, 20000);
    note("ABORT during a table load");
    abort_command();
    recover();
    write_cfg(9, 1);
    command(CMD_START, ERR_STATE, status);
    command(CMD_CLEAR, ACCEPT, status);

    // ABORT mid-round
    load_tables(14);
    start_job(14);
    wait_rounds(4, 100000.0);
    note("ABORT during a round");
    abort_command();
    recover();
    run_job(13);
    run_job(15);

    // ABORT while a round polynomial is offered
    set_stalls(0);
    ensure_mask(2);
    load_tables(9);
    start_job(9);
    wait_rounds(2, 20000.0);
    poly_block = 1;
    while (!tr_poly_valid) begin
      @(posedge net_clk);
    end
    wait_net(10);
    note("ABORT with a round polynomial offered");
    abort_command();
    while (link_state != LINK_CLOSED) begin
      @(posedge net_clk);
    end
    wait_net(20);
    if (!tr_poly_valid) begin
      fail("offered round polynomial withdrawn by ABORT");
    end
    command(CMD_CLEAR, ERR_STATE, status);
    earlier = polys_dropped;
    drain = 1;
    poly_block = 0;
    wait_net(4);
    if (polys_dropped != earlier + 1) begin
      fail($sformatf("%0d round polynomials taken after the abort, expected 1", polys_dropped - earlier));
    end

    // offer the answer to the taken polynomial
    item.value = challenge_words[9*ROUNDS + 2];
    item.earliest = 0;
    chal_queue.push_back(item);
    earlier = chals_taken;
    wait_net(100);
    if (chals_taken != earlier) begin
      fail("challenge taken while ABORTED is set");
    end
    recover();
    run_job(8);
  endtask

  // ---------------------------------------------------------------------------
  // run: PLL disable and LOCK loss

  task automatic test_pll_loss();
    logic [31:0] status;
    logic [31:0] rdata;
    bit completed;
    set_stalls(0);

    // PLL_CTRL refused during a job
    ensure_mask(1);
    load_tables(11);
    start_job(11);
    reg_write(REG_PLL_CTRL, 32'h0000_0008, status);
    if ((status & ERR_PLL) == 0) begin
      fail($sformatf("PLL_CTRL write during a job not refused: STATUS %h", status));
    end
    expect_register(REG_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET | EN_ACTIVE, "PLL_CTRL after a refused write");
    finish_job();
    command(CMD_CLEAR, ACCEPT, status);

    // PLL disabled while idle, and commands with the core clock stopped
    note("PLL disabled");
    reg_write(REG_PLL_CTRL, 32'h0000_0009, status);
    mark_abort(CORE_ABORT_MARGIN);
    masks_expected = '0;
    expect_register(REG_PLL_CTRL, 32'hFFFF_FFFF, 32'h0000_0009, "PLL_CTRL with EN clear");
    wait_status(CORE_DOWN | LOCK, CORE_DOWN, 20, "core down with the PLL disabled", status);
    repeat (100) @(posedge reg_clk);
    command(CMD_CLEAR, ERR_DOWN, status);
    write_cfg(4, 0);
    command(CMD_LOAD_MASK, ERR_DOWN, status);
    command(CMD_START, ERR_DOWN, status);
    command(CMD_ABORT, ERR_DOWN, status);
    expect_register(REG_CFG, 32'hFFFF_FFFF, 32'h0000_0004, "CFG while the core is down");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID while the core is down");
    read_status(status);
    if ((status & (CORE_DOWN | LOCK | ERR_DOWN)) != (CORE_DOWN | ERR_DOWN)) begin
      fail($sformatf("STATUS %h with the PLL disabled", status));
    end
    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET, status);
    wait_core_up();
    read_status(status);
    if ((status & (ERR_DOWN | ABORTED)) != (ERR_DOWN | ABORTED)) begin
      fail($sformatf("STATUS %h once the PLL runs again: ERR_DOWN and ABORTED must hold until CLEAR", status));
    end
    recover();

    // divider at which the PLL never locks
    note("FBDIV 0");
    reg_write(REG_PLL_CTRL, 32'h0000_0100, status);
    mark_abort(CORE_ABORT_MARGIN);
    repeat (150) @(posedge reg_clk);
    command(CMD_CLEAR, ERR_DOWN, status);
    if ((status & (CORE_DOWN | LOCK)) != CORE_DOWN) begin
      fail($sformatf("STATUS %h with FBDIV 0", status));
    end
    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET, status);
    recover();

    // other divider
    note("FBDIV 8");
    reg_write(REG_PLL_CTRL, 32'h0000_0108, status);
    mark_abort(CORE_ABORT_MARGIN);
    recover();
    expect_register(REG_PLL_CTRL, 32'hFFFF_FFFF, 32'h0000_0108 | EN_ACTIVE, "PLL_CTRL at FBDIV 8");
    run_job(10);
    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET, status);
    mark_abort(CORE_ABORT_MARGIN);
    masks_expected = '0;
    recover();

    // LOCK loss mid-round
    set_stalls(1);
    ensure_mask(1);
    load_tables(11);
    start_job(11);
    wait_rounds(2, 100000.0);
    note("LOCK lost during a round");
    pulse_reset(LOCK_LOSS, 5.0 + real'(bench_below(40)));
    read_status(status);
    if ((status & (CORE_DOWN | LOCK | ABORTED)) != (CORE_DOWN | ABORTED)) begin
      fail($sformatf("STATUS %h after a LOCK loss", status));
    end
    recover();
    run_job(11);

    // LOCK drop shorter than a reg_clk cycle, while idle
    pulse_reset(LOCK_LOSS, 1.5);
    wait_status(ABORTED, ABORTED, 100, "ABORTED after a short LOCK drop", status);
    recover();

    // LOCK loss in each cycle of a CTRL write
    set_stalls(0);
    for (int offset = 0; offset < 8; offset++) begin
      write_cfg(4, 4);
      ld_credit += ROUNDS;
      fork
        reg_access(1'b1, REG_CTRL, CMD_LOAD_MASK, rdata, completed);
        begin
          repeat (offset + 1) @(posedge reg_clk);
          pulse_reset(LOCK_LOSS, 3.0);
        end
      join
      if (!completed) begin
        fail("access abandoned by a LOCK loss");
      end
      recover();
    end
    run_job(10);
  endtask

  // ---------------------------------------------------------------------------
  // run: requests that meet

  task automatic test_conflicts();
    logic [31:0] status;
    int earlier;
    set_stalls(0);

    // register map
    reg_write(REG_ID, 32'h0, status);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL read");
    reg_write(REG_CFG, 32'hFFFF_FFFF, status);
    expect_register(REG_CFG, 32'hFFFF_FFFF, 32'h0000_070F, "CFG undefined bits");
    reg_write(REG_STATUS, 32'hFFFF_FFFF, status);
    if (status != LOCK) begin
      fail($sformatf("STATUS %h after a write to STATUS", status));
    end
    for (int index = 5; index < 64; index += 29) begin
      reg_write(6'(index), 32'hFFFF_FFFF, status);
      expect_register(6'(index), 32'hFFFF_FFFF, 32'h0, "unused register");
    end

    // undefined codes, and CLEAR with ABORTED clear
    for (int code = 0; code < 8; code += (code == 0) ? 6 : 1) begin
      command(code, ERR_CONFIG, status);
      command(CMD_CLEAR, ACCEPT, status);
    end

    // ABORT while idle, then configuration ahead of state
    abort_command();
    wait_net(10);
    write_cfg(4, 5);
    command(CMD_LOAD_MASK, ERR_CONFIG, status);
    command(CMD_START, ERR_CONFIG, status);
    write_cfg(3, 0);
    command(CMD_LOAD_TABLES, ERR_CONFIG, status);
    write_cfg(13, 0);
    command(CMD_LOAD_TABLES, ERR_CONFIG, status);
    if ((status & ERR_STATE) != 0) begin
      fail($sformatf("configuration fault reported as a state conflict: STATUS %h", status));
    end
    write_cfg(4, 0);
    command(CMD_LOAD_MASK, ERR_STATE, status);
    command(CMD_LOAD_TABLES, ERR_STATE, status);
    command(CMD_START, ERR_STATE, status);
    recover();

    // load beats with no load command wait, and lead the next load
    write_cfg(4, 4);
    push_mask_beats(4, 0, 1);
    wait_net(80);
    if (ld_queue.size() != 1) begin
      fail("load beat taken with no load command");
    end
    push_mask_beats(4, 1, ROUNDS - 1);
    ld_credit += ROUNDS;
    command(CMD_LOAD_MASK, ACCEPT, status);
    wait_loads_sent(2000, "mask load");
    wait_status(BUSY | MASK_LOADED, 32'h1000, 50, "mask 4 stored", status);
    masks_expected[4] = 1'b1;

    // commands during a stalled load
    write_cfg(5, 4);
    push_table_beats(12, 0, 20);
    ld_credit += 32;
    command(CMD_LOAD_TABLES, ACCEPT, status);
    wait_loads_sent(2000, "first table beats");
    wait_net(20);
    command(CMD_LOAD_MASK, ERR_STATE, status);
    command(CMD_LOAD_TABLES, ERR_STATE, status);
    command(CMD_START, ERR_STATE, status);
    reg_write(REG_PLL_CTRL, 32'h0000_0008, status);
    if ((status & (ERR_PLL | CORE_DOWN | BUSY)) != (ERR_PLL | BUSY)) begin
      fail($sformatf("PLL_CTRL write during a load: STATUS %h", status));
    end
    expect_register(REG_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET | EN_ACTIVE, "PLL_CTRL after a refused write");
    write_cfg(6, 1);
    expect_register(REG_CFG, 32'hFFFF_FFFF, 32'h0000_0106, "CFG written during a load");
    read_status(status);
    if (status != (LOCK | ERR_PLL | ERR_STATE | BUSY | 32'h1000)) begin
      fail($sformatf("STATUS %h during the stalled load", status));
    end
    command(CMD_CLEAR, ACCEPT, status);
    if ((status & BUSY) == 0) begin
      fail($sformatf("CLEAR ended the load: STATUS %h", status));
    end
    push_table_beats(12, 20, 12);
    wait_loads_sent(2000, "last table beats");
    wait_status(BUSY | TABLES_LOADED, TABLES_LOADED, 50, "tables stored", status);

    // START for a repetition without a mask
    write_cfg(6, 0);
    command(CMD_START, ERR_STATE, status);
    if ((status & TABLES_LOADED) == 0) begin
      fail($sformatf("refused START cleared TABLES_LOADED: STATUS %h", status));
    end
    command(CMD_CLEAR, ACCEPT, status);

    // job with an early challenge, commands, a missing challenge and a second challenge
    poly_block = 1;
    start_job(12);
    push_challenges(1);
    wait_net(150);
    command(CMD_LOAD_MASK, ERR_STATE, status);
    command(CMD_LOAD_TABLES, ERR_STATE, status);
    command(CMD_START, ERR_STATE, status);
    reg_write(REG_PLL_CTRL, 32'h0000_0108, status);
    if ((status & ERR_PLL) == 0) begin
      fail($sformatf("PLL_CTRL write during a job not refused: STATUS %h", status));
    end
    write_cfg(12, 0);
    command(CMD_CLEAR, ACCEPT, status);
    poly_block = 0;
    wait_rounds(2, 20000.0);
    chal_block = 1;
    wait_net(300);
    read_status(status);
    if ((status & (BUSY | WAITING)) != (BUSY | WAITING)) begin
      fail($sformatf("STATUS %h while a challenge is owed", status));
    end
    chal_lookahead = 1;
    push_challenges(3);
    chal_block = 0;
    rs_block = 1;
    wait_rounds(job_log_size(12), 20000.0);
    wait_net(200);
    rs_block = 0;
    chal_lookahead = 0;
    finish_job();
    command(CMD_START, ERR_STATE, status);
    command(CMD_CLEAR, ACCEPT, status);

    // CLEAR refused while the result beats of a finished job wait
    // The job has finished, so the abort keeps both beats, and they must arrive exactly before CLEAR is taken.
    ensure_mask(0);
    load_tables(10);
    rs_block = 1;
    start_job(10);
    while (!rs_valid) begin
      @(posedge net_clk);
    end
    wait_net(20);
    results_kept = 1;
    abort_command();
    while (link_state != LINK_CLOSED) begin
      @(posedge net_clk);
    end
    wait_net(10);
    command(CMD_CLEAR, ERR_STATE, status);
    earlier = results_dropped;
    rs_block = 0;
    recover();
    if (results_dropped != earlier || result_count != 2) begin
      fail($sformatf("%0d of the finished job's 2 result beats arrived after the abort (%0d dropped)", result_count,
                     results_dropped - earlier));
    end
    results_kept = 0;

    // PLL_CTRL write while idle that keeps the PLL running
    reg_write(REG_PLL_CTRL, PLL_CTRL_RESET, status);
    wait_net(100);
    read_status(status);
    if ((status & (CORE_DOWN | ABORTED | LOCK)) != LOCK) begin
      fail($sformatf("unchanged PLL_CTRL write disturbed the core: STATUS %h", status));
    end

    // two abort causes together
    ensure_mask(1);
    load_tables(11);
    start_job(11);
    wait_rounds(3, 20000.0);
    fork
      begin
        command(CMD_ABORT, ANY_OUTCOME, status);
        mark_abort(COMMAND_ABORT_MARGIN);
      end
      begin
        repeat (2) @(posedge reg_clk);
        pulse_reset(CORE_RESET, 3.0);
      end
    join
    recover();
    run_job(11);
  endtask

  // ---------------------------------------------------------------------------
  // run: aborts timed against the rounds

  // Abort a job at a set time after its START and recover. The next job's first round shows anything left of it.
  task automatic abort_job_at(input int job, input bit network_reset, input realtime after_start);
    realtime started;
    load_tables(job);
    start_job(job);
    started = $realtime;
    if (started + after_start > $realtime) begin
      #(started + after_start - $realtime);
    end
    if (poly_count < 1) begin
      fail($sformatf("job %0d: timed abort before its first round polynomial", job));
    end
    if (network_reset) begin
      pulse_reset(NET_RESET, NET_RESET_MIN);
    end else begin
      abort_command();
    end
    recover();
  endtask

  task automatic test_abort_timing();
    realtime offer [ROUNDS];
    realtime started;
    int job;
    job = 11;
    set_stalls(0);
    ensure_mask(job_repetition(job));

    // time the round polynomials of an unaborted job
    load_tables(job);
    start_job(job);
    started = $realtime;
    finish_job();
    for (int round = 0; round < job_log_size(job); round++) begin
      offer[round] = poly_offer_time[round] - started;
    end

    // net_rst_n in each net_clk cycle of the window before rounds 2 to 4
    for (int round = 1; round < 4; round++) begin
      note($sformatf("net_rst_n 10 to 15 ns before round %0d is offered", round + 1));
      for (int lead = 10; lead <= 15; lead++) begin
        abort_job_at(job, 1'b1, offer[round] - real'(lead));
      end
    end

    // ABORT in each reg_clk cycle of the window before rounds 2 to 4
    for (int round = 1; round < 4; round++) begin
      note($sformatf("ABORT 12 to 24 ns before round %0d is offered", round + 1));
      for (int lead = 12; lead <= 24; lead += 4) begin
        abort_job_at(job, 1'b0, offer[round] - real'(lead));
      end
    end

    run_job(job);
    run_job(10);
  endtask

  // ---------------------------------------------------------------------------
  // run: LOCK_LOST set, held and cleared

  // Read STATUS in the cycle after reg_ack of the last access falls, the first in which a new access may start
  task automatic read_status_at_once(output logic [31:0] status);
    access_at_once = 1;
    read_status(status);
    access_at_once = 0;
  endtask

  function automatic void check_lock_lost(input logic [31:0] status, input bit expected, input string what);
    if (((status & LOCK_LOST) != 0) != expected) begin
      fail($sformatf("%s: STATUS %h, LOCK_LOST %0d expected", what, status, expected));
    end
  endfunction

  task automatic test_lock_lost();
    logic [31:0] status;
    int earlier;
    set_stalls(0);

    // loss of lock during a job, with a round polynomial offered
    ensure_mask(1);
    load_tables(11);
    start_job(11);
    wait_rounds(2, 100000.0);
    poly_block = 1;
    while (!tr_poly_valid) begin
      @(posedge net_clk);
    end
    note("LOCK lost during round 3 with its round polynomial offered");
    assert_reset(LOCK_LOSS);

    // The first read may be sampled before LOCK is seen to fall. Every later one must show LOCK_LOST.
    read_status(status);
    for (int read = 0; read < 3; read++) begin
      expect_register(REG_STATUS, CORE_DOWN | LOCK | LOCK_LOST, CORE_DOWN | LOCK_LOST, "LOCK_LOST after the loss");
    end
    expect_register(REG_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET | EN_ACTIVE, "PLL_CTRL after the loss");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the loss");
    write_cfg(6, 2);
    expect_register(REG_CFG, 32'hFFFF_FFFF, 32'h0000_0206, "CFG after the loss");
    command(CMD_CLEAR, ERR_DOWN, status);
    check_lock_lost(status, 1, "CLEAR refused with the core down");
    expect_register(REG_STATUS, LOCK_LOST | ERR_DOWN, LOCK_LOST | ERR_DOWN, "LOCK_LOST after a refused CLEAR");
    release_reset(LOCK_LOSS);
    wait_core_up();

    // CLEAR refused while the round polynomial is still offered
    while (link_state != LINK_CLOSED) begin
      @(posedge net_clk);
    end
    if (!tr_poly_valid) begin
      fail("offered round polynomial withdrawn by the loss of lock");
    end
    expect_register(REG_STATUS, ABORTED | LOCK_LOST, ABORTED | LOCK_LOST, "LOCK_LOST once the core is up");
    command(CMD_CLEAR, ERR_STATE, status);
    check_lock_lost(status, 1, "CLEAR refused with a round polynomial offered");
    command(CMD_START, ERR_STATE, status);
    expect_register(REG_STATUS, LOCK_LOST | ERR_STATE, LOCK_LOST | ERR_STATE, "LOCK_LOST after a refused START");
    earlier = polys_dropped;
    drain = 1;
    poly_block = 0;
    wait_net(4);
    if (polys_dropped != earlier + 1) begin
      fail($sformatf("%0d round polynomials taken after the loss, expected 1", polys_dropped - earlier));
    end
    expect_register(REG_STATUS, LOCK_LOST, LOCK_LOST, "LOCK_LOST with the round polynomial taken");

    // accepted CLEAR
    recover();
    read_status_at_once(status);
    check_lock_lost(status, 0, "first access after the accepted CLEAR");
    run_job(11);
    expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST after a job");

    // loss of lock while idle, cleared by reg_rst_n
    note("LOCK lost while idle, then reg_rst_n");
    assert_reset(LOCK_LOSS);
    read_status(status);
    expect_register(REG_STATUS, CORE_DOWN | LOCK | LOCK_LOST, CORE_DOWN | LOCK_LOST, "LOCK_LOST after an idle loss");
    release_reset(LOCK_LOSS);
    wait_core_up();
    abort_command();
    expect_register(REG_STATUS, ABORTED | LOCK_LOST, ABORTED | LOCK_LOST, "LOCK_LOST after ABORT");
    #(real'(bench_below(4000)) / 1000.0);
    pulse_reset(REG_RESET, REG_RESET_MIN);
    access_after_reset(REG_RESET);
    wait_core_up();
    expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST after reg_rst_n");
    recover();

    // loss of lock while idle, cleared by CLEAR
    note("LOCK lost for over a reg_clk cycle while idle, then CLEAR");
    pulse_reset(LOCK_LOSS, 4.5 + real'(bench_below(3500)) / 1000.0);
    wait_status(LOCK_LOST, LOCK_LOST, 10, "LOCK_LOST after an idle loss", status);
    wait_core_up();
    expect_register(REG_STATUS, LOCK_LOST, LOCK_LOST, "LOCK_LOST once the core is up");
    recover();
    read_status_at_once(status);
    check_lock_lost(status, 0, "first access after the accepted CLEAR");

    // A drop shorter than a reg_clk cycle can fall between two samples of the LOCK synchronizer, so LOCK_LOST may
    // stay clear. Whichever value it takes must hold until CLEAR.
    note("LOCK lost for 1.5 ns while idle");
    pulse_reset(LOCK_LOSS, 1.5);
    wait_core_up();
    read_status(status);
    note($sformatf("LOCK_LOST %0d after the short loss", (status & LOCK_LOST) != 0));
    expect_register(REG_STATUS, LOCK_LOST, status & LOCK_LOST, "LOCK_LOST on the next read");
    recover();
    run_job(10);
  endtask

  // ---------------------------------------------------------------------------
  // run: identifier, and enable drops that leave LOCK_LOST clear

  task automatic test_revision();
    logic [31:0] status;
    logic [31:0] data;
    realtime lengths [4];
    realtime request_time;
    realtime loss_time;
    realtime write_ack_time;
    realtime cycle;
    bit held;
    set_stalls(0);

    // identifier
    reg_write(REG_ID, ~ID_VALUE, status);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // PLL_CTRL writes that clear EN or change FBDIV
    for (int write = 0; write < 2; write++) begin
      data = (write == 0) ? 32'h0000_0009 : 32'h0000_0108;
      note($sformatf("PLL_CTRL write %h", data));
      reg_write(REG_PLL_CTRL, data, status);
      mark_abort(CORE_ABORT_MARGIN);
      masks_expected = '0;
      check_lock_lost(status, 0, "PLL_CTRL write");
      read_status_at_once(status);
      check_lock_lost(status, 0, "first access after the PLL_CTRL write");
      wait_status(CORE_DOWN | LOCK, CORE_DOWN, 20, "core down after the PLL_CTRL write", status);
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID while the core is down");
      expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST with the core down");
      if (data[8]) begin
        wait_core_up();
        expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST at FBDIV 8");
      end

      // restore the reset value
      reg_write(REG_PLL_CTRL, PLL_CTRL_RESET, status);
      read_status_at_once(status);
      check_lock_lost(status, 0, "first access after PLL_CTRL is restored");
      recover();
      expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST with the PLL running again");
    end

    // reg_rst_n at its minimum length and longer
    lengths[0] = REG_RESET_MIN;
    lengths[1] = REG_RESET_MIN;
    lengths[2] = REG_RESET_MIN + real'(bench_below(24000)) / 1000.0;
    lengths[3] = 200.0;
    for (int pulse = 0; pulse < 4; pulse++) begin
      note($sformatf("reg_rst_n for %0.3f ns", lengths[pulse]));
      #(real'(bench_below(4000)) / 1000.0);
      pulse_reset(REG_RESET, lengths[pulse]);
      if (pulse == 1) begin
        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first access after reg_rst_n");
      end
      access_after_reset(REG_RESET);
      wait_core_up();
      expect_register(REG_STATUS, LOCK_LOST, 32'h0, "LOCK_LOST after reg_rst_n");
      recover();
    end

    // Sweep a loss of lock over the cycles around a PLL_CTRL write that drops EN_ACTIVE. The cycle that takes the
    // write is not specified, so only a loss more than two cycles ahead of the request must be reported, and only
    // one after reg_ack must not.
    note("LOCK lost in each reg_clk cycle around a PLL_CTRL write");
    cycle = 2.0 * REG_HALF;
    for (int offset = -4; offset <= 12; offset++) begin
      data = (offset % 2 == 0) ? 32'h0000_0009 : 32'h0000_0108;
      fork
        begin
          repeat (5) @(posedge reg_clk);
          request_time = $realtime + cycle + REG_DRIVE;
          reg_write(REG_PLL_CTRL, data, status);
          write_ack_time = last_ack_time;
        end
        begin
          repeat (6 + offset) @(posedge reg_clk);
          #(real'(bench_below(3980)) / 1000.0);
          assert_reset(LOCK_LOSS);
          loss_time = $realtime;
        end
      join
      mark_abort(CORE_ABORT_MARGIN);
      masks_expected = '0;
      read_status(status);
      held = (status & LOCK_LOST) != 0;
      note($sformatf("PLL_CTRL write %h: loss at %0.3f ns and reg_ack at %0.3f ns from the request, LOCK_LOST %0d",
                     data, loss_time - request_time, write_ack_time - request_time, held));
      if (loss_time < request_time - 2.0 * cycle && !held) begin
        fail("loss of lock ahead of the PLL_CTRL write not reported");
      end
      if (loss_time > write_ack_time && held) begin
        fail("loss of lock after the PLL_CTRL write reported");
      end
      expect_register(REG_STATUS, LOCK_LOST, status & LOCK_LOST, "LOCK_LOST on the next read");
      release_reset(LOCK_LOSS);
      reg_write(REG_PLL_CTRL, PLL_CTRL_RESET, status);
      check_lock_lost(status, held, "PLL_CTRL restored after the sweep point");
      recover();
    end
    run_job(10);
  endtask

  // ---------------------------------------------------------------------------
  // main

  initial begin
    realtime net_phase;
    realtime reg_phase;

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
    reg_in_use = 0;
    access_at_once = 0;
    access_end_time = -1.0;
    reg_ack_wait = 0;
    reg_release_wait = 0;
    reg_ack_previous = 1'b0;
    last_status = '0;
    last_ack_time = 0;
    cfg_shadow = CFG_RESET;
    masks_expected = '0;
    link_state = LINK_CLOSED;
    closed_at = 0;
    net_cycle = 0;
    job_active = 0;
    job_index = 0;
    job_n = 0;
    poly_count = 0;
    chal_count = 0;
    chal_pushed = 0;
    result_count = 0;
    job_end_time = 0;
    start_ack_time = 0;
    chal_lookahead = 0;
    ld_credit = 0;
    polys_dropped = 0;
    results_dropped = 0;
    results_kept = 0;
    loads_taken = 0;
    chals_taken = 0;
    poly_block = 0;
    rs_block = 0;
    chal_block = 0;
    drain = 0;
    withdraw_request = 0;
    poly_valid_q = 1'b0;
    poly_take_q = 1'b0;
    poly_data_q = '0;
    rs_valid_q = 1'b0;
    rs_take_q = 1'b0;
    rs_last_q = 1'b0;
    rs_data_q = '0;
    net_rst_n_q = 1'b0;
    net_reset_fall = 0;
    reg_reset_fall = 0;
    ld_long_max = 1;
    ready_long_max = '{1, 1};
    chal_long_max = 1;
    set_stalls(0);
    scu_pll_sim_pkg::force_unlock = 1'b0;

    // run selection
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 400000.0;
    end
    bench_random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0003);
    net_random_state = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0002_0005);
    if (bench_random_state == 0) begin
      bench_random_state = 1;
    end
    if (net_random_state == 0) begin
      net_random_state = 1;
    end
    note($sformatf("seed %0d", seed));
    load_cases();

    // clocks with seeded phases
    net_phase = real'(bench_below(1000)) / 1000.0;
    reg_phase = real'(bench_below(4000)) / 1000.0;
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
    case (test_name)
      "workload": test_workload();
      "repetitions": test_repetitions();
      "backpressure": test_backpressure();
      "reset_alone": test_reset_alone();
      "reset_minimum": test_reset_minimum();
      "abort": test_abort();
      "pll_loss": test_pll_loss();
      "conflicts": test_conflicts();
      "abort_timing": test_abort_timing();
      "lock_lost": test_lock_lost();
      "revision": test_revision();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_net(20);
    note($sformatf("%0d load beats, %0d challenges taken", loads_taken, chals_taken));
    finish_run();
  end

endmodule
