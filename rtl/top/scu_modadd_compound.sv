// Modular adder on one carry network
module scu_modadd_compound (
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] sum
);

  localparam int WIDTH = 31;
  localparam int LEVELS = 5;

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;
  logic [WIDTH-1:0]           carry;
  logic [WIDTH-1:0]           carry_plus_one;
  logic                       wrap;

  // Form bit generate and propagate
  assign half_sum = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = a | b;

  // Combine groups in a Sklansky prefix tree
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (position[level]) begin
          group_generate[level+1][position] = group_generate[level][position]
                                              | (group_propagate[level][position] & group_generate[level][((position >> level) << level) - 1]);
          group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][((position >> level) << level) - 1];
        end else begin
          group_generate[level+1][position] = group_generate[level][position];
          group_propagate[level+1][position] = group_propagate[level][position];
        end
      end
    end
  end

  // Take a + b and a + b + 1 from the same groups
  // a + b + 1 reaches 2^31 exactly when a + b >= p, so its carry out selects the reduced sum. This is the
  // selection of scu_modadd, and b = ~x gives the corrected difference of scu_modsub.
  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_plus_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};
  assign wrap = group_generate[LEVELS][WIDTH-1] | group_propagate[LEVELS][WIDTH-1];

  assign sum = wrap ? half_sum ^ carry_plus_one : half_sum ^ carry;

endmodule
