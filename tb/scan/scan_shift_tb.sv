// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_COMPARED = 64;
  localparam realtime PERIOD = 10.0;

  logic              ref_clk;
  logic              net_clk;
  logic              reg_clk;
  logic [CHAINS-1:0] chain_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic              in_bits [CHAINS][MAX_CYCLES];
  logic              out_bits [CHAINS][MAX_CYCLES + 1];
  int                shift_cycles = 0;
  int                run_length = 2;
  int                finished = 0;

  // Device in shift mode
`ifdef SCAN_TOP
  scu_top dut (
    .ref_clk       (ref_clk),
    .net_clk       (net_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (1'b1),
    .net_rst_n     (1'b1),
    .reg_rst_n     (1'b1),
    .ld_valid      (1'b0),
    .ld_ready      (),
    .ld_data       (128'b0),
    .rs_valid      (),
    .rs_ready      (1'b0),
    .rs_data       (),
    .rs_last       (),
    .tr_poly_valid (),
    .tr_poly_ready (1'b0),
    .tr_poly_data  (),
    .tr_chal_valid (1'b0),
    .tr_chal_ready (),
    .tr_chal_data  (32'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (6'b0),
    .reg_wdata     (32'b0),
    .reg_ack       (),
    .reg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chains 0 to 9 shift on the core clock (ref_clk in test mode), 10 on net_clk and 11 on reg_clk
  assign chain_clock = {reg_clk, net_clk, {10{ref_clk}}};
`else
  scu_slice dut (
    .core_clk     (ref_clk),
    .rst_n        (1'b1),
    .ld_valid     (1'b0),
    .ld_table     (2'b0),
    .ld_addr      (8'b0),
    .ld_data      (128'b0),
    .rc_valid     (1'b0),
    .rc_op        (2'b0),
    .rc_log_size  (4'b0),
    .rc_challenge (31'b0),
    .pt_valid     (),
    .pt_final     (),
    .pt_data      (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  assign chain_clock = {CHAINS{ref_clk}};
`endif

  // Run the three clocks at 10 ns in different phases
  // A chain that crossed into a later clock phase would lose a stage and show a short length.
  initial begin
    ref_clk = 1'b0;
    net_clk = 1'b0;
    reg_clk = 1'b0;
    fork
      forever #(PERIOD / 2) ref_clk = !ref_clk;
      #3.0 forever #(PERIOD / 2) net_clk = !net_clk;
      #6.0 forever #(PERIOD / 2) reg_clk = !reg_clk;
    join_none
  end

  // Shift a pseudo-random pattern into each chain and record its output
  // The input changes at random with a mean run of run_length bits. Runs longer than one bit cut the switching
  // of the functional logic behind the chains, which is most of the simulation time.
  // Output sample k is taken at rising edge k, before the edge acts, so it holds the chain after k edges.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      logic [31:0] state;
      logic value;
      wait (shift_cycles > 0);
      state = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      value = 1'b0;
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (state % run_length == 0) begin
          value = !value;
        end
        in_bits[chain][cycle] = value;
        scan_in[chain] = value;
        @(posedge chain_clock[chain]);
        out_bits[chain][cycle] = scan_out[chain];
        @(negedge chain_clock[chain]);
      end
      @(posedge chain_clock[chain]);
      out_bits[chain][shift_cycles] = scan_out[chain];
      finished++;
    end
  end

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // Find each chain's length and compare every later bit
  // The flops start unknown, so the first known output marks the chain's length. From there on the output must
  // equal the input delayed by that length, inverted or not.
  initial begin
    int length;
    int wrong;
    int unknown;
    int failed;
    int requested;
    logic inverted;
    logic sample;
    logic expected;
    string polarity;

    if ($value$plusargs("run_length=%d", requested) && requested >= 2) begin
      run_length = requested;
    end
    $display("scan: mean run of %0d bits", run_length);
    if (!$value$plusargs("shift_cycles=%d", requested) || requested < 1 || requested > MAX_CYCLES) begin
      $display("scan: FAIL, +shift_cycles must give 1 to %0d cycles", MAX_CYCLES);
      $finish;
    end
    shift_cycles = requested;
    failed = 0;
    $display("scan: shifting %0d cycles through %0d chains", shift_cycles, CHAINS);
    wait (finished == CHAINS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int cycle = 0; cycle <= shift_cycles && length < 0; cycle++) begin
        if (known(out_bits[chain][cycle])) begin
          length = cycle;
        end
      end
      if (length < 0) begin
        $display("scan chain %0d: FAILED, output never known", chain);
        failed++;
        continue;
      end
      if (length == 0) begin
        $display("scan chain %0d: FAILED, output known before the first edge", chain);
        failed++;
        continue;
      end
      inverted = out_bits[chain][length] ^ in_bits[chain][0];
      wrong = 0;
      unknown = 0;
      for (int cycle = length; cycle <= shift_cycles; cycle++) begin
        sample = out_bits[chain][cycle];
        expected = in_bits[chain][cycle - length] ^ inverted;
        if (!known(sample)) begin
          unknown++;
        end else if (sample !== expected) begin
          wrong++;
        end
      end
      polarity = "not inverted";
      if (inverted) begin
        polarity = "inverted";
      end
      $display("scan chain %0d: length %0d, %0s, %0d bits compared, %0d wrong, %0d unknown", chain, length, polarity,
               shift_cycles - length + 1, wrong, unknown);
      if (wrong != 0 || unknown != 0) begin
        failed++;
      end else if (shift_cycles - length + 1 < MIN_COMPARED) begin
        $display("scan chain %0d: FAILED, fewer than %0d bits compared", chain, MIN_COMPARED);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan: PASS");
    end else begin
      $display("scan: FAIL, %0d chains", failed);
    end
    $finish;
  end

endmodule
