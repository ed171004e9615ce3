// Top smoke test of the job engine

module scu_top_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint unsigned P = 64'h7fff_ffff;
  localparam real CORE_PERIOD_NS = 8.0 / 9.0;
  localparam real TIMEOUT_NS = 60000.0;

  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_CFG = 6'd2;
  localparam logic [5:0] REG_STATUS = 6'd3;

  localparam logic [31:0] CMD_LOAD_MASK = 32'd1;
  localparam logic [31:0] CMD_LOAD_TABLES = 32'd2;
  localparam logic [31:0] CMD_START = 32'd3;
  localparam logic [31:0] CMD_ABORT = 32'd4;
  localparam logic [31:0] CMD_CLEAR = 32'd5;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_WAITING = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_ABORTED = 3;
  localparam int STATUS_TABLES_LOADED = 7;
  localparam int STATUS_LOCK = 16;
  localparam int STATUS_CORE_DOWN = 17;

  logic         ref_clk = 1'b0;
  logic         net_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         net_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [127:0] ld_data = '0;
  logic         rs_valid;
  logic         rs_ready = 1'b1;
  logic [127:0] rs_data;
  logic         rs_last;
  logic         tr_poly_valid;
  logic         tr_poly_ready = 1'b1;
  logic [95:0]  tr_poly_data;
  logic         tr_chal_valid = 1'b0;
  logic         tr_chal_ready;
  logic [31:0]  tr_chal_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [11:0]  scan_out;

  scu_top dut (
    .ref_clk      (ref_clk),
    .net_clk      (net_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .net_rst_n    (net_rst_n),
    .reg_rst_n    (reg_rst_n),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .rs_valid     (rs_valid),
    .rs_ready     (rs_ready),
    .rs_data      (rs_data),
    .rs_last      (rs_last),
    .tr_poly_valid(tr_poly_valid),
    .tr_poly_ready(tr_poly_ready),
    .tr_poly_data (tr_poly_data),
    .tr_chal_valid(tr_chal_valid),
    .tr_chal_ready(tr_chal_ready),
    .tr_chal_data (tr_chal_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  // Random back-pressure on the polynomial and result streams with +stall
  bit stall = 1'b0;

  initial begin
    stall = $test$plusargs("stall");
  end

  always @(posedge net_clk) begin
    if (stall) begin
      tr_poly_ready <= $urandom_range(0, 3) == 0;
      rs_ready <= $urandom_range(0, 3) == 0;
    end
  end

  always #4 ref_clk = !ref_clk;
  always #0.5 net_clk = !net_clk;
  always #2 reg_clk = !reg_clk;

  // Job data and expected values
  logic [31:0]     raw_table [4][4096];
  logic [31:0]     raw_mask [13][4];
  logic [31:0]     raw_challenge [13];
  longint unsigned expected_poly [13][3];
  longint unsigned expected_values [4];
  longint unsigned expected_g;
  longint unsigned expected_claim;
  int              job_log_size;
  int              job_repetition;
  int              poly_count;
  int              result_count;
  int              errors = 0;
  bit              hold_challenge = 1'b0;
  logic [127:0]    load_queue [$];
  realtime         ack_time;
  realtime         start_ack_time;
  realtime         last_beat_time;

  function automatic longint unsigned field(logic [31:0] value);
    return longint'(value) % P;
  endfunction

  function automatic longint unsigned add_mod(longint unsigned a, longint unsigned b);
    return (a + b) % P;
  endfunction

  function automatic longint unsigned sub_mod(longint unsigned a, longint unsigned b);
    return (a + P - b) % P;
  endfunction

  function automatic longint unsigned mul_mod(longint unsigned a, longint unsigned b);
    return (a * b) % P;
  endfunction

  function automatic longint unsigned power_of_two(int exponent);
    return (64'd1 << exponent) % P;
  endfunction

  function automatic longint unsigned mask_at(int round, longint unsigned x);
    longint unsigned value;
    value = field(raw_mask[round][3]);
    for (int k = 2; k >= 0; k--) begin
      value = add_mod(mul_mod(value, x), field(raw_mask[round][k]));
    end
    return value;
  endfunction

  // Draw a word, with some values at or above p to exercise the reduction
  function automatic logic [31:0] draw_word();
    int pick;
    pick = $urandom_range(0, 39);
    if (pick == 0) return 32'hffff_ffff;
    if (pick == 1) return 32'h7fff_ffff;
    if (pick == 2) return 32'h8000_0000;
    if (pick == 3) return 32'h0;
    return $urandom();
  endfunction

  // Compute every round polynomial and the results of one job
  task automatic compute_expected(int log_size);
    longint unsigned entry [4][4096];
    longint unsigned prefix;
    longint unsigned tail;
    int size;
    int points [3] = '{0, 2, 3};
    size = 1 << log_size;
    for (int t = 0; t < 4; t++) begin
      for (int x = 0; x < size; x++) begin
        entry[t][x] = field(raw_table[t][x]);
      end
    end
    prefix = 0;
    for (int round = 1; round <= log_size; round++) begin
      tail = 0;
      for (int i = round + 1; i <= log_size; i++) begin
        tail = add_mod(tail, add_mod(mask_at(i, 0), mask_at(i, 1)));
      end
      for (int i = 0; i < 3; i++) begin
        longint unsigned sum;
        longint unsigned term;
        sum = 0;
        for (int k = 0; k < size / 2; k++) begin
          longint unsigned value [4];
          for (int t = 0; t < 4; t++) begin
            value[t] = add_mod(entry[t][2*k], mul_mod(points[i], sub_mod(entry[t][2*k+1], entry[t][2*k])));
          end
          sum = add_mod(sum, mul_mod(value[0], sub_mod(mul_mod(value[1], value[2]), value[3])));
        end
        term = mul_mod(power_of_two(log_size - round), add_mod(prefix, mask_at(round, points[i])));
        if (round < log_size) begin
          term = add_mod(term, mul_mod(power_of_two(log_size - round - 1), tail));
        end
        expected_poly[round][i] = add_mod(sum, term);
      end
      for (int t = 0; t < 4; t++) begin
        for (int k = 0; k < size / 2; k++) begin
          entry[t][k] = add_mod(entry[t][2*k], mul_mod(field(raw_challenge[round]), sub_mod(entry[t][2*k+1], entry[t][2*k])));
        end
      end
      size = size / 2;
      prefix = add_mod(prefix, mask_at(round, field(raw_challenge[round])));
    end
    for (int t = 0; t < 4; t++) begin
      expected_values[t] = entry[t][0];
    end
    expected_g = prefix;
    expected_claim = add_mod(mul_mod(entry[0][0], sub_mod(mul_mod(entry[1][0], entry[2][0]), entry[3][0])), prefix);
  endtask

  // Register port
  always @(posedge reg_ack) begin
    ack_time = $realtime;
  end

  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge reg_clk);
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack);
  endtask

  task automatic command(input logic [31:0] code, input logic [31:0] config_value);
    logic [31:0] status;
    access(1'b1, REG_CFG, config_value, status);
    access(1'b1, REG_CTRL, code, status);
    if (status[5:4] != 2'b00) begin
      $display("BENCH FAIL: command %0d refused, STATUS %08x", code, status);
      errors++;
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    do begin
      access(1'b0, REG_STATUS, '0, status);
    end while (status[bit_index] != value);
  endtask

  // Load stream
  always @(posedge net_clk) begin
    if (ld_valid && ld_ready) begin
      load_queue.delete(0);
    end
    if (load_queue.size() != 0) begin
      ld_valid <= 1'b1;
      ld_data <= load_queue[0];
    end else begin
      ld_valid <= 1'b0;
    end
  end

  // Transcript: check each polynomial and answer in the next network cycle
  // The aborted job's data is not modelled, so its polynomial goes unchecked.
  always @(posedge net_clk) begin
    if (tr_chal_valid && tr_chal_ready) begin
      tr_chal_valid <= 1'b0;
    end
    if (tr_poly_valid && tr_poly_ready) begin
      poly_count++;
      for (int i = 0; i < 3; i++) begin
        if (!hold_challenge && tr_poly_data[32*i+:32] != 32'(expected_poly[poly_count][i])) begin
          $display("BENCH FAIL: n=%0d round %0d lane %0d got %08x expected %08x", job_log_size, poly_count, i,
                   tr_poly_data[32*i+:32], 32'(expected_poly[poly_count][i]));
          errors++;
        end
      end
      if (!hold_challenge) begin
        tr_chal_valid <= 1'b1;
        tr_chal_data <= raw_challenge[poly_count];
      end
    end
  end

  // Result stream
  always @(posedge net_clk) begin
    if (rs_valid && rs_ready) begin
      logic [127:0] expected;
      if (result_count == 0) begin
        expected = {32'(expected_values[3]), 32'(expected_values[2]), 32'(expected_values[1]), 32'(expected_values[0])};
      end else begin
        expected = {32'(job_log_size), 32'(job_repetition), 32'(expected_claim), 32'(expected_g)};
      end
      if (rs_data != expected || rs_last != (result_count == 1)) begin
        $display("BENCH FAIL: n=%0d result beat %0d got %032x last %b expected %032x", job_log_size, result_count,
                 rs_data, rs_last, expected);
        errors++;
      end
      result_count++;
      last_beat_time = $realtime;
    end
  end

  // Run one job from mask load to results
  task automatic run_job(input int log_size, input int repetition, input bit measure);
    real cycles;
    $display("job n=%0d q=%0d: drawing data", log_size, repetition);
    job_log_size = log_size;
    job_repetition = repetition;
    for (int round = 1; round <= 12; round++) begin
      for (int k = 0; k < 4; k++) begin
        raw_mask[round][k] = draw_word();
      end
      raw_challenge[round] = draw_word();
    end
    for (int t = 0; t < 4; t++) begin
      for (int x = 0; x < (1 << log_size); x++) begin
        raw_table[t][x] = draw_word();
      end
    end
    compute_expected(log_size);

    $display("job n=%0d q=%0d: loading the mask", log_size, repetition);
    command(CMD_LOAD_MASK, 32'(repetition) << 8);
    for (int round = 1; round <= 12; round++) begin
      load_queue.push_back({raw_mask[round][3], raw_mask[round][2], raw_mask[round][1], raw_mask[round][0]});
    end
    wait_status(8 + repetition, 1'b1);

    $display("job n=%0d q=%0d: loading the tables", log_size, repetition);
    command(CMD_LOAD_TABLES, 32'(log_size));
    for (int t = 0; t < 4; t++) begin
      for (int beat = 0; beat < (1 << log_size) / 4; beat++) begin
        load_queue.push_back({raw_table[t][4*beat+3], raw_table[t][4*beat+2], raw_table[t][4*beat+1], raw_table[t][4*beat]});
      end
    end
    wait_status(STATUS_TABLES_LOADED, 1'b1);

    $display("job n=%0d q=%0d: running", log_size, repetition);
    poly_count = 0;
    result_count = 0;
    command(CMD_START, 32'(repetition) << 8);
    start_ack_time = ack_time;
    wait (result_count == 2);
    wait_status(STATUS_DONE, 1'b1);
    if (poly_count != log_size) begin
      $display("BENCH FAIL: n=%0d took %0d round polynomials", log_size, poly_count);
      errors++;
    end
    cycles = (last_beat_time - start_ack_time) / CORE_PERIOD_NS;
    $display("job n=%0d q=%0d: done, %0d core cycles from the START acknowledgment to the last result beat", log_size, repetition, int'(cycles));
    if (measure) begin
      $display("FIGURE sumcheck_cycles %0d", int'(cycles));
    end
  endtask

  // Abort a job that waits for its first challenge, then clear
  task automatic abort_job();
    logic [31:0] status;
    $display("abort: starting a job at n=4 and holding its first challenge");
    command(CMD_LOAD_TABLES, 32'd4);
    for (int beat = 0; beat < 16; beat++) begin
      load_queue.push_back({4{draw_word()}});
    end
    wait_status(STATUS_TABLES_LOADED, 1'b1);
    hold_challenge = 1'b1;
    poly_count = 0;
    command(CMD_START, 32'd1 << 8);
    wait (poly_count == 1);
    wait_status(STATUS_WAITING, 1'b1);
    access(1'b1, REG_CTRL, CMD_ABORT, status);
    if (status[15:0] != 16'h0208) begin
      $display("BENCH FAIL: STATUS after ABORT %08x", status);
      errors++;
    end
    access(1'b1, REG_CTRL, CMD_START, status);
    if (status[15:0] != 16'h0218) begin
      $display("BENCH FAIL: STATUS after START while aborted %08x", status);
      errors++;
    end
    access(1'b1, REG_CFG, 32'd3, status);
    access(1'b1, REG_CTRL, CMD_LOAD_TABLES, status);
    if (status[15:0] != 16'h0238) begin
      $display("BENCH FAIL: STATUS after LOAD_TABLES with n=3 %08x", status);
      errors++;
    end
    do begin
      access(1'b1, REG_CTRL, CMD_CLEAR, status);
    end while (status[STATUS_ABORTED]);
    if (status[15:0] != 16'h0200) begin
      $display("BENCH FAIL: STATUS after CLEAR %08x", status);
      errors++;
    end
    $display("abort: cleared, now resetting the network side in a job");
    command(CMD_LOAD_TABLES, 32'd4);
    for (int beat = 0; beat < 16; beat++) begin
      load_queue.push_back({4{draw_word()}});
    end
    wait_status(STATUS_TABLES_LOADED, 1'b1);
    poly_count = 0;
    command(CMD_START, 32'd1 << 8);
    wait (poly_count == 1);
    @(posedge net_clk);
    net_rst_n <= 1'b0;
    repeat (4) @(posedge net_clk);
    net_rst_n <= 1'b1;
    wait_status(STATUS_ABORTED, 1'b1);
    access(1'b0, REG_STATUS, '0, status);
    if (status[15:0] != 16'h0208) begin
      $display("BENCH FAIL: STATUS after the network reset %08x", status);
      errors++;
    end
    do begin
      access(1'b1, REG_CTRL, CMD_CLEAR, status);
    end while (status[STATUS_ABORTED]);
    hold_challenge = 1'b0;
    $display("abort: cleared");
  endtask

  initial begin
    logic [31:0] status;
    #100;
    reg_rst_n = 1'b1;
    net_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $display("waiting for the core to leave reset");
    wait_status(STATUS_CORE_DOWN, 1'b0);
    access(1'b0, REG_STATUS, '0, status);
    if (status[15:0] != 16'h0008 || !status[STATUS_LOCK]) begin
      $display("BENCH FAIL: STATUS after reset %08x", status);
      errors++;
    end
    access(1'b1, REG_CTRL, CMD_CLEAR, status);
    if (status[STATUS_ABORTED] || status[STATUS_BUSY]) begin
      $display("BENCH FAIL: STATUS after CLEAR %08x", status);
      errors++;
    end
    run_job(4, 1, 1'b0);
    abort_job();
    run_job(12, 0, 1'b1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(TIMEOUT_NS);
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
