// Extension of each pair to t = 2 and 3
module scu_extend
  import scu_slice_pkg::*;
#(
  parameter int MULTIPLIERS = scu_pkg::MULTIPLIERS
) (
  input logic clk,

  input logic [TOKENS-1:0] token_first,
  input logic [TOKENS-1:0] token_next,

  input logic [30:0] folded [4][2],

  output logic [30:0] value_two [4],
  output logic [30:0] value_three [4]
);

  for (genvar index = 0; index < 4; index++) begin : g_table
    localparam int FIRST = extend_offset(MULTIPLIERS, 1'b1, index) + LEAD;
    localparam int NEXT = extend_offset(MULTIPLIERS, 1'b0, index) + LEAD;

    logic [30:0] two;
    logic [30:0] three;

    // Form f(2) = 2 f1 - f0
    // Doubling modulo 2^31 - 1 is a rotation by one bit.
    scu_modsub u_two (
      .a({folded[index][1][29:0], folded[index][1][30]}),
      .b(folded[index][0]),
      .difference(two)
    );

    always_ff @(posedge clk) begin
      if (token_first[FIRST] || token_next[NEXT]) begin
        value_two[index] <= two;
      end
    end

    // Form f(3) = 2 f(2) - f1 one cycle later
    // This equals f(2) + f1 - f0 because f is linear in t, and f1 is still held then.
    scu_modsub u_three (
      .a({value_two[index][29:0], value_two[index][30]}),
      .b(folded[index][1]),
      .difference(three)
    );

    always_ff @(posedge clk) begin
      if (token_first[FIRST+1] || token_next[NEXT+1]) begin
        value_three[index] <= three;
      end
    end
  end

endmodule
