// Folded pairs into bank words
module scu_pack
  import scu_slice_pkg::*;
#(
  parameter int MULTIPLIERS = scu_pkg::MULTIPLIERS
) (
  input logic clk,

  input logic [TOKENS-1:0] token_next,
  input logic [TOKENS-1:0] token_odd,

  input logic [30:0] folded [4][2],

  output logic [127:0] write_word [4]
);

  for (genvar index = 0; index < 4; index++) begin : g_table
    localparam int PACK = pack_offset(MULTIPLIERS, index) + LEAD;

    logic [30:0] held [2];

    // Hold an even pair for lanes 0 and 1
    always_ff @(posedge clk) begin
      if (token_next[PACK] && !token_odd[PACK]) begin
        held[0] <= folded[index][0];
        held[1] <= folded[index][1];
      end
    end

    // Place the odd pair in lanes 2 and 3
    // A lone pair is written one cycle later from the held lanes, and lanes 2 and 3 are then never read.
    assign write_word[index] = {1'b0, folded[index][1], 1'b0, folded[index][0], 1'b0, held[1], 1'b0, held[0]};
  end

endmodule
