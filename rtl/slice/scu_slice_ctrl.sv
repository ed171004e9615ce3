// Slice round sequencer
module scu_slice_ctrl
  import scu_slice_pkg::*;
#(
  parameter int MULTIPLIERS = scu_pkg::MULTIPLIERS
) (
  input logic clk,
  input logic rst_n,

  input logic command_valid,
  input logic [1:0] command_op,
  input logic [3:0] command_log_size,

  input logic load_valid,
  input logic [1:0] load_table,
  input logic [7:0] load_address,

  output logic mode_first,
  output logic mode_next,
  output logic [TOKENS-1:0] token_first,
  output logic [TOKENS-1:0] token_next,
  output logic [TOKENS-1:0] token_fold,
  output logic [TOKENS-1:0] token_odd,
  output logic [TOKENS-1:0] token_last,
  output logic command_start,
  output logic datapath_enable,

  output logic [3:0] word_select [4],
  output logic [1:0] bank_enable [4],
  output logic [1:0] bank_write [4],
  output logic [7:0] bank_address [4][2],

  output logic result_valid,
  output logic result_final
);

  localparam int PERIOD_FIRST = period(MULTIPLIERS, 1'b1);
  localparam int PERIOD_NEXT = period(MULTIPLIERS, 1'b0);
  localparam int END_FIRST = round_end_offset(MULTIPLIERS, 1'b1) + LEAD;
  localparam int END_NEXT = round_end_offset(MULTIPLIERS, 1'b0) + LEAD;
  localparam int END_FOLD_LAST = fold_last_offset(MULTIPLIERS) + LEAD;

  logic busy;
  logic mode_fold_last;
  logic after_first;
  logic launching;
  logic [9:0] round_pairs;
  logic [9:0] pairs_left;
  logic [2:0] phase;
  logic parity;
  logic launch;
  logic pair;
  logic finish;
  logic accept;
  logic [9:0] first_pairs;
  logic [7:0] read_address [4];
  logic [7:0] write_address [4];
  logic [3:0] table_read;
  logic [3:0] table_write;
  logic [1:0] request_enable [4];
  logic [1:0] request_write [4];
  logic [7:0] request_address [4][2];
  logic read_bank;
  logic read_bank_next;

  // Accept a command while idle
  assign accept = command_valid && !busy && command_op != 2'd3;
  assign command_start = accept;
  assign datapath_enable = busy || command_valid || load_valid;

  // Count the pairs of round 1
  assign first_pairs = 10'((16'd1 << command_log_size) >> 3);

  // Choose the bank that a command reads
  always_comb begin
    read_bank_next = read_bank;
    if (accept) begin
      case (command_op)
        scu_pkg::OP_ROUND_FIRST: read_bank_next = 1'b0;
        scu_pkg::OP_ROUND_NEXT: read_bank_next = after_first ? 1'b0 : !read_bank;
        default: read_bank_next = !read_bank;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else begin
      read_bank <= read_bank_next;
    end
  end

  // Copy the bank select for each table and lane
  // The copies keep the word multiplexers' select fanout local to each SRAM pair, and synthesis must not merge them.
  for (genvar index = 0; index < 4; index++) begin : g_word_select
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      (* keep *) logic select_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select_q <= 1'b0;
        end else begin
          select_q <= read_bank_next;
        end
      end

      assign word_select[index][lane] = select_q;
    end
  end

  // Hold the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      after_first <= 1'b0;
      mode_first <= 1'b0;
      mode_next <= 1'b0;
      mode_fold_last <= 1'b0;
      round_pairs <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      mode_first <= command_op == scu_pkg::OP_ROUND_FIRST;
      mode_next <= command_op == scu_pkg::OP_ROUND_NEXT;
      mode_fold_last <= command_op == scu_pkg::OP_FOLD_LAST;
      after_first <= command_op == scu_pkg::OP_ROUND_FIRST;
      case (command_op)
        scu_pkg::OP_ROUND_FIRST: round_pairs <= first_pairs;
        scu_pkg::OP_ROUND_NEXT: round_pairs <= round_pairs >> 1;
        default: ;
      endcase
    end else if (finish) begin
      busy <= 1'b0;
    end
  end


  // Launch one pair every period
  // A round without pairs still sends one token, marked last and not valid, so that it ends.
  assign launch = launching && phase == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launching <= 1'b0;
      pairs_left <= '0;
      phase <= '0;
      parity <= 1'b0;
    end else if (accept) begin
      launching <= 1'b1;
      phase <= '0;
      parity <= 1'b0;
      case (command_op)
        scu_pkg::OP_ROUND_FIRST: pairs_left <= first_pairs;
        scu_pkg::OP_ROUND_NEXT: pairs_left <= round_pairs >> 1;
        default: pairs_left <= 10'd1;
      endcase
    end else if (launching) begin
      if (mode_first) begin
        phase <= (phase == 3'(PERIOD_FIRST - 1)) ? '0 : phase + 3'd1;
      end else begin
        phase <= (phase == 3'(PERIOD_NEXT - 1)) ? '0 : phase + 3'd1;
      end
      if (launch) begin
        launching <= pairs_left > 10'd1;
        pairs_left <= pairs_left - 10'd1;
        parity <= !parity;
      end
    end
  end

  // Carry each pair down the token line of its command
  // Separate lines keep the command's mode out of the datapath's load enables.
  assign pair = launch && pairs_left != 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      token_first <= '0;
      token_next <= '0;
      token_fold <= '0;
      token_odd <= '0;
      token_last <= '0;
    end else begin
      token_first <= {token_first[TOKENS-2:0], pair && mode_first};
      token_next <= {token_next[TOKENS-2:0], pair && mode_next};
      token_fold <= {token_fold[TOKENS-2:0], pair && mode_fold_last};
      token_odd <= {token_odd[TOKENS-2:0], parity};
      token_last <= {token_last[TOKENS-2:0], launch && pairs_left <= 10'd1};
    end
  end

  // End the command with its result
  assign finish = (mode_first && token_last[END_FIRST])
                  || (mode_next && token_last[END_NEXT])
                  || (mode_fold_last && token_last[END_FOLD_LAST]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_final <= 1'b0;
    end else begin
      result_valid <= busy && finish;
      result_final <= mode_fold_last;
    end
  end

  // Time the reads and writes of each table
  // A read request goes out two cycles before its word leaves the bank register and a write in
  // the cycle of its offset, and both are taken one cycle earlier into the request registers.
  for (genvar index = 0; index < 4; index++) begin : g_table
    localparam int READ_FIRST = read_offset(MULTIPLIERS, 1'b1, index) + LEAD - 3;
    localparam int READ_NEXT = read_offset(MULTIPLIERS, 1'b0, index) + LEAD - 3;
    localparam int WRITE = pack_offset(MULTIPLIERS, index) + LEAD - 1;

    assign table_read[index] = (token_first[READ_FIRST] && !token_odd[READ_FIRST])
                               || token_next[READ_NEXT]
                               || token_fold[READ_NEXT];
    assign table_write[index] = (token_next[WRITE] && token_odd[WRITE])
                                || (token_next[WRITE+1] && token_last[WRITE+1] && !token_odd[WRITE+1]);

    always_ff @(posedge clk) begin
      if (!rst_n || accept) begin
        read_address[index] <= '0;
        write_address[index] <= '0;
      end else begin
        if (table_read[index]) begin
          read_address[index] <= read_address[index] + 8'd1;
        end
        if (table_write[index]) begin
          write_address[index] <= write_address[index] + 8'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_enable[index] <= '0;
        request_write[index] <= '0;
      end else begin
        request_enable[index][0] <= (table_read[index] && !read_bank) || (table_write[index] && read_bank);
        request_enable[index][1] <= (table_read[index] && read_bank) || (table_write[index] && !read_bank);
        request_write[index][0] <= table_write[index] && read_bank;
        request_write[index][1] <= table_write[index] && !read_bank;
      end
    end

    always_ff @(posedge clk) begin
      request_address[index][0] <= (table_write[index] && read_bank) ? write_address[index] : read_address[index];
      request_address[index][1] <= (table_write[index] && !read_bank) ? write_address[index] : read_address[index];
    end

    // Merge the table loads into bank 0
    assign bank_enable[index][0] = request_enable[index][0] || (load_valid && load_table == 2'(index));
    assign bank_enable[index][1] = request_enable[index][1];
    assign bank_write[index][0] = request_write[index][0] || (load_valid && load_table == 2'(index));
    assign bank_write[index][1] = request_write[index][1];
    assign bank_address[index][0] = load_valid ? load_address : request_address[index][0];
    assign bank_address[index][1] = request_address[index][1];
  end

endmodule
