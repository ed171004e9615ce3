// Job engine

module scu_engine
  import scu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                cmd_valid,
  input  logic [2:0]          cmd_op,
  input  logic [3:0]          cmd_log_size,
  input  logic [2:0]          cmd_repetition,
  output logic [15:0]         status,

  input  logic                ld_valid,
  input  logic [127:0]        ld_data,
  output logic                ld_pop,
  input  logic                chal_valid,
  input  logic [31:0]         chal_data,
  output logic                chal_pop,
  output logic                window_open,
  output logic [12:0]         window_beats,
  output logic                aborted,
  input  logic                link_clean,
  input  logic                net_reset,

  output logic [3:0]          slice_rst_n,
  output logic [3:0]          slice_ld_valid,
  output logic [3:0][1:0]     slice_ld_table,
  output logic [3:0][7:0]     slice_ld_addr,
  output logic [3:0][127:0]   slice_ld_data,
  output logic [3:0]          slice_rc_valid,
  output logic [3:0][1:0]     slice_rc_op,
  output logic [3:0][3:0]     slice_rc_log_size,
  output logic [3:0][30:0]    slice_rc_challenge,

  output logic                unit_clear,
  output logic                job_start,
  output logic [3:0]          log_size,
  output logic [2:0]          repetition,
  output logic                mask_load_valid,
  output logic [3:0]          mask_load_index,
  output logic [127:0]        load_word,
  output logic                challenge_valid,
  output logic                challenge_final,
  output logic [30:0]         challenge,
  input  logic                poly_pushed,
  input  logic                results_done
);

  localparam logic [2:0] CMD_LOAD_MASK   = 3'd1;
  localparam logic [2:0] CMD_LOAD_TABLES = 3'd2;
  localparam logic [2:0] CMD_START       = 3'd3;
  localparam logic [2:0] CMD_ABORT       = 3'd4;
  localparam logic [2:0] CMD_CLEAR       = 3'd5;
  localparam logic [2:0] CMD_INVALID     = 3'd7;

  localparam logic [3:0]  MASK_BEATS_LAST = 4'd11;
  localparam logic [12:0] MASK_BEATS      = 13'd12;
  localparam logic [1:0]  DRAIN_CYCLES    = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD_MASK,
    STATE_LOAD_TABLES,
    STATE_LOAD_DRAIN,
    STATE_ROUND,
    STATE_WAIT_CHALLENGE,
    STATE_RESULTS
  } state_t;

  state_t       state;
  state_t       next_state;

  logic         busy;
  logic         waiting;
  logic         done;
  logic         err_state;
  logic         err_config;
  logic         tables_loaded;
  logic [4:0]   mask_loaded;
  logic [7:0]   mask_loaded_wide;
  logic         net_reset_seen;

  logic         net_reset_rise;
  logic         command_abort;
  logic         abort_now;
  logic         repetition_bad;
  logic         log_size_bad;
  logic         blocked;
  logic         start_ready;
  logic         accept_load_mask;
  logic         accept_load_tables;
  logic         accept_start;
  logic         accept_clear;
  logic         refuse_config;
  logic         refuse_state;

  logic         load_is_mask;
  logic [1:0]   drain_count;
  logic         drain_done;
  logic [3:0]   mask_beat;
  logic         mask_gap;
  logic [7:0]   table_addr;
  logic [7:0]   table_addr_last;
  logic [1:0]   table_slice;
  logic [1:0]   table_id;
  logic         last_beat;
  logic         load_pop;

  logic [3:0]   round;
  logic         round_in_slices;
  logic         round_folds_last;
  logic         round_last;

  logic [3:0][30:0] ld_lane;
  logic [30:0]  chal_reduced;
  logic         tables_word_valid;
  logic [1:0]   word_table;
  logic [1:0]   word_slice;
  logic [7:0]   word_addr;
  logic [1:0]   load_table_q;
  logic [7:0]   load_addr_q;
  logic [127:0] load_data_q;

  // Decode the command
  assign net_reset_rise = net_reset && !net_reset_seen;
  assign command_abort = cmd_valid && cmd_op == CMD_ABORT;
  assign abort_now = command_abort || net_reset_rise;
  assign repetition_bad = cmd_repetition > 3'd4;
  assign log_size_bad = cmd_log_size < 4'd4 || cmd_log_size > 4'd12;
  assign blocked = busy || aborted || net_reset_rise;
  assign mask_loaded_wide = {3'b000, mask_loaded};
  assign start_ready = tables_loaded && mask_loaded_wide[cmd_repetition];

  assign accept_load_mask = cmd_valid && cmd_op == CMD_LOAD_MASK && !repetition_bad && !blocked;
  assign accept_load_tables = cmd_valid && cmd_op == CMD_LOAD_TABLES && !log_size_bad && !blocked;
  assign accept_start = cmd_valid && cmd_op == CMD_START && !repetition_bad && !blocked && start_ready;
  assign accept_clear = cmd_valid && cmd_op == CMD_CLEAR && !net_reset_rise && (!aborted || link_clean);

  always_comb begin
    refuse_config = 1'b0;
    refuse_state = 1'b0;
    if (cmd_valid) begin
      case (cmd_op)
        CMD_LOAD_MASK: begin
          refuse_config = repetition_bad;
          refuse_state = !repetition_bad && blocked;
        end
        CMD_LOAD_TABLES: begin
          refuse_config = log_size_bad;
          refuse_state = !log_size_bad && blocked;
        end
        CMD_START: begin
          refuse_config = repetition_bad;
          refuse_state = !repetition_bad && (blocked || !start_ready);
        end
        CMD_CLEAR: begin
          refuse_state = !accept_clear;
        end
        CMD_INVALID: begin
          refuse_config = 1'b1;
        end
        default: begin
          refuse_config = 1'b0;
          refuse_state = 1'b0;
        end
      endcase
    end
  end

  // Pop load beats and challenges
  // A mask beat takes two SRAM writes, so mask beats are popped every other cycle.
  assign last_beat = load_is_mask ? mask_beat == MASK_BEATS_LAST : table_id == 2'd3 && table_slice == 2'd3 && table_addr == table_addr_last;
  assign load_pop = state == STATE_LOAD_TABLES || (state == STATE_LOAD_MASK && !mask_gap);
  assign ld_pop = ld_valid && load_pop && !abort_now;
  assign chal_pop = chal_valid && state == STATE_WAIT_CHALLENGE && !abort_now;

  assign round_in_slices = round + 4'd2 <= log_size;
  assign round_folds_last = round + 4'd2 == log_size;
  assign round_last = round == log_size;
  assign drain_done = drain_count == 2'd0;

  // Sequence loads and jobs
  always_comb begin
    next_state = state;
    case (state)
      STATE_IDLE: begin
        if (accept_load_mask) begin
          next_state = STATE_LOAD_MASK;
        end else if (accept_load_tables) begin
          next_state = STATE_LOAD_TABLES;
        end else if (accept_start) begin
          next_state = STATE_ROUND;
        end
      end
      STATE_LOAD_MASK, STATE_LOAD_TABLES: begin
        if (ld_pop && last_beat) begin
          next_state = STATE_LOAD_DRAIN;
        end
      end
      STATE_LOAD_DRAIN: begin
        if (drain_done) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_ROUND: begin
        if (poly_pushed) begin
          next_state = STATE_WAIT_CHALLENGE;
        end
      end
      STATE_WAIT_CHALLENGE: begin
        if (chal_pop) begin
          next_state = round_last ? STATE_RESULTS : STATE_ROUND;
        end
      end
      STATE_RESULTS: begin
        if (results_done) begin
          next_state = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
    if (abort_now) begin
      next_state = STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      waiting <= 1'b0;
    end else begin
      state <= next_state;
      busy <= next_state != STATE_IDLE;
      waiting <= next_state == STATE_WAIT_CHALLENGE;
    end
  end

  // Keep the status flags
  always_ff @(posedge clk) begin
    if (reset) begin
      aborted <= 1'b1;
      net_reset_seen <= 1'b1;
    end else begin
      net_reset_seen <= net_reset;
      if (abort_now) begin
        aborted <= 1'b1;
      end else if (accept_clear) begin
        aborted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || accept_clear) begin
      err_state <= 1'b0;
      err_config <= 1'b0;
    end else begin
      if (refuse_state) begin
        err_state <= 1'b1;
      end
      if (refuse_config) begin
        err_config <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort_now || accept_load_mask || accept_load_tables || accept_start) begin
      done <= 1'b0;
    end else if (state == STATE_RESULTS && results_done) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort_now || accept_load_tables || accept_start) begin
      tables_loaded <= 1'b0;
    end else if (state == STATE_LOAD_DRAIN && drain_done && !load_is_mask) begin
      tables_loaded <= 1'b1;
    end
  end

  // Clear a repetition's flag while its mask is rewritten, because an aborted load leaves it partly old
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_loaded <= '0;
    end else if (accept_load_mask) begin
      mask_loaded[cmd_repetition] <= 1'b0;
    end else if (state == STATE_LOAD_DRAIN && drain_done && load_is_mask && !abort_now) begin
      mask_loaded[repetition] <= 1'b1;
    end
  end

  assign status = {3'b000, mask_loaded, tables_loaded, 1'b0, err_config, err_state, aborted, done, waiting, busy};

  // Open the load window
  always_ff @(posedge clk) begin
    if (reset) begin
      window_open <= 1'b0;
    end else begin
      window_open <= accept_load_mask || accept_load_tables;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_load_mask) begin
      window_beats <= MASK_BEATS;
    end else if (accept_load_tables) begin
      window_beats <= 13'd1 << cmd_log_size;
    end
  end

  // Latch the job parameters
  always_ff @(posedge clk) begin
    if (accept_load_mask || accept_start) begin
      repetition <= cmd_repetition;
    end
    if (accept_load_tables) begin
      log_size <= cmd_log_size;
      table_addr_last <= 8'((9'd1 << (cmd_log_size - 4'd4)) - 9'd1);
    end
    if (accept_load_mask || accept_load_tables) begin
      load_is_mask <= accept_load_mask;
    end
  end

  // Count the load beats
  // Beat b of a table goes to slice b >> (n - 4) at address b mod 2^(n - 4).
  always_ff @(posedge clk) begin
    if (accept_load_mask || accept_load_tables) begin
      mask_beat <= '0;
      table_addr <= '0;
      table_slice <= '0;
      table_id <= '0;
    end else if (ld_pop) begin
      mask_beat <= mask_beat + 4'd1;
      if (table_addr == table_addr_last) begin
        table_addr <= '0;
        table_slice <= table_slice + 2'd1;
        if (table_slice == 2'd3) begin
          table_id <= table_id + 2'd1;
        end
      end else begin
        table_addr <= table_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort_now) begin
      mask_gap <= 1'b0;
      drain_count <= '0;
    end else begin
      mask_gap <= ld_pop && state == STATE_LOAD_MASK;
      if (ld_pop && last_beat) begin
        drain_count <= DRAIN_CYCLES;
      end else if (!drain_done) begin
        drain_count <= drain_count - 2'd1;
      end
    end
  end

  // Reduce every lane of a load beat
  for (genvar lane = 0; lane < 4; lane++) begin : g_load_reduce
    scu_modreduce u_reduce (
      .value  (ld_data[32*lane+31:32*lane]),
      .residue(ld_lane[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (reset || abort_now) begin
      tables_word_valid <= 1'b0;
      mask_load_valid <= 1'b0;
    end else begin
      tables_word_valid <= ld_pop && state == STATE_LOAD_TABLES;
      mask_load_valid <= ld_pop && state == STATE_LOAD_MASK;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_pop) begin
      load_word <= {1'b0, ld_lane[3], 1'b0, ld_lane[2], 1'b0, ld_lane[1], 1'b0, ld_lane[0]};
      word_table <= table_id;
      word_slice <= table_slice;
      word_addr <= table_addr;
      mask_load_index <= mask_beat;
    end
  end

  // Drive each slice's load port from its own registers
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (reset || abort_now) begin
        slice_ld_valid[slice] <= 1'b0;
      end else begin
        slice_ld_valid[slice] <= tables_word_valid && word_slice == 2'(slice);
      end
    end
  end

  // Share one load word, address and table among the slices
  // Each slice registers these ports in every cycle and uses them only behind its own ld_valid, so one register
  // serves all four.
  always_ff @(posedge clk) begin
    if (tables_word_valid) begin
      load_table_q <= word_table;
      load_addr_q <= word_addr;
      load_data_q <= load_word;
    end
  end

  assign slice_ld_table = {4{load_table_q}};
  assign slice_ld_addr = {4{load_addr_q}};
  assign slice_ld_data = {4{load_data_q}};

  // Step through the rounds
  always_ff @(posedge clk) begin
    if (accept_start) begin
      round <= 4'd1;
    end else if (chal_pop && !round_last) begin
      round <= round + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort_now) begin
      job_start <= 1'b0;
    end else begin
      job_start <= accept_start;
    end
  end

  // Reduce the challenge and hand it on at once
  // The slices take it straight from the pop, so it reaches their inputs one cycle after the FIFO output.
  scu_modreduce u_challenge_reduce (
    .value  (chal_data),
    .residue(chal_reduced)
  );

  always_ff @(posedge clk) begin
    if (reset || abort_now) begin
      challenge_valid <= 1'b0;
    end else begin
      challenge_valid <= chal_pop;
    end
  end

  // Tell the final unit at the pop, so that its first step finds the challenge register loaded
  assign challenge_final = chal_pop && !round_in_slices;

  always_ff @(posedge clk) begin
    if (chal_pop) begin
      challenge <= chal_reduced;
    end
  end

  // Drive each slice's round port from its own registers
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (reset || abort_now) begin
        slice_rc_valid[slice] <= 1'b0;
      end else begin
        slice_rc_valid[slice] <= accept_start || (chal_pop && round_in_slices);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (accept_start) begin
        slice_rc_op[slice] <= OP_ROUND_FIRST;
        slice_rc_log_size[slice] <= log_size;
        slice_rc_challenge[slice] <= '0;
      end else if (chal_pop && round_in_slices) begin
        slice_rc_op[slice] <= round_folds_last ? OP_FOLD_LAST : OP_ROUND_NEXT;
        slice_rc_challenge[slice] <= chal_reduced;
      end
    end
  end

  // Reset the slices and units on an abort
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_rst_n[slice] <= !(reset || abort_now);
    end
  end

  // Hold the units clear while aborted
  // The slices leave reset a few cycles after an abort, so a round's sums can still arrive after it.
  assign unit_clear = reset || abort_now || aborted;

endmodule
