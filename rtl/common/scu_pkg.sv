// Caserta-SCU shared constants
package scu_pkg;

  // Field modulus 2^31 - 1
  localparam logic [30:0] FIELD_P = 31'h7fffffff;

  // Edges from operands to product in scu_modmul
  localparam int MODMUL_LATENCY = 4;

  // Multipliers in each slice
  localparam int MULTIPLIERS = 2;

  // Table indices in load words and final results
  localparam logic [1:0] TABLE_EQ = 2'd0;
  localparam logic [1:0] TABLE_A = 2'd1;
  localparam logic [1:0] TABLE_B = 2'd2;
  localparam logic [1:0] TABLE_C = 2'd3;

  // Round commands
  localparam logic [1:0] OP_ROUND_FIRST = 2'd0;
  localparam logic [1:0] OP_ROUND_NEXT = 2'd1;
  localparam logic [1:0] OP_FOLD_LAST = 2'd2;

endpackage
