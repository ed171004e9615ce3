// Modular multiplier on radix-4 Booth rows
module scu_modmul_booth (
  input  logic        clk,
  input  logic        enable,
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] product
);

  localparam int WIDTH = 31;
  localparam int DIGITS = 16;
  localparam int LEVELS = 6;
  localparam int FIRST_LEVELS = 3;

  // Count the rows left after some levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = DIGITS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Rotate left, which multiplies by a power of two modulo p
  function automatic logic [WIDTH-1:0] rotate(input logic [WIDTH-1:0] value, input int amount);
    return (value << (amount % WIDTH)) | (value >> (WIDTH - amount % WIDTH));
  endfunction

  localparam int MIDDLE_ROWS = rows_after(FIRST_LEVELS);

  logic [2*DIGITS:0]                 b_padded;
  logic [DIGITS-1:0][WIDTH-1:0]      row;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] middle_q;
  logic [WIDTH-1:0]                  sum_q;
  logic [WIDTH-1:0]                  carry_q;
  logic [WIDTH-1:0]                  total;
  logic [WIDTH-1:0]                  total_q;

  // Form one row a Booth digit
  // Digit i of b is worth 4^i, a rotation by 2i, and a negative digit takes the complement, which is p minus the
  // row. The top digit reads a zero above b, so b needs no sign.
  assign b_padded = {2'b00, b, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic one;
      logic two;
      logic negative;
      one = b_padded[2*digit+1] ^ b_padded[2*digit];
      two = (b_padded[2*digit+2] & !b_padded[2*digit+1] & !b_padded[2*digit])
            | (!b_padded[2*digit+2] & b_padded[2*digit+1] & b_padded[2*digit]);
      negative = b_padded[2*digit+2];
      row[digit] = ({WIDTH{one}} & rotate(a, 2 * digit) | {WIDTH{two}} & rotate(a, 2 * digit + 1))
                   ^ {WIDTH{negative}};
    end
  end

  // Compress three rows into two at each level
  // A carry out of bit 30 is worth 2^31 = 1, so each carry row is rotated by one. The first three levels run
  // before the middle register and the last three after it.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    localparam int NEXT_ROWS = rows_after(level + 1);

    logic [ROWS-1:0][WIDTH-1:0]      rows_in;
    logic [NEXT_ROWS-1:0][WIDTH-1:0] rows_out;

    if (level == 0) begin : g_rows
      assign rows_in = row;
    end else if (level == FIRST_LEVELS) begin : g_middle
      assign rows_in = middle_q;
    end else begin : g_chain
      assign rows_in = g_level[level-1].rows_out;
    end

    always_comb begin
      for (int group = 0; group < ROWS / 3; group++) begin
        rows_out[2*group] = rows_in[3*group] ^ rows_in[3*group+1] ^ rows_in[3*group+2];
        rows_out[2*group+1] = rotate((rows_in[3*group] & rows_in[3*group+1])
                                     | (rows_in[3*group] & rows_in[3*group+2])
                                     | (rows_in[3*group+1] & rows_in[3*group+2]), 1);
      end
      for (int index = 0; index < ROWS % 3; index++) begin
        rows_out[2*(ROWS/3)+index] = rows_in[3*(ROWS/3)+index];
      end
    end
  end

  // Register the middle of the tree and its last two rows
  always_ff @(posedge clk) if (enable) begin
    middle_q <= g_level[FIRST_LEVELS-1].rows_out;
  end

  always_ff @(posedge clk) if (enable) begin
    sum_q <= g_level[LEVELS-1].rows_out[0];
    carry_q <= g_level[LEVELS-1].rows_out[1];
  end

  // Add the two rows
  scu_modadd_compound u_total (
    .a  (sum_q),
    .b  (carry_q),
    .sum(total)
  );

  always_ff @(posedge clk) if (enable) begin
    total_q <= total;
  end

  // Give p as zero
  // Rows that both read p (all ones) leave p after the add.
  always_ff @(posedge clk) if (enable) begin
    product <= &total_q ? '0 : total_q;
  end

endmodule
