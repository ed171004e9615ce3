// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime REF_HALF = 4.0;
  localparam realtime NET_HALF = 0.5;
  localparam realtime REG_HALF = 2.0;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime STROBE = 0.1;
  localparam int RUN_REG_CYCLES = 500;
  localparam int ACCESS_LIMIT = 24;
  localparam int JOB_LIMIT = 4000;
  localparam int SIGNALS = 14;

  logic         ref_clk;
  logic         net_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         net_rst_n;
  logic         reg_rst_n;
  logic         ld_valid;
  wire          ld_ready;
  logic [127:0] ld_data;
  wire          rs_valid;
  logic         rs_ready;
  wire  [127:0] rs_data;
  wire          rs_last;
  wire          tr_poly_valid;
  logic         tr_poly_ready;
  wire  [95:0]  tr_poly_data;
  logic         tr_chal_valid;
  wire          tr_chal_ready;
  logic [31:0]  tr_chal_data;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  scu_top dut (.*);

  // Watched signals
  // Controls must be known from check_start, and the five handshakes from the start, low while their own reset is
  // low. A data bus is judged only while its valid (or reg_ack) is high.
  string        names [SIGNALS];
  logic [127:0] values [SIGNALS];
  logic         qualified [SIGNALS];
  realtime      last_unknown [SIGNALS];
  int           failures [SIGNALS];
  int           judged [SIGNALS];
  bit           is_data [SIGNALS];
  bit           handshake [SIGNALS];
  logic         held_in_reset [SIGNALS];

  always @* begin
    values[0] = ld_ready;
    values[1] = tr_chal_ready;
    values[2] = rs_valid;
    values[3] = tr_poly_valid;
    values[4] = reg_ack;
    values[5] = scan_out;
    values[6] = dut.u_pll.EN;
    values[7] = dut.u_pll.FBDIV;
    values[8] = dut.u_pll.LOCK;
    values[9] = rs_data;
    values[10] = rs_last;
    values[11] = tr_poly_data;
    values[12] = reg_rdata;
    values[13] = dut.u_pll.CLKOUT;
    for (int index = 0; index < 4; index++) begin
      held_in_reset[index] = !net_rst_n;
    end
    held_in_reset[4] = !reg_rst_n;
    held_in_reset[6] = !reg_rst_n;
    qualified[9] = rs_valid;
    qualified[10] = rs_valid;
    qualified[11] = tr_poly_valid;
    qualified[12] = reg_ack;
  end

  initial begin
    names = '{"ld_ready", "tr_chal_ready", "rs_valid", "tr_poly_valid", "reg_ack", "scan_out", "u_pll.EN", "u_pll.FBDIV",
              "u_pll.LOCK", "rs_data", "rs_last", "tr_poly_data", "reg_rdata", "u_pll.CLKOUT"};
    foreach (names[index]) begin
      last_unknown[index] = -1.0;
      failures[index] = 0;
      judged[index] = 0;
      is_data[index] = index >= 9 && index <= 12;
      // The PLL enable is judged as a handshake too, since the interface holds it low while reg_rst_n is low
      handshake[index] = index <= 4 || index == 6;
    end
  end

  realtime check_start = 1.0e9;
  realtime release_time = 0.0;
  int      errors = 0;

  function automatic bit unknown(logic [127:0] value);
    return $isunknown(value);
  endfunction

  // Sample every watched signal between the clock edges
  // An unknown value is counted only if it is still there 1 ps later, so that a zero-delay glitch inside one
  // time step is never taken for a fault.
  initial begin
    #(1.0);
    forever begin
      for (int index = 0; index < SIGNALS; index++) begin
        if (($realtime >= check_start || handshake[index]) &&
            !(is_data[index] && qualified[index] !== 1'b1)) begin
          judged[index]++;
        end
        if (unknown(values[index]) && !(is_data[index] && qualified[index] !== 1'b1)) begin
          #(0.001);
          if (unknown(values[index]) && !(is_data[index] && qualified[index] !== 1'b1)) begin
            last_unknown[index] = $realtime;
            if ($realtime >= check_start || handshake[index]) begin
              if (failures[index] == 0) begin
                $display("four-state: %0s unknown at %0.3f ns", names[index], $realtime);
              end
              failures[index]++;
            end
          end
        end else if (handshake[index] && held_in_reset[index] === 1'b1 && values[index] !== '0) begin
          $display("four-state: %0s high at %0.3f ns while its reset is low", names[index], $realtime);
          failures[index]++;
        end
      end
      #(STROBE);
    end
  end

  // Clocks
  initial begin
    ref_clk = 1'b0;
    net_clk = 1'b0;
    reg_clk = 1'b0;
    fork
      forever #(REF_HALF) ref_clk = !ref_clk;
      #0.3 forever #(NET_HALF) net_clk = !net_clk;
      #0.7 forever #(REG_HALF) reg_clk = !reg_clk;
    join_none
  end

  // Serve the network side as the host does
  // Load beats are offered while owed, every round polynomial is taken and answered, and every result beat is taken.
  int beats_owed = 0;
  int polys_taken = 0;
  int results_taken = 0;
  int challenges_owed = 0;

  always @(posedge net_clk) begin
    if (ld_valid && ld_ready === 1'b1) begin
      beats_owed--;
    end
    if (tr_chal_valid && tr_chal_ready === 1'b1) begin
      challenges_owed--;
    end
    if (tr_poly_valid === 1'b1 && tr_poly_ready) begin
      polys_taken++;
      challenges_owed++;
    end
    if (rs_valid === 1'b1 && rs_ready) begin
      results_taken++;
    end
    #(0.1);
    ld_valid = beats_owed > 0;
    ld_data = {4{32'(beats_owed * 32'h0101_0101 + 7)}};
    tr_chal_valid = challenges_owed > 0;
    tr_chal_data = 32'(polys_taken * 32'h0003_0005 + 11);
    tr_poly_ready = 1'b1;
    rs_ready = 1'b1;
  end

  // Run one register access as the host does
  // After a failed access the port is left alone, because every later access would fail the same way.
  bit port_failed = 1'b0;

  task automatic wait_for_beats();
    for (int cycles = 0; beats_owed > 0 && cycles < JOB_LIMIT; cycles++) begin
      @(posedge net_clk);
    end
    if (beats_owed > 0) begin
      $display("four-state: %0d load beats not taken within %0d net_clk cycles", beats_owed, JOB_LIMIT);
      errors++;
      beats_owed = 0;
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      access(1'b0, 6'd3, '0, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 50 && !port_failed);
    if (status[0] !== 1'b0) begin
      $display("four-state: still busy after %0d STATUS reads", polls);
      errors++;
    end
  endtask

  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data, output logic [31:0] read);
    int cycles;
    read = 'x;
    if (port_failed) begin
      return;
    end
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles <= ACCESS_LIMIT) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("four-state: no reg_ack within %0d reg_clk cycles of an access to register %0d", ACCESS_LIMIT, address);
      errors++;
      port_failed = 1'b1;
    end
    read = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = '0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles <= ACCESS_LIMIT) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0 && !port_failed) begin
      $display("four-state: reg_ack still high %0d reg_clk cycles after reg_req fell", ACCESS_LIMIT);
      errors++;
      port_failed = 1'b1;
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] read;
    int          polls;
    int          failed;
    string       kind;
    string       seen;
    string       result;

    // Drive every input to a known value and hold the resets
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
    $display("four-state: resets low for %0.1f ns", RESET_LENGTH);
    #(RESET_LENGTH);

    // Release each reset in its own domain
    @(posedge reg_clk);
    #(0.5);
    reg_rst_n = 1'b1;
    @(posedge net_clk);
    #(0.1);
    net_rst_n = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    release_time = $realtime;
    @(posedge reg_clk);
    check_start = $realtime;
    $display("four-state: resets released by %0.3f ns, controls checked from %0.3f ns", release_time, check_start);

    // Wait for the core and clear the abort of power-up
    polls = 0;
    do begin
      access(1'b0, 6'd3, '0, status);
      polls++;
    end while (status[17] !== 1'b0 && polls < 100 && !port_failed);
    $display("four-state: STATUS %h after %0d reads at %0.3f ns", status, polls, $realtime);
    access(1'b1, 6'd1, 32'd5, status);
    $display("four-state: CLEAR returned STATUS %h", status);
    for (int address = 0; address < 5; address++) begin
      access(1'b0, 6'(address), '0, read);
      $display("four-state: register %0d reads %h", address, read);
    end

    // Run one job at n = 4 so that the data outputs are seen valid
    if (!port_failed) begin
      access(1'b1, 6'd2, 32'h0000_0004, status);
      access(1'b1, 6'd1, 32'd1, status);
      beats_owed = 12;
      wait_for_beats();
      wait_idle();
      access(1'b1, 6'd1, 32'd2, status);
      beats_owed = 16;
      wait_for_beats();
      wait_idle();
      access(1'b1, 6'd1, 32'd3, status);
      $display("four-state: START returned STATUS %h", status);
      for (int cycles = 0; results_taken < 2 && cycles < JOB_LIMIT; cycles++) begin
        @(posedge net_clk);
      end
      $display("four-state: %0d round polynomials and %0d result beats taken by %0.3f ns", polys_taken, results_taken,
               $realtime);
      if (results_taken != 2) begin
        $display("four-state: the job did not end within %0d net_clk cycles", JOB_LIMIT);
        errors++;
      end
      access(1'b0, 6'd3, '0, status);
      $display("four-state: STATUS %h after the job", status);
    end

    // Idle to the end of the run
    while ($realtime - release_time < RUN_REG_CYCLES * 2 * REG_HALF) begin
      @(posedge reg_clk);
    end
    $display("four-state: stopped at %0.3f ns, %0d reg_clk cycles after release", $realtime, RUN_REG_CYCLES);

    // Report each signal
    failed = errors;
    $display("%-14s %-8s %-8s %-18s %s", "signal", "kind", "samples", "last unknown (ns)", "result");
    for (int index = 0; index < SIGNALS; index++) begin
      kind = "control";
      if (is_data[index]) begin
        kind = "data";
      end
      seen = "never";
      if (last_unknown[index] >= 0) begin
        seen = $sformatf("%0.3f", last_unknown[index]);
      end
      result = "pass";
      if (failures[index] != 0) begin
        result = $sformatf("FAIL (%0d samples)", failures[index]);
      end
      $display("%-14s %-8s %-8d %-18s %s", names[index], kind, judged[index], seen, result);
      failed += failures[index];
    end
    if (failed == 0) begin
      $display("four-state: PASS");
    end else begin
      $display("four-state: FAIL");
    end
    $finish;
  end

endmodule
