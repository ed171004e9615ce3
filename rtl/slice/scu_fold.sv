// Table fold with the last challenge
module scu_fold
  import scu_slice_pkg::*;
#(
  parameter int MULTIPLIERS = scu_pkg::MULTIPLIERS
) (
  input logic clk,

  input logic [TOKENS-1:0] token_first,
  input logic [TOKENS-1:0] token_next,
  input logic [TOKENS-1:0] token_fold,
  input logic [TOKENS-1:0] token_odd,

  input logic [127:0] word [4],
  input logic [30:0] product [MULTIPLIERS],

  output logic [30:0] difference [MULTIPLIERS],
  output logic [30:0] folded [4][2]
);

  logic [TOKENS-1:0] token_folding;
  logic [FOLD_OPS-1:0] entry_select;
  logic [FOLD_OPS-1:0] base_select;
  logic [30:0] base [FOLD_OPS];
  logic [30:0] high [MULTIPLIERS];
  logic [30:0] low [MULTIPLIERS];
  logic [30:0] base_chosen [MULTIPLIERS];
  logic [30:0] sum [MULTIPLIERS];

  assign token_folding = token_next | token_fold;

  // Time each fold operation
  // The entries are taken two cycles before the issue and the difference one cycle before it.
  // The base is taken one cycle before the product leaves its multiplier.
  for (genvar op = 0; op < FOLD_OPS; op++) begin : g_op
    localparam int ISSUE = issue_offset(MULTIPLIERS, 1'b0, op) + LEAD;
    localparam int CAPTURE = capture_offset(MULTIPLIERS, op / 2) + LEAD;

    always_ff @(posedge clk) begin
      entry_select[op] <= token_folding[ISSUE-3];
      base_select[op] <= token_folding[ISSUE+LATENCY-2];
    end

    // Capture the base of the fold
    always_ff @(posedge clk) begin
      if (token_folding[CAPTURE]) begin
        base[op] <= word[op/2][64*(op%2) +: 31];
      end
    end
  end

  // Register the operands of each multiplier's subtraction and addition
  always_ff @(posedge clk) begin
    for (int index = 0; index < MULTIPLIERS; index++) begin
      logic [30:0] high_next;
      logic [30:0] low_next;
      logic [30:0] base_next;
      high_next = '0;
      low_next = '0;
      base_next = '0;
      for (int op = 0; op < FOLD_OPS; op++) begin
        if (multiplier_of(MULTIPLIERS, op) == index) begin
          high_next = high_next | ({31{entry_select[op]}} & word[op/2][64*(op%2)+32 +: 31]);
          low_next = low_next | ({31{entry_select[op]}} & word[op/2][64*(op%2) +: 31]);
          base_next = base_next | ({31{base_select[op]}} & base[op]);
        end
      end
      high[index] <= high_next;
      low[index] <= low_next;
      base_chosen[index] <= base_next;
    end
  end

  // Subtract and add around each multiplier
  for (genvar index = 0; index < MULTIPLIERS; index++) begin : g_multiplier
    logic [30:0] delta;

    scu_modsub u_difference (
      .a(high[index]),
      .b(low[index]),
      .difference(delta)
    );

    always_ff @(posedge clk) begin
      difference[index] <= delta;
    end

    scu_modadd u_sum (
      .a(base_chosen[index]),
      .b(product[index]),
      .sum(sum[index])
    );
  end

  // Load the folded pair
  // Round 1 has no fold and takes the pair straight from the word, lanes 2 and 3 for odd pairs.
  for (genvar op = 0; op < FOLD_OPS; op++) begin : g_folded
    localparam int TABLE_INDEX = op / 2;
    localparam int HALF = op % 2;
    localparam int SUM = issue_offset(MULTIPLIERS, 1'b0, op) + LATENCY + LEAD;
    localparam int LOAD = load_offset(MULTIPLIERS, TABLE_INDEX) + LEAD;
    localparam int SOURCE = multiplier_of(MULTIPLIERS, op);

    always_ff @(posedge clk) begin
      if (token_folding[SUM]) begin
        folded[TABLE_INDEX][HALF] <= sum[SOURCE];
      end else if (token_first[LOAD]) begin
        folded[TABLE_INDEX][HALF] <= word[TABLE_INDEX][32*(2*token_odd[LOAD]+HALF) +: 31];
      end
    end
  end

endmodule
