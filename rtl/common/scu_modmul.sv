// Modular multiplier
module scu_modmul (
  input logic clk,
  input logic [30:0] a,
  input logic [30:0] b,
  output logic [30:0] product
);

  localparam int WIDTH = 62;
  localparam int LEVELS = 8;
  localparam int FIRST_LEVELS = 4;

  // Count the rows left after some levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = 31;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  localparam int MIDDLE_ROWS = rows_after(FIRST_LEVELS);

  logic [30:0][WIDTH-1:0] partial;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] middle_q;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [WIDTH-1:0] full_q;
  logic [30:0] folded;

  // Form partial products
  always_comb begin
    for (int row = 0; row < 31; row++) begin
      partial[row] = b[row] ? (WIDTH'(a) << row) : '0;
    end
  end

  // Compress three rows into two at each level
  // The first four levels run before the middle register and the last four after it.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    localparam int NEXT_ROWS = rows_after(level + 1);

    logic [ROWS-1:0][WIDTH-1:0] rows_in;
    logic [NEXT_ROWS-1:0][WIDTH-1:0] rows_out;

    if (level == 0) begin : g_partial
      assign rows_in = partial;
    end else if (level == FIRST_LEVELS) begin : g_middle
      assign rows_in = middle_q;
    end else begin : g_chain
      assign rows_in = g_level[level-1].rows_out;
    end

    always_comb begin
      for (int group = 0; group < ROWS / 3; group++) begin
        rows_out[2*group] = rows_in[3*group] ^ rows_in[3*group+1] ^ rows_in[3*group+2];
        rows_out[2*group+1] = ((rows_in[3*group] & rows_in[3*group+1])
                               | (rows_in[3*group] & rows_in[3*group+2])
                               | (rows_in[3*group+1] & rows_in[3*group+2])) << 1;
      end
      for (int row = 0; row < ROWS % 3; row++) begin
        rows_out[2*(ROWS/3)+row] = rows_in[3*(ROWS/3)+row];
      end
    end
  end

  // Register the middle of the tree
  always_ff @(posedge clk) begin
    middle_q <= g_level[FIRST_LEVELS-1].rows_out;
  end

  // Register the carry-save product
  always_ff @(posedge clk) begin
    sum_q <= g_level[LEVELS-1].rows_out[0];
    carry_q <= g_level[LEVELS-1].rows_out[1];
  end

  // Add to the full product
  always_ff @(posedge clk) begin
    full_q <= sum_q + carry_q;
  end

  // Fold with 2^31 = 1
  // The high half is at most p - 1 and the low half at most p, so one corrected add is enough.
  scu_modadd u_fold (
    .a(full_q[61:31]),
    .b(full_q[30:0]),
    .sum(folded)
  );

  always_ff @(posedge clk) begin
    product <= folded;
  end

endmodule
