// LOCK_LOST at an accepted CLEAR

module scu_reg_if_lock_proof (
  input logic        reg_clk,
  input logic        reg_reset,
  input logic        reg_rst_n,
  input logic        core_reset,
  input logic        core_down,
  input logic        reg_req,
  input logic        reg_we,
  input logic [5:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic [15:0] core_status,
  input logic        pll_lock
);

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_cmd_valid;
  logic [2:0]  core_cmd_op;
  logic [3:0]  core_cmd_log_size;
  logic [2:0]  core_cmd_repetition;
  logic [5:0]  pll_fbdiv;
  logic        pll_en;
  logic        en_active;

  // The model has one clock, so core_clk is reg_clk. The core side only decides when a CLEAR is accepted.
  scu_reg_if u_reg_if (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .reg_rst_n          (reg_rst_n),
    .core_clk           (reg_clk),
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
    .pll_en_q           (en_active),
    .pll_lock           (pll_lock)
  );

  // STATUS leaves the port only in the read data of a later access, and a CLEAR's outcome only in its response, so
  // the harness reads STATUS as composed for a read and the accepted CLEAR that clears ERR_DOWN and ERR_PLL.
  logic lock;
  logic lock_lost;
  logic clear;

  assign lock = u_reg_if.status_value[16];
  assign lock_lost = u_reg_if.status_value[20];
  assign clear = u_reg_if.clear_accepted;

  // Track LOCK and the case across each edge
  // A register reset at the same edge wins, so the case excludes it.
  logic started = 1'b0;
  logic lock_before;
  logic loss_with_clear;
  logic after_loss_with_clear = 1'b0;

  assign loss_with_clear = started && lock_before && !lock && en_active && clear && !reg_reset;

  always_ff @(posedge reg_clk) begin
    started <= 1'b1;
    lock_before <= lock;
    after_loss_with_clear <= loss_with_clear;
  end

  // Check LOCK_LOST after the edge
  always_comb begin
    if (after_loss_with_clear) begin
      assert (lock_lost);
    end
  end

  // Start from reset and reach the case
  // Both resets are held for three cycles, so that no synchronizer holds a value from before reset.
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge reg_clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  always_comb begin
    if (reset_cycles != 2'd3) begin
      assume (reg_reset && core_reset);
    end
    cover (after_loss_with_clear);
  end

endmodule

// Model the tie cells of the revision bits
module TIEHIx1_ASAP7_75t_R (
  output logic H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (
  output logic L
);
  assign L = 1'b0;
endmodule
