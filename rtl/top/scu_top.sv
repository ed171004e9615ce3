// Caserta-SCU cluster

module scu_top (
  input  logic         ref_clk,
  input  logic         net_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         net_rst_n,
  input  logic         reg_rst_n,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [127:0] rs_data,
  output logic         rs_last,
  output logic         tr_poly_valid,
  input  logic         tr_poly_ready,
  output logic [95:0]  tr_poly_data,
  input  logic         tr_chal_valid,
  output logic         tr_chal_ready,
  input  logic [31:0]  tr_chal_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic               pll_clk;
  logic               pll_lock;
  logic [5:0]         pll_fbdiv;
  logic               pll_en;
  logic               pll_en_q;
  logic               core_clk;
  logic               core_reset;
  logic               net_reset;
  logic               reg_reset;
  logic               core_down;

  logic               core_cmd_valid;
  logic [2:0]         core_cmd_op;
  logic [3:0]         core_cmd_log_size;
  logic [2:0]         core_cmd_repetition;
  logic [15:0]        core_status;

  logic               core_ld_valid;
  logic [127:0]       core_ld_data;
  logic               core_ld_pop;
  logic               core_chal_valid;
  logic [31:0]        core_chal_data;
  logic               core_chal_pop;
  logic               core_poly_ready;
  logic               core_poly_push;
  logic [95:0]        core_poly_data;
  logic               core_rs_ready;
  logic               core_rs_push;
  logic [127:0]       core_rs_data;
  logic               core_rs_last;
  logic               core_window_open;
  logic [12:0]        core_window_beats;
  logic               core_aborted;
  logic               core_link_clean;
  logic               core_net_reset;

  logic [3:0]         slice_rst_n;
  logic [3:0]         slice_ld_valid;
  logic [3:0][1:0]    slice_ld_table;
  logic [3:0][7:0]    slice_ld_addr;
  logic [3:0][127:0]  slice_ld_data;
  logic [3:0]         slice_rc_valid;
  logic [3:0][1:0]    slice_rc_op;
  logic [3:0][3:0]    slice_rc_log_size;
  logic [3:0][30:0]   slice_rc_challenge;
  logic [3:0]         pt_valid;
  logic [3:0]         pt_final;
  logic [3:0][127:0]  pt_data;

  logic               unit_clear;
  logic               job_start;
  logic [3:0]         log_size;
  logic [2:0]         repetition;
  logic               mask_load_valid;
  logic [3:0]         mask_load_index;
  logic [127:0]       load_word;
  logic               challenge_valid;
  logic               challenge_final;
  logic [30:0]        challenge;

  logic               term_valid;
  logic [2:0][30:0]   term;
  logic               g_valid;
  logic [30:0]        g_value;
  logic               final_sums_valid;
  logic [2:0][30:0]   final_sums;
  logic               results_done;
  logic               horner_issue;
  logic [30:0]        horner_operand;
  logic               horner_busy;
  logic               horner_pending;
  logic [30:0]        product;

  logic               mask_sram_enable;
  logic               mask_sram_write;
  logic [6:0]         mask_sram_address;
  logic [63:0]        mask_sram_write_data;
  logic [63:0]        mask_sram_read_data;

  // Clocks and resets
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
    .select (test_mode),
    .clk_out(core_clk)
  );

  scu_reset_ctrl u_reset_ctrl (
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

  // Register port
  scu_reg_if u_reg_if (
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

  // Streams and transcript link
  scu_link u_link (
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

  // Job engine
  scu_engine u_engine (
    .clk               (core_clk),
    .reset             (core_reset),
    .cmd_valid         (core_cmd_valid),
    .cmd_op            (core_cmd_op),
    .cmd_log_size      (core_cmd_log_size),
    .cmd_repetition    (core_cmd_repetition),
    .status            (core_status),
    .ld_valid          (core_ld_valid),
    .ld_data           (core_ld_data),
    .ld_pop            (core_ld_pop),
    .chal_valid        (core_chal_valid),
    .chal_data         (core_chal_data),
    .chal_pop          (core_chal_pop),
    .window_open       (core_window_open),
    .window_beats      (core_window_beats),
    .aborted           (core_aborted),
    .link_clean        (core_link_clean),
    .net_reset         (core_net_reset),
    .slice_rst_n       (slice_rst_n),
    .slice_ld_valid    (slice_ld_valid),
    .slice_ld_table    (slice_ld_table),
    .slice_ld_addr     (slice_ld_addr),
    .slice_ld_data     (slice_ld_data),
    .slice_rc_valid    (slice_rc_valid),
    .slice_rc_op       (slice_rc_op),
    .slice_rc_log_size (slice_rc_log_size),
    .slice_rc_challenge(slice_rc_challenge),
    .unit_clear        (unit_clear),
    .job_start         (job_start),
    .log_size          (log_size),
    .repetition        (repetition),
    .mask_load_valid   (mask_load_valid),
    .mask_load_index   (mask_load_index),
    .load_word         (load_word),
    .challenge_valid   (challenge_valid),
    .challenge_final   (challenge_final),
    .challenge         (challenge),
    .poly_pushed       (core_poly_push),
    .results_done      (results_done)
  );

  // Slices
  scu_slice u_slice0 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[0]),
    .ld_valid    (slice_ld_valid[0]),
    .ld_table    (slice_ld_table[0]),
    .ld_addr     (slice_ld_addr[0]),
    .ld_data     (slice_ld_data[0]),
    .rc_valid    (slice_rc_valid[0]),
    .rc_op       (slice_rc_op[0]),
    .rc_log_size (slice_rc_log_size[0]),
    .rc_challenge(slice_rc_challenge[0]),
    .pt_valid    (pt_valid[0]),
    .pt_final    (pt_final[0]),
    .pt_data     (pt_data[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  scu_slice u_slice1 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[1]),
    .ld_valid    (slice_ld_valid[1]),
    .ld_table    (slice_ld_table[1]),
    .ld_addr     (slice_ld_addr[1]),
    .ld_data     (slice_ld_data[1]),
    .rc_valid    (slice_rc_valid[1]),
    .rc_op       (slice_rc_op[1]),
    .rc_log_size (slice_rc_log_size[1]),
    .rc_challenge(slice_rc_challenge[1]),
    .pt_valid    (pt_valid[1]),
    .pt_final    (pt_final[1]),
    .pt_data     (pt_data[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  scu_slice u_slice2 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[2]),
    .ld_valid    (slice_ld_valid[2]),
    .ld_table    (slice_ld_table[2]),
    .ld_addr     (slice_ld_addr[2]),
    .ld_data     (slice_ld_data[2]),
    .rc_valid    (slice_rc_valid[2]),
    .rc_op       (slice_rc_op[2]),
    .rc_log_size (slice_rc_log_size[2]),
    .rc_challenge(slice_rc_challenge[2]),
    .pt_valid    (pt_valid[2]),
    .pt_final    (pt_final[2]),
    .pt_data     (pt_data[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  scu_slice u_slice3 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[3]),
    .ld_valid    (slice_ld_valid[3]),
    .ld_table    (slice_ld_table[3]),
    .ld_addr     (slice_ld_addr[3]),
    .ld_data     (slice_ld_data[3]),
    .rc_valid    (slice_rc_valid[3]),
    .rc_op       (slice_rc_op[3]),
    .rc_log_size (slice_rc_log_size[3]),
    .rc_challenge(slice_rc_challenge[3]),
    .pt_valid    (pt_valid[3]),
    .pt_final    (pt_final[3]),
    .pt_data     (pt_data[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // Round sums and the mask term into the round polynomial FIFO
  scu_sum u_sum (
    .clk        (core_clk),
    .clear      (unit_clear),
    .pt_valid   (pt_valid),
    .pt_final   (pt_final),
    .pt_data    (pt_data),
    .final_valid(final_sums_valid),
    .final_sums (final_sums),
    .term_valid (term_valid),
    .term       (term),
    .poly_ready (core_poly_ready),
    .poly_push  (core_poly_push),
    .poly_data  (core_poly_data)
  );

  // Mask store and mask terms
  scu_mask u_mask (
    .clk            (core_clk),
    .clear          (unit_clear),
    .load_valid     (mask_load_valid),
    .load_index     (mask_load_index),
    .load_word      (load_word),
    .repetition     (repetition),
    .log_size       (log_size),
    .job_start      (job_start),
    .challenge_valid(challenge_valid),
    .term_valid     (term_valid),
    .term           (term),
    .g_valid        (g_valid),
    .g_value        (g_value),
    .horner_issue   (horner_issue),
    .horner_operand (horner_operand),
    .horner_busy    (horner_busy),
    .horner_pending (horner_pending),
    .product        (product),
    .sram_enable    (mask_sram_enable),
    .sram_write     (mask_sram_write),
    .sram_address   (mask_sram_address),
    .sram_write_data(mask_sram_write_data),
    .sram_read_data (mask_sram_read_data)
  );

  scu_sram_128x64 u_mask_sram (
    .clk       (core_clk),
    .enable    (mask_sram_enable),
    .write     (mask_sram_write),
    .address   (mask_sram_address),
    .write_data(mask_sram_write_data),
    .read_data (mask_sram_read_data)
  );

  // Rounds n-1 and n and the results, on the top's one multiplier
  scu_final u_final (
    .clk            (core_clk),
    .clear          (unit_clear),
    .job_start      (job_start),
    .log_size       (log_size),
    .repetition     (repetition),
    .pt_valid       (pt_valid),
    .pt_final       (pt_final),
    .pt_data        (pt_data),
    .challenge_valid(challenge_final),
    .challenge      (challenge),
    .g_valid        (g_valid),
    .g_value        (g_value),
    .horner_issue   (horner_issue),
    .horner_operand (horner_operand),
    .horner_busy    (horner_busy),
    .horner_pending (horner_pending),
    .product        (product),
    .sums_valid     (final_sums_valid),
    .sums           (final_sums),
    .rs_ready       (core_rs_ready),
    .rs_push        (core_rs_push),
    .rs_data        (core_rs_data),
    .rs_last        (core_rs_last),
    .results_done   (results_done)
  );

  // Top scan chains are inserted by the flow
  assign scan_out[11:8] = 4'b0000;

endmodule
