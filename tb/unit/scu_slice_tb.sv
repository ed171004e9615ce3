// Slice unit bench
`timescale 1ns/1ps

module scu_slice_tb #(
  parameter int MULTIPLIERS = scu_pkg::MULTIPLIERS
);

  localparam longint unsigned FIELD = 64'h7fffffff;
  localparam int WATCHDOG = 20000;

  logic core_clk;
  logic rst_n;
  logic ld_valid;
  logic [1:0] ld_table;
  logic [7:0] ld_addr;
  logic [127:0] ld_data;
  logic rc_valid;
  logic [1:0] rc_op;
  logic [3:0] rc_log_size;
  logic [30:0] rc_challenge;
  logic pt_valid;
  logic pt_final;
  logic [127:0] pt_data;
  logic [1:0] scan_out;

  real period_ns;
  longint unsigned cycle;
  longint unsigned command_cycle;
  longint unsigned result_cycle;
  int results;
  int expected_results;
  int errors;
  longint unsigned table_value [4][1024];
  longint unsigned latency_of [13][13];
  int length;

  // Clock and cycle count
  initial begin
    period_ns = 0.8889;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.4f ns", period_ns);
    end
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  // Sign-off builds the bench with SLICE_DEFAULT, because its mutated slice has no parameter.
`ifdef SLICE_DEFAULT
  scu_slice dut (
`else
  scu_slice #(
    .MULTIPLIERS(MULTIPLIERS)
  ) dut (
`endif
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ld_valid(ld_valid),
    .ld_table(ld_table),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .rc_valid(rc_valid),
    .rc_op(rc_op),
    .rc_log_size(rc_log_size),
    .rc_challenge(rc_challenge),
    .pt_valid(pt_valid),
    .pt_final(pt_final),
    .pt_data(pt_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // Field arithmetic of the reference
  function automatic longint unsigned field_add(input longint unsigned a, input longint unsigned b);
    return (a + b) % FIELD;
  endfunction

  function automatic longint unsigned field_sub(input longint unsigned a, input longint unsigned b);
    return (a + FIELD - b) % FIELD;
  endfunction

  function automatic longint unsigned field_mul(input longint unsigned a, input longint unsigned b);
    return (a * b) % FIELD;
  endfunction

  function automatic longint unsigned random_element();
    longint unsigned pick;
    pick = longint'($urandom_range(15));
    case (pick)
      0: return 0;
      1: return FIELD - 1;
      2: return 1;
      3: return FIELD - 2;
      default: return longint'({$urandom} % 32'h7fffffff);
    endcase
  endfunction

  // Round sums of the reference tables
  task automatic reference_sums(output longint unsigned sums [3]);
    longint unsigned value [4][3];
    longint unsigned term;
    sums = '{0, 0, 0};
    for (int pair = 0; pair < length / 2; pair++) begin
      for (int index = 0; index < 4; index++) begin
        longint unsigned low;
        longint unsigned slope;
        low = table_value[index][2*pair];
        slope = field_sub(table_value[index][2*pair+1], low);
        value[index][0] = low;
        value[index][1] = field_add(low, field_mul(2, slope));
        value[index][2] = field_add(low, field_mul(3, slope));
      end
      for (int point = 0; point < 3; point++) begin
        term = field_sub(field_mul(value[1][point], value[2][point]), value[3][point]);
        sums[point] = field_add(sums[point], field_mul(value[0][point], term));
      end
    end
  endtask

  // Fold of the reference tables
  task automatic reference_fold(input longint unsigned challenge);
    for (int index = 0; index < 4; index++) begin
      for (int pair = 0; pair < length / 2; pair++) begin
        longint unsigned low;
        low = table_value[index][2*pair];
        table_value[index][pair] = field_add(low, field_mul(challenge, field_sub(table_value[index][2*pair+1], low)));
      end
    end
    length = length / 2;
  endtask

  // Check the multiplier schedule of the package
  // Every operation must find its operands in their registers, no multiplier may take two
  // operations in one cycle of the period, and every token tap must lie on the token line.
  function automatic int window_error(input string what, input int offset, input int low, input int high);
    if (offset < low || offset > high) begin
      $display("BENCH FAIL: schedule: %s at %0d, outside %0d to %0d", what, offset, low, high);
      return 1;
    end
    return 0;
  endfunction

  function automatic int schedule_errors(input int multipliers);
    import scu_slice_pkg::*;
    int failures;
    int latency;
    int valid_low [4][3];
    int valid_high [4][3];
    failures = 0;
    latency = scu_pkg::MODMUL_LATENCY;
    for (int round = 0; round < 2; round++) begin
      bit first;
      int cycles;
      int issue [OPS];
      first = (round == 0);
      cycles = period(multipliers, first);
      for (int op = 0; op < OPS; op++) begin
        issue[op] = issue_offset(multipliers, first, op);
      end

      // Share of the multipliers
      for (int op = first ? FOLD_OPS : 0; op < OPS; op++) begin
        for (int other = op + 1; other < OPS; other++) begin
          if (multiplier_of(multipliers, op) == multiplier_of(multipliers, other)
              && issue[op] % cycles == issue[other] % cycles) begin
            $display("BENCH FAIL: schedule: operations %0d and %0d share multiplier %0d", op, other,
                     multiplier_of(multipliers, op));
            failures++;
          end
        end
      end

      // Folded pairs, or the pairs of round 1
      for (int index = 0; index < 4; index++) begin
        int read;
        int low [2];
        int high [2];
        int extend;
        read = read_offset(multipliers, first, index);
        failures += window_error("read tap", read + LEAD - 3, 0, TOKENS - 1);
        if (first) begin
          int load;
          load = load_offset(multipliers, index);
          failures += window_error("round 1 load", load, read, read + cycles - 1);
          low = '{load + 1, load + 1};
          high = '{load + cycles, load + cycles};
        end else begin
          int capture;
          capture = capture_offset(multipliers, index);
          failures += window_error("base capture", capture, read, read + cycles - 1);
          failures += window_error("base capture tap", capture + LEAD, 0, TOKENS - 1);
          for (int half = 0; half < 2; half++) begin
            int op;
            op = 2 * index + half;
            failures += window_error("fold issue", issue[op], read + 2, read + cycles + 1);
            failures += window_error("fold base", issue[op] + latency - 1, capture + 1, capture + cycles);
            failures += window_error("entry select tap", issue[op] + LEAD - 3, 0, TOKENS - 1);
            low[half] = issue[op] + latency + 1;
            high[half] = issue[op] + latency + cycles;
          end
          failures += window_error("pack of half 0", pack_offset(multipliers, index), low[0], high[0]);
          failures += window_error("pack of half 1", pack_offset(multipliers, index), low[1], high[1]);
          failures += window_error("write tap", pack_offset(multipliers, index) + LEAD + 1, 0, TOKENS - 1);
          failures += window_error("last fold output", fold_last_offset(multipliers), low[0], high[0]);
        end
        failures += window_error("extension of half 0", extend_offset(multipliers, first, index), low[0], high[0]);
        failures += window_error("extension of half 1", extend_offset(multipliers, first, index), low[1], high[1]);
        failures += window_error("second extension of half 1", extend_offset(multipliers, first, index) + 1, low[1],
                                 high[1]);
        extend = extend_offset(multipliers, first, index);
        valid_low[index][0] = low[0];
        valid_high[index][0] = high[0];
        valid_low[index][1] = extend + 1;
        valid_high[index][1] = extend + cycles;
        valid_low[index][2] = extend + 2;
        valid_high[index][2] = extend + cycles + 1;
      end

      // Evaluation at t = 0, 2 and 3
      for (int point = 0; point < 3; point++) begin
        int product;
        int weight;
        product = issue[OP_PRODUCT_0 + point];
        weight = issue[OP_WEIGHT_0 + point];
        failures += window_error("A(t) B(t) issue for A", product, valid_low[1][point], valid_high[1][point]);
        failures += window_error("A(t) B(t) issue for B", product, valid_low[2][point], valid_high[2][point]);
        failures += window_error("difference with C(t)", product + latency, valid_low[3][point],
                                 valid_high[3][point]);
        failures += window_error("eq(t) issue for the difference", weight, product + latency + 1,
                                 product + latency + 1);
        failures += window_error("eq(t) issue for eq", weight, valid_low[0][point], valid_high[0][point]);
        failures += window_error("accumulate tap", weight + latency + LEAD, 0, TOKENS - 1);
      end
    end
    return failures;
  endfunction

  // Idle cycles between requests
  task automatic idle(input int most);
    repeat ($urandom_range(most)) begin
      @(negedge core_clk);
    end
  endtask

  // Load the four tables into bank 0
  task automatic load_tables(input int log_size);
    length = 1 << (log_size - 2);
    for (int index = 0; index < 4; index++) begin
      for (int entry = 0; entry < length; entry++) begin
        table_value[index][entry] = random_element();
      end
    end
    $display("loading n = %0d, %0d entries a table", log_size, length);
    for (int index = 0; index < 4; index++) begin
      for (int address = 0; address < length / 4; address++) begin
        @(negedge core_clk);
        ld_valid = 1'b1;
        ld_table = 2'(index);
        ld_addr = 8'(address);
        for (int lane = 0; lane < 4; lane++) begin
          ld_data[32*lane +: 32] = 32'(table_value[index][4*address+lane]);
        end
        @(negedge core_clk);
        ld_valid = 1'b0;
        ld_table = 2'($urandom);
        ld_addr = 8'($urandom);
        ld_data = {4{$urandom}};
        idle(2);
      end
    end
  endtask

  // Send a command and wait for its result
  task automatic command(input logic [1:0] op, input int log_size, input longint unsigned challenge,
                         output longint unsigned latency);
    int waited;
    @(negedge core_clk);
    rc_valid = 1'b1;
    rc_op = op;
    rc_log_size = 4'(log_size);
    rc_challenge = 31'(challenge);
    command_cycle = cycle;
    expected_results = expected_results + 1;
    @(negedge core_clk);
    rc_valid = 1'b0;
    rc_op = 2'($urandom);
    rc_log_size = 4'($urandom);
    rc_challenge = 31'($urandom);
    waited = 0;
    while (results < expected_results && waited < WATCHDOG) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (results < expected_results) begin
      $display("BENCH FAIL: no result within %0d cycles", WATCHDOG);
      $finish;
    end
    latency = result_cycle - command_cycle;
  endtask

  // Compare one result
  task automatic check(input string name, input logic final_expected, input longint unsigned lanes [4]);
    logic [127:0] expected;
    for (int lane = 0; lane < 4; lane++) begin
      expected[32*lane +: 32] = 32'(lanes[lane]);
    end
    if (pt_final !== final_expected || pt_data !== expected) begin
      $display("BENCH FAIL: %s: got final %b data %h, expected final %b data %h", name, pt_final, pt_data,
               final_expected, expected);
      errors = errors + 1;
    end
  endtask

  // Count result strobes
  always @(posedge core_clk) begin
    if (rst_n && pt_valid) begin
      results <= results + 1;
      result_cycle <= cycle;
      if (results >= expected_results) begin
        $display("BENCH FAIL: result without a command at cycle %0d", cycle);
        errors = errors + 1;
      end
    end
  end

  // Check the outputs in every cycle
  // Each result register loads once a command, so every lane of pt_data, and pt_final, may change at most once
  // between two results, to the value of the later one. The result check then judges that value.
  logic watching;
  logic [31:0] shown [5];
  int changes [5];

  function automatic string output_name(input int lane);
    return (lane == 4) ? "pt_final" : $sformatf("pt_data lane %0d", lane);
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n) begin
      watching = 1'b0;
    end else begin
      for (int lane = 0; lane < 5; lane++) begin
        logic [31:0] value;
        value = (lane == 4) ? {31'd0, pt_final} : pt_data[32*lane +: 32];
        if (!watching) begin
          shown[lane] = value;
          changes[lane] = 0;
        end else if (value !== shown[lane]) begin
          shown[lane] = value;
          changes[lane] = changes[lane] + 1;
        end
        if (pt_valid) begin
          if (changes[lane] > 1) begin
            $display("BENCH FAIL: %s changed %0d times before the result at cycle %0d", output_name(lane),
                     changes[lane], cycle);
            errors = errors + 1;
          end
          changes[lane] = 0;
        end
      end
      watching = 1'b1;
    end
  end

  // Run one job through every slice round
  task automatic job(input int log_size);
    longint unsigned sums [3];
    longint unsigned lanes [4];
    longint unsigned challenge;
    longint unsigned latency;

    load_tables(log_size);
    idle(4);
    reference_sums(sums);
    command(scu_pkg::OP_ROUND_FIRST, log_size, 0, latency);
    latency_of[log_size][1] = latency;
    $display("n = %0d round 1: %0d pairs, %0d cycles from rc_valid to pt_valid", log_size, length / 2, latency);
    lanes = '{sums[0], sums[1], sums[2], 0};
    check($sformatf("n = %0d round 1", log_size), 1'b0, lanes);

    for (int round = 2; round <= log_size - 2; round++) begin
      idle(5);
      if ($urandom_range(3) == 0) begin
        @(negedge core_clk);
        rc_valid = 1'b1;
        rc_op = 2'd3;
        @(negedge core_clk);
        rc_valid = 1'b0;
      end
      challenge = random_element();
      reference_fold(challenge);
      reference_sums(sums);
      command(scu_pkg::OP_ROUND_NEXT, log_size, challenge, latency);
      latency_of[log_size][round] = latency;
      $display("n = %0d round %0d: %0d pairs, %0d cycles from rc_valid to pt_valid", log_size, round, length / 2,
               latency);
      lanes = '{sums[0], sums[1], sums[2], 0};
      check($sformatf("n = %0d round %0d", log_size, round), 1'b0, lanes);
    end

    idle(5);
    challenge = random_element();
    reference_fold(challenge);
    command(scu_pkg::OP_FOLD_LAST, log_size, challenge, latency);
    latency_of[log_size][log_size-1] = latency;
    $display("n = %0d fold of the last pair: %0d cycles from rc_valid to pt_valid", log_size, latency);
    lanes = '{table_value[0][0], table_value[1][0], table_value[2][0], table_value[3][0]};
    check($sformatf("n = %0d last fold", log_size), 1'b1, lanes);
  endtask

  // Stimulus
  initial begin
    int seed;
    longint unsigned first_rate;
    longint unsigned next_rate;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    $display("slice bench with %0d multipliers", MULTIPLIERS);
    $display("checking the schedules for 3 and 2 multipliers");
    if (schedule_errors(3) + schedule_errors(2) != 0) begin
      $display("BENCH FAIL: schedule");
      $finish;
    end
    cycle = 0;
    results = 0;
    expected_results = 0;
    errors = 0;
    rst_n = 1'b0;
    ld_valid = 1'b0;
    ld_table = '0;
    ld_addr = '0;
    ld_data = '0;
    rc_valid = 1'b0;
    rc_op = '0;
    rc_log_size = '0;
    rc_challenge = '0;
    repeat (4) begin
      @(negedge core_clk);
    end
    rst_n = 1'b1;
    idle(3);

    job(5);
    job(12);
    job(4);

    // Derive the pair rate and compare it with the schedule
    first_rate = (latency_of[12][1] - latency_of[5][1]) / (512 - 4);
    next_rate = (latency_of[12][2] - latency_of[12][3]) / 128;
    $display("round 1: %0d cycles a pair, %0d expected", first_rate, (MULTIPLIERS == 3) ? 2 : 3);
    $display("round 2 and later: %0d cycles a pair, %0d expected", next_rate, (MULTIPLIERS == 3) ? 5 : 7);
    if (first_rate != ((MULTIPLIERS == 3) ? 2 : 3) || next_rate != ((MULTIPLIERS == 3) ? 5 : 7)) begin
      $display("BENCH FAIL: pair rate of %0d multipliers", MULTIPLIERS);
      errors = errors + 1;
    end
    if ((latency_of[12][1] - latency_of[5][1]) % (512 - 4) != 0 || (latency_of[12][2] - latency_of[12][3]) % 128 != 0)
    begin
      $display("BENCH FAIL: round lengths are not a whole number of pair periods");
      errors = errors + 1;
    end

    // Derive the pipeline length
    $display("rc_valid to pt_valid of a one-pair round: %0d cycles", latency_of[12][10]);
    $display("rc_valid to pt_valid of the last fold: %0d cycles", latency_of[12][11]);
    $display("FIGURE cycles %0d", cycle);

    repeat (30) begin
      @(negedge core_clk);
    end

    // Fail on an output change that no result followed
    for (int lane = 0; lane < 5; lane++) begin
      if (changes[lane] != 0) begin
        $display("BENCH FAIL: %s changed after the last result", output_name(lane));
        errors = errors + 1;
      end
    end
    if (errors != 0 || results != expected_results) begin
      $display("BENCH FAIL: %0d mismatches, %0d of %0d results", errors, results, expected_results);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
