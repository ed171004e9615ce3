// Sumcheck slice
module scu_slice
  import scu_slice_pkg::*;
#(
  parameter int MULTIPLIERS = scu_pkg::MULTIPLIERS
) (
  input logic core_clk,
  input logic rst_n,

  input logic ld_valid,
  input logic [1:0] ld_table,
  input logic [7:0] ld_addr,
  input logic [127:0] ld_data,

  input logic rc_valid,
  input logic [1:0] rc_op,
  input logic [3:0] rc_log_size,
  input logic [30:0] rc_challenge,

  output logic pt_valid,
  output logic pt_final,
  output logic [127:0] pt_data,

  input logic test_mode,
  input logic scan_en,
  input logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  logic ld_valid_q;
  logic [1:0] ld_table_q;
  logic [7:0] ld_addr_q;
  logic [127:0] ld_data_q;
  logic rc_valid_q;
  logic [1:0] rc_op_q;
  logic [3:0] rc_log_size_q;
  logic [30:0] rc_challenge_q;

  logic gated_clk;
  logic datapath_enable;
  logic mode_first;
  logic mode_next;
  logic [TOKENS-1:0] token_first;
  logic [TOKENS-1:0] token_next;
  logic [TOKENS-1:0] token_fold;
  logic [TOKENS-1:0] token_odd;
  logic [TOKENS-1:0] token_last;
  logic command_start;
  logic [3:0] word_select [4];
  logic [1:0] bank_enable [4];
  logic [1:0] bank_write [4];
  logic [7:0] bank_address [4][2];
  logic [127:0] read_data [4][2];
  logic [127:0] word [4];
  logic [127:0] write_word [4];
  logic [127:0] write_data [4];
  logic result_valid;
  logic result_final;

  logic [30:0] difference [MULTIPLIERS];
  logic [30:0] folded [4][2];
  logic [30:0] value_two [4];
  logic [30:0] value_three [4];
  logic [30:0] operand_a [MULTIPLIERS];
  logic [30:0] operand_b [MULTIPLIERS];
  logic [30:0] product [MULTIPLIERS];
  logic [30:0] total [3];
  logic [31:0] result_lane [4];

  // Scan is stitched by the flow
  assign scan_out = 2'b00;

  // Register the ports
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ld_valid_q <= 1'b0;
      rc_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      rc_valid_q <= rc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ld_table_q <= ld_table;
    ld_addr_q <= ld_addr;
    ld_data_q <= ld_data;
    if (rc_valid) begin
      rc_op_q <= rc_op;
      rc_log_size_q <= rc_log_size;
      rc_challenge_q <= rc_challenge;
    end
  end

  // Gate the datapath and banks while idle
  scu_clock_gate u_clock_gate (
    .clk(core_clk),
    .enable(datapath_enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  scu_slice_ctrl #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .command_valid(rc_valid_q),
    .command_op(rc_op_q),
    .command_log_size(rc_log_size_q),
    .load_valid(ld_valid_q),
    .load_table(ld_table_q),
    .load_address(ld_addr_q),
    .mode_first(mode_first),
    .mode_next(mode_next),
    .token_first(token_first),
    .token_next(token_next),
    .token_fold(token_fold),
    .token_odd(token_odd),
    .token_last(token_last),
    .command_start(command_start),
    .datapath_enable(datapath_enable),
    .word_select(word_select),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .result_valid(result_valid),
    .result_final(result_final)
  );

  // Banks, two for each table
  for (genvar index = 0; index < 4; index++) begin : g_write
    assign write_data[index] = ld_valid_q ? ld_data_q : write_word[index];
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign word[index][32*lane+:32] = word_select[index][lane] ? read_data[index][1][32*lane+:32]
                                                                : read_data[index][0][32*lane+:32];
    end
  end

  scu_sram_256x128 u_bank_eq_0 (
    .clk(gated_clk),
    .enable(bank_enable[scu_pkg::TABLE_EQ][0]),
    .write(bank_write[scu_pkg::TABLE_EQ][0]),
    .address(bank_address[scu_pkg::TABLE_EQ][0]),
    .write_data(write_data[scu_pkg::TABLE_EQ]),
    .read_data(read_data[scu_pkg::TABLE_EQ][0])
  );

  scu_sram_256x128 u_bank_eq_1 (
    .clk(gated_clk),
    .enable(bank_enable[scu_pkg::TABLE_EQ][1]),
    .write(bank_write[scu_pkg::TABLE_EQ][1]),
    .address(bank_address[scu_pkg::TABLE_EQ][1]),
    .write_data(write_data[scu_pkg::TABLE_EQ]),
    .read_data(read_data[scu_pkg::TABLE_EQ][1])
  );

  scu_sram_256x128 u_bank_a_0 (
    .clk(gated_clk),
    .enable(bank_enable[scu_pkg::TABLE_A][0]),
    .write(bank_write[scu_pkg::TABLE_A][0]),
    .address(bank_address[scu_pkg::TABLE_A][0]),
    .write_data(write_data[scu_pkg::TABLE_A]),
    .read_data(read_data[scu_pkg::TABLE_A][0])
  );

  scu_sram_256x128 u_bank_a_1 (
    .clk(gated_clk),
    .enable(bank_enable[scu_pkg::TABLE_A][1]),
    .write(bank_write[scu_pkg::TABLE_A][1]),
    .address(bank_address[scu_pkg::TABLE_A][1]),
    .write_data(write_data[scu_pkg::TABLE_A]),
    .read_data(read_data[scu_pkg::TABLE_A][1])
  );

  scu_sram_256x128 u_bank_b_0 (
    .clk(gated_clk),
    .enable(bank_enable[scu_pkg::TABLE_B][0]),
    .write(bank_write[scu_pkg::TABLE_B][0]),
    .address(bank_address[scu_pkg::TABLE_B][0]),
    .write_data(write_data[scu_pkg::TABLE_B]),
    .read_data(read_data[scu_pkg::TABLE_B][0])
  );

  scu_sram_256x128 u_bank_b_1 (
    .clk(gated_clk),
    .enable(bank_enable[scu_pkg::TABLE_B][1]),
    .write(bank_write[scu_pkg::TABLE_B][1]),
    .address(bank_address[scu_pkg::TABLE_B][1]),
    .write_data(write_data[scu_pkg::TABLE_B]),
    .read_data(read_data[scu_pkg::TABLE_B][1])
  );

  scu_sram_256x128 u_bank_c_0 (
    .clk(gated_clk),
    .enable(bank_enable[scu_pkg::TABLE_C][0]),
    .write(bank_write[scu_pkg::TABLE_C][0]),
    .address(bank_address[scu_pkg::TABLE_C][0]),
    .write_data(write_data[scu_pkg::TABLE_C]),
    .read_data(read_data[scu_pkg::TABLE_C][0])
  );

  scu_sram_256x128 u_bank_c_1 (
    .clk(gated_clk),
    .enable(bank_enable[scu_pkg::TABLE_C][1]),
    .write(bank_write[scu_pkg::TABLE_C][1]),
    .address(bank_address[scu_pkg::TABLE_C][1]),
    .write_data(write_data[scu_pkg::TABLE_C]),
    .read_data(read_data[scu_pkg::TABLE_C][1])
  );

  // Fold, extension and evaluation
  scu_fold #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_fold (
    .clk(gated_clk),
    .token_first(token_first),
    .token_next(token_next),
    .token_fold(token_fold),
    .token_odd(token_odd),
    .word(word),
    .product(product),
    .difference(difference),
    .folded(folded)
  );

  scu_extend #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_extend (
    .clk(gated_clk),
    .token_first(token_first),
    .token_next(token_next),
    .folded(folded),
    .value_two(value_two),
    .value_three(value_three)
  );

  scu_eval #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_eval (
    .clk(gated_clk),
    .token_first(token_first),
    .token_next(token_next),
    .token_fold(token_fold),
    .challenge(rc_challenge_q),
    .difference(difference),
    .folded(folded),
    .value_two(value_two),
    .value_three(value_three),
    .product(product),
    .operand_a(operand_a),
    .operand_b(operand_b)
  );

  for (genvar index = 0; index < MULTIPLIERS; index++) begin : g_multiplier
    scu_modmul u_modmul (
      .clk(gated_clk),
      .a(operand_a[index]),
      .b(operand_b[index]),
      .product(product[index])
    );
  end

  scu_pack #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_pack (
    .clk(gated_clk),
    .token_next(token_next),
    .token_odd(token_odd),
    .folded(folded),
    .write_word(write_word)
  );

  // Accumulate s(0), s(2) and s(3)
  for (genvar point = 0; point < 3; point++) begin : g_sum
    localparam int OP = OP_WEIGHT_0 + point;
    localparam int FIRST = issue_offset(MULTIPLIERS, 1'b1, OP) + LATENCY + LEAD;
    localparam int NEXT = issue_offset(MULTIPLIERS, 1'b0, OP) + LATENCY + LEAD;
    localparam int FOLD_LAST = fold_last_offset(MULTIPLIERS) + LEAD;

    logic update;
    logic last;

    // Decode the update one cycle early
    always_ff @(posedge gated_clk) begin
      update <= token_first[FIRST-1] || token_next[NEXT-1];
    end

    assign last = (mode_first && token_last[FIRST]) || (mode_next && token_last[NEXT]);

    scu_accum u_accum (
      .clk(gated_clk),
      .clear(command_start),
      .update(update),
      .product(product[multiplier_of(MULTIPLIERS, OP)]),
      .total(total[point])
    );

    // Load the sum into its lane after the last pair
    always_ff @(posedge core_clk) begin
      if (last) begin
        result_lane[point] <= {1'b0, total[point]};
      end else if (token_fold[FOLD_LAST]) begin
        result_lane[point] <= {1'b0, folded[point][0]};
      end
    end
  end

  // Return the folded C, or zero after a round
  always_ff @(posedge core_clk) begin
    if (token_fold[fold_last_offset(MULTIPLIERS) + LEAD]) begin
      result_lane[3] <= {1'b0, folded[scu_pkg::TABLE_C][0]};
    end else if (command_start) begin
      result_lane[3] <= '0;
    end
  end

  // Drive the result from its registers
  assign pt_data = {result_lane[3], result_lane[2], result_lane[1], result_lane[0]};
  assign pt_valid = result_valid;
  assign pt_final = result_final;

endmodule
