// Multiplier operands and evaluation differences
module scu_eval
  import scu_slice_pkg::*;
#(
  parameter int MULTIPLIERS = scu_pkg::MULTIPLIERS
) (
  input logic clk,

  input logic [TOKENS-1:0] token_first,
  input logic [TOKENS-1:0] token_next,
  input logic [TOKENS-1:0] token_fold,

  input logic [30:0] challenge,
  input logic [30:0] difference [MULTIPLIERS],
  input logic [30:0] folded [4][2],
  input logic [30:0] value_two [4],
  input logic [30:0] value_three [4],
  input logic [30:0] product [MULTIPLIERS],

  output logic [30:0] operand_a [MULTIPLIERS],
  output logic [30:0] operand_b [MULTIPLIERS]
);

  localparam int EQ = 0;
  localparam int A = 1;
  localparam int B = 2;
  localparam int C = 3;

  logic [OPS-1:0] select;
  logic [30:0] value [4][3];
  logic [30:0] remainder [3];
  logic [30:0] source_a [OPS];
  logic [30:0] source_b [OPS];

  // Gather each table's values at t = 0, 2 and 3
  for (genvar index = 0; index < 4; index++) begin : g_value
    assign value[index][0] = folded[index][0];
    assign value[index][1] = value_two[index];
    assign value[index][2] = value_three[index];
  end

  // Register the operand selects one cycle before each issue
  for (genvar op = 0; op < OPS; op++) begin : g_select
    localparam int FIRST = issue_offset(MULTIPLIERS, 1'b1, op) + LEAD - 1;
    localparam int NEXT = issue_offset(MULTIPLIERS, 1'b0, op) + LEAD - 1;

    if (op < FOLD_OPS) begin : g_fold
      always_ff @(posedge clk) begin
        select[op] <= token_next[NEXT] || token_fold[NEXT];
      end

      assign source_a[op] = difference[multiplier_of(MULTIPLIERS, op)];
      assign source_b[op] = challenge;
    end else begin : g_evaluate
      always_ff @(posedge clk) begin
        select[op] <= token_first[FIRST] || token_next[NEXT];
      end
    end
  end

  // Form A(t) B(t) and the difference with C(t), then the product with eq(t)
  // The schedule issues each product with eq(t) in the cycle after its difference, so the
  // difference register loads every cycle.
  for (genvar point = 0; point < 3; point++) begin : g_point
    localparam int PRODUCT = OP_PRODUCT_0 + point;
    localparam int WEIGHT = OP_WEIGHT_0 + point;

    logic [30:0] reduced;

    assign source_a[PRODUCT] = value[A][point];
    assign source_b[PRODUCT] = value[B][point];
    assign source_a[WEIGHT] = remainder[point];
    assign source_b[WEIGHT] = value[EQ][point];

    scu_modsub u_remainder (
      .a(product[multiplier_of(MULTIPLIERS, PRODUCT)]),
      .b(value[C][point]),
      .difference(reduced)
    );

    always_ff @(posedge clk) begin
      remainder[point] <= reduced;
    end
  end

  // Merge the operands of each multiplier
  always_comb begin
    for (int index = 0; index < MULTIPLIERS; index++) begin
      operand_a[index] = '0;
      operand_b[index] = '0;
      for (int op = 0; op < OPS; op++) begin
        if (multiplier_of(MULTIPLIERS, op) == index) begin
          operand_a[index] = operand_a[index] | ({31{select[op]}} & source_a[op]);
          operand_b[index] = operand_b[index] | ({31{select[op]}} & source_b[op]);
        end
      end
    end
  end

endmodule
