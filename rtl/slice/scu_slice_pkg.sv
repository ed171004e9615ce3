// Slice multiplier schedule
package scu_slice_pkg;

  // Offsets count cycles from a reference cycle LEAD cycles after a pair's launch, and each
  // names the cycle whose closing edge performs the step. A register that one step loads is read
  // only within the pair's period, because the same step loads it again for the next pair. The
  // offsets hold for MODMUL_LATENCY = 4 only.
  localparam int LEAD = 4;
  localparam int LATENCY = scu_pkg::MODMUL_LATENCY;
  localparam int TOKENS = 25;

  // Multiplications of a pair
  // A fold operation is 2 * table + half. Half 0 folds lanes 0 and 1, half 1 lanes 2 and 3.
  // A product operation forms A(t) B(t), and a weight operation multiplies its difference with
  // C(t) by eq(t).
  localparam int OP_EQ_LOW = 0;
  localparam int OP_EQ_HIGH = 1;
  localparam int OP_A_LOW = 2;
  localparam int OP_A_HIGH = 3;
  localparam int OP_B_LOW = 4;
  localparam int OP_B_HIGH = 5;
  localparam int OP_C_LOW = 6;
  localparam int OP_C_HIGH = 7;
  localparam int FOLD_OPS = 8;
  localparam int OP_PRODUCT_0 = 8;
  localparam int OP_PRODUCT_2 = 9;
  localparam int OP_PRODUCT_3 = 10;
  localparam int OP_WEIGHT_0 = 11;
  localparam int OP_WEIGHT_2 = 12;
  localparam int OP_WEIGHT_3 = 13;
  localparam int OPS = 14;

  // Cycles a pair
  function automatic int period(input int multipliers, input bit first);
    if (multipliers == 3) begin
      return first ? 2 : 5;
    end
    return first ? 3 : 7;
  endfunction

  // Multiplier of each operation
  function automatic int multiplier_of(input int multipliers, input int op);
    if (multipliers == 3) begin
      case (op)
        OP_A_LOW, OP_B_LOW, OP_C_HIGH, OP_PRODUCT_2, OP_PRODUCT_3: return 1;
        OP_EQ_LOW, OP_B_HIGH, OP_PRODUCT_0, OP_WEIGHT_3: return 2;
        default: return 0;
      endcase
    end
    case (op)
      OP_EQ_LOW, OP_A_HIGH, OP_B_LOW, OP_C_HIGH, OP_PRODUCT_0, OP_PRODUCT_2, OP_WEIGHT_0: return 1;
      default: return 0;
    endcase
  endfunction

  // Issue cycle of each operation
  function automatic int issue_offset(input int multipliers, input bit first, input int op);
    if (first) begin
      case (op)
        OP_PRODUCT_0: return 1;
        OP_PRODUCT_2: return 2;
        OP_PRODUCT_3: return 3;
        OP_WEIGHT_0: return 6;
        OP_WEIGHT_2: return 7;
        OP_WEIGHT_3: return 8;
        default: return 0;
      endcase
    end
    if (multipliers == 3) begin
      case (op)
        OP_EQ_LOW: return 3;
        OP_EQ_HIGH: return 5;
        OP_A_LOW: return 2;
        OP_A_HIGH: return 1;
        OP_B_LOW: return 1;
        OP_B_HIGH: return 1;
        OP_C_LOW: return 4;
        OP_C_HIGH: return 5;
        OP_PRODUCT_0: return 7;
        OP_PRODUCT_2: return 8;
        OP_PRODUCT_3: return 9;
        OP_WEIGHT_0: return 12;
        OP_WEIGHT_2: return 13;
        default: return 14;
      endcase
    end
    case (op)
      OP_EQ_LOW: return 4;
      OP_EQ_HIGH: return 6;
      OP_A_LOW: return 1;
      OP_A_HIGH: return 3;
      OP_B_LOW: return 1;
      OP_B_HIGH: return 3;
      OP_C_LOW: return 5;
      OP_C_HIGH: return 6;
      OP_PRODUCT_0: return 7;
      OP_PRODUCT_2: return 9;
      OP_PRODUCT_3: return 11;
      OP_WEIGHT_0: return 12;
      OP_WEIGHT_2: return 14;
      default: return 16;
    endcase
  endfunction

  // Word read of each table
  // Round 1 reads C and eq later, because their values are needed only after A(t) B(t).
  function automatic int read_offset(input int multipliers, input bit first, input int table_index);
    if (!first) begin
      return -1;
    end
    case (table_index)
      0: return (multipliers == 3) ? 3 : 1;
      3: return (multipliers == 3) ? 2 : 0;
      default: return 0;
    endcase
  endfunction

  // Round 1 load of the pair from the word
  function automatic int load_offset(input int multipliers, input int table_index);
    case (table_index)
      0: return (multipliers == 3) ? 4 : 3;
      3: return (multipliers == 3) ? 3 : 2;
      default: return 0;
    endcase
  endfunction

  // Capture of the fold bases from the word
  function automatic int capture_offset(input int multipliers, input int table_index);
    case (table_index)
      0: return (multipliers == 3) ? 3 : 2;
      1: return (multipliers == 3) ? 0 : -1;
      2: return -1;
      default: return (multipliers == 3) ? 3 : 2;
    endcase
  endfunction

  // First extension step, f(2); f(3) follows one cycle later
  function automatic int extend_offset(input int multipliers, input bit first, input int table_index);
    if (multipliers == 3) begin
      case (table_index)
        0: return first ? 5 : 10;
        1: return first ? 1 : 7;
        2: return first ? 1 : 6;
        default: return first ? 4 : 10;
      endcase
    end
    case (table_index)
      0: return first ? 4 : 11;
      1: return first ? 1 : 8;
      2: return first ? 1 : 8;
      default: return first ? 3 : 11;
    endcase
  endfunction

  // Write of the folded pair, or its hold for the next pair's write
  function automatic int pack_offset(input int multipliers, input int table_index);
    return extend_offset(multipliers, 1'b0, table_index);
  endfunction

  // Output of the four folded entries after FOLD_LAST
  function automatic int fold_last_offset(input int multipliers);
    return (multipliers == 3) ? 9 : 10;
  endfunction

  // Last accumulate of a pair
  function automatic int round_end_offset(input int multipliers, input bit first);
    int last;
    last = 0;
    for (int op = OP_WEIGHT_0; op <= OP_WEIGHT_3; op++) begin
      if (issue_offset(multipliers, first, op) + LATENCY > last) begin
        last = issue_offset(multipliers, first, op) + LATENCY;
      end
    end
    return last;
  endfunction

endpackage
