// Register port

module scu_reg_if (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_down,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_cmd_valid,
  output logic [2:0]  core_cmd_op,
  output logic [3:0]  core_cmd_log_size,
  output logic [2:0]  core_cmd_repetition,
  input  logic [15:0] core_status,

  output logic [5:0]  pll_fbdiv,
  output logic        pll_en,
  output logic        pll_en_q,
  input  logic        pll_lock
);

  localparam logic [5:0]  ADDR_ID       = 6'd0;
  localparam logic [5:0]  ADDR_CTRL     = 6'd1;
  localparam logic [5:0]  ADDR_CFG      = 6'd2;
  localparam logic [5:0]  ADDR_STATUS   = 6'd3;
  localparam logic [5:0]  ADDR_PLL_CTRL = 6'd4;
  localparam logic [23:0] ID_VALUE      = 24'h5343_55;
  localparam logic [7:0]  VERSION       = 8'h03;

  localparam logic [2:0] OP_STATUS  = 3'd0;
  localparam logic [2:0] OP_CLEAR   = 3'd5;
  localparam logic [2:0] OP_PLL     = 3'd6;
  localparam logic [2:0] OP_INVALID = 3'd7;

  localparam logic [15:0] DOWN_STATUS = 16'h0008;

  // EN_ACTIVE rises when this count reaches SETTLE_CYCLES.
  // The count restarts at 2 in reset, because reg_reset releases two cycles after reg_rst_n rises.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;
  localparam logic [3:0] SETTLE_RESET  = 4'd2;

  typedef enum logic [2:0] {
    REG_IDLE,
    REG_WAIT,
    REG_APPLY,
    REG_FINISH,
    REG_RESPOND
  } reg_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ISSUE,
    CORE_SAMPLE,
    CORE_ACKNOWLEDGE
  } core_state_t;

  reg_state_t  reg_state;
  core_state_t core_state;

  logic        req_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [3:0]  cfg_log_size;
  logic [2:0]  cfg_repetition;
  logic        pll_enable;
  logic [3:0]  settle_count;
  logic [3:0]  settle_next;
  logic        pll_take;
  logic        divider_change;
  logic        enable_next;
  logic        err_down;
  logic        err_pll;
  logic        lock_seen;
  logic        lock_seen_q;
  logic        lock_lost;
  logic        lock_fall;
  logic        clear_accepted;
  logic        start;
  logic        dispatch;
  logic        needs_core;
  logic        write_ctrl;
  logic        write_pll;
  logic [2:0]  ctrl_op;
  logic        cmd_request;
  logic [2:0]  cmd_op;
  logic [3:0]  cmd_log_size;
  logic [2:0]  cmd_repetition;
  logic        cmd_acknowledge_seen;
  logic [15:0] core_status_q;
  logic [15:0] status_low;
  logic        access_down;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        cmd_request_seen;
  logic        cmd_acknowledge;
  logic [15:0] status_held;
  logic [7:0]  version;

  // Version field, set by the metal layers
  for (genvar i = 0; i < 8; i++) begin : g_version
    scu_revision_bit #(
      .VALUE(VERSION[i])
    ) u_bit (
      .value(version[i])
    );
  end

  // Register the port
  always_ff @(posedge reg_clk) begin
    req_q <= reg_req;
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  scu_sync u_lock_sync (
    .clk(reg_clk),
    .d  (pll_lock),
    .q  (lock_seen)
  );

  // Decode the access
  assign start = req_q && !ack_q && reg_state == REG_IDLE;
  assign dispatch = start && (!needs_core || core_down || !cmd_acknowledge_seen);
  assign write_ctrl = we_q && addr_q == ADDR_CTRL;
  assign write_pll = we_q && addr_q == ADDR_PLL_CTRL;
  assign needs_core = we_q || addr_q == ADDR_STATUS;
  assign ctrl_op = wdata_q[2:0] >= 3'd1 && wdata_q[2:0] <= 3'd5 ? wdata_q[2:0] : OP_INVALID;

  // Sequence the access
  // An access that needs the core waits until the previous crossing has fully returned to idle.
  // Core-down ends a crossing at once, and the core side restarts from its own reset.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_state <= REG_IDLE;
      cmd_request <= 1'b0;
    end else begin
      case (reg_state)
        REG_IDLE: begin
          if (start) begin
            if (!needs_core || core_down) begin
              reg_state <= REG_FINISH;
            end else if (!cmd_acknowledge_seen) begin
              reg_state <= REG_WAIT;
              cmd_request <= 1'b1;
            end
          end
        end
        REG_WAIT: begin
          if (core_down) begin
            reg_state <= REG_FINISH;
            cmd_request <= 1'b0;
          end else if (cmd_acknowledge_seen) begin
            reg_state <= REG_APPLY;
            cmd_request <= 1'b0;
          end
        end
        REG_APPLY: begin
          reg_state <= REG_FINISH;
        end
        REG_FINISH: begin
          reg_state <= REG_RESPOND;
        end
        REG_RESPOND: begin
          if (!req_q) begin
            reg_state <= REG_IDLE;
          end
        end
        default: begin
          reg_state <= REG_IDLE;
          cmd_request <= 1'b0;
        end
      endcase
    end
  end

  // Hold the command for the core
  always_ff @(posedge reg_clk) begin
    if (dispatch && needs_core && !core_down) begin
      cmd_op <= write_ctrl ? ctrl_op : write_pll ? OP_PLL : OP_STATUS;
      cmd_log_size <= cfg_log_size;
      cmd_repetition <= cfg_repetition;
    end
  end

  scu_sync u_acknowledge_sync (
    .clk(reg_clk),
    .d  (cmd_acknowledge),
    .q  (cmd_acknowledge_seen)
  );

  // Take the core's status once its acknowledge is seen
  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_WAIT && cmd_acknowledge_seen) begin
      core_status_q <= status_held;
    end
  end

  // Configuration register
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      cfg_log_size <= 4'd12;
      cfg_repetition <= 3'd0;
    end else if (dispatch && we_q && addr_q == ADDR_CFG) begin
      cfg_log_size <= wdata_q[3:0];
      cfg_repetition <= wdata_q[10:8];
    end
  end

  // Decide on a PLL_CTRL write
  // The core is asked first because a write is refused while a load or job runs. While core-down is set nothing runs.
  always_comb begin
    pll_take = 1'b0;
    if (write_pll) begin
      if (dispatch && core_down) begin
        pll_take = 1'b1;
      end else if (reg_state == REG_WAIT && core_down) begin
        pll_take = 1'b1;
      end else if (reg_state == REG_APPLY && !core_status_q[0]) begin
        pll_take = 1'b1;
      end
    end
  end

  assign divider_change = pll_take && wdata_q[5:0] != pll_fbdiv;
  assign enable_next = pll_take ? wdata_q[8] : pll_enable;

  always_comb begin
    settle_next = settle_count;
    if (divider_change) begin
      settle_next = '0;
    end else if (settle_count < SETTLE_CYCLES) begin
      settle_next = settle_count + 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      pll_fbdiv <= 6'd9;
      pll_enable <= 1'b1;
      settle_count <= SETTLE_RESET;
      pll_en_q <= 1'b0;
    end else begin
      if (pll_take) begin
        pll_fbdiv <= wdata_q[5:0];
      end
      pll_enable <= enable_next;
      settle_count <= settle_next;
      pll_en_q <= enable_next && settle_next == SETTLE_CYCLES && !divider_change;
    end
  end

  // Error bits of the register port
  assign clear_accepted = reg_state == REG_APPLY && cmd_op == OP_CLEAR && !core_status_q[4];

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      err_down <= 1'b0;
      err_pll <= 1'b0;
    end else if (clear_accepted) begin
      err_down <= 1'b0;
      err_pll <= 1'b0;
    end else begin
      if (write_ctrl && core_down && (dispatch || reg_state == REG_WAIT)) begin
        err_down <= 1'b1;
      end
      if (write_pll && reg_state == REG_APPLY && core_status_q[0]) begin
        err_pll <= 1'b1;
      end
    end
  end

  // Catch a loss of lock while the PLL is enabled
  // LOCK falls at once when EN_ACTIVE falls, and the synchronizer shows it two edges later, when EN_ACTIVE is low.
  always_ff @(posedge reg_clk) begin
    lock_seen_q <= lock_seen;
  end

  assign lock_fall = lock_seen_q && !lock_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      lock_lost <= 1'b0;
    end else if (lock_fall && pll_en_q) begin
      lock_lost <= 1'b1;
    end else if (clear_accepted) begin
      lock_lost <= 1'b0;
    end
  end

  // Keep the core-down decision of the access
  // The status is composed from the decision that routed the access, since core-down can fall before it finishes.
  always_ff @(posedge reg_clk) begin
    if (dispatch) begin
      access_down <= core_down;
    end else if (reg_state == REG_WAIT && core_down) begin
      access_down <= 1'b1;
    end
  end

  // Compose the read data
  assign status_low = access_down ? DOWN_STATUS : core_status_q;
  assign status_value = {11'd0, lock_lost, err_pll, err_down, access_down, lock_seen, status_low};

  always_comb begin
    read_value = status_value;
    if (!we_q) begin
      case (addr_q)
        ADDR_ID: read_value = {ID_VALUE, version};
        ADDR_CTRL: read_value = '0;
        ADDR_CFG: read_value = {21'd0, cfg_repetition, 4'd0, cfg_log_size};
        ADDR_STATUS: read_value = status_value;
        ADDR_PLL_CTRL: read_value = {15'd0, pll_en_q, 7'd0, pll_enable, 2'd0, pll_fbdiv};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      ack_q <= 1'b0;
    end else if (reg_state == REG_FINISH) begin
      ack_q <= 1'b1;
    end else if (reg_state == REG_RESPOND && !req_q) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_state == REG_FINISH) begin
      reg_rdata <= read_value;
    end
  end

  assign reg_ack = ack_q && reg_rst_n;

  // Hold the PLL off from the moment reg_rst_n falls. The register reset arrives only after its synchronizer, so
  // at power-up the enable register is unknown for the first reg_clk cycles. Only the PLL takes this gated copy,
  // because the raw reset would otherwise reach reg_clk flops without a synchronizer.
  assign pll_en = pll_en_q && reg_rst_n;

  // Core side of the command crossing
  scu_sync u_request_sync (
    .clk(core_clk),
    .d  (cmd_request),
    .q  (cmd_request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      core_cmd_valid <= 1'b0;
      cmd_acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (cmd_request_seen) begin
            core_state <= CORE_ISSUE;
            core_cmd_valid <= 1'b1;
          end
        end
        CORE_ISSUE: begin
          core_state <= CORE_SAMPLE;
          core_cmd_valid <= 1'b0;
        end
        CORE_SAMPLE: begin
          core_state <= CORE_ACKNOWLEDGE;
          cmd_acknowledge <= 1'b1;
        end
        CORE_ACKNOWLEDGE: begin
          if (!cmd_request_seen) begin
            core_state <= CORE_IDLE;
            cmd_acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
          core_cmd_valid <= 1'b0;
          cmd_acknowledge <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && cmd_request_seen) begin
      core_cmd_op <= cmd_op;
      core_cmd_log_size <= cmd_log_size;
      core_cmd_repetition <= cmd_repetition;
    end
  end

  // core_status is updated by the edge that ends the command cycle
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_SAMPLE) begin
      status_held <= core_status;
    end
  end

endmodule
