// Round polynomial sum

module scu_sum (
  input  logic              clk,
  input  logic              clear,

  input  logic [3:0]        pt_valid,
  input  logic [3:0]        pt_final,
  input  logic [3:0][127:0] pt_data,
  input  logic              final_valid,
  input  logic [2:0][30:0]  final_sums,
  input  logic              term_valid,
  input  logic [2:0][30:0]  term,

  input  logic              poly_ready,
  output logic              poly_push,
  output logic [95:0]       poly_data
);

  logic [3:0][2:0][30:0] part;
  logic [3:0]            arrived;
  logic                  pair_start;
  logic                  pair_valid;
  logic                  total_valid;
  logic                  term_loaded;
  logic [2:0][30:0]      first_sum;
  logic [2:0][30:0]      second_sum;

  // Add in three steps on two adders a lane, both fed from the part registers
  // Step one adds the slices in pairs into parts 0 and 1. Step two adds those into part 2, while
  // part 3 takes the mask term. Step three adds parts 2 and 3 on the way into the FIFO. Only one
  // round is in flight, so the part registers can be reused.
  assign pair_start = &arrived && !pair_valid && !total_valid;

  for (genvar point = 0; point < 3; point++) begin : g_point
    scu_modadd_compound u_first (
      .a  (part[0][point]),
      .b  (part[1][point]),
      .sum(first_sum[point])
    );

    scu_modadd_compound u_second (
      .a  (part[2][point]),
      .b  (part[3][point]),
      .sum(second_sum[point])
    );

    assign poly_data[32*point+:32] = {1'b0, second_sum[point]};
  end

  // Capture each slice's round sums as they arrive
  // The final rounds come from the top's own unit as one partial, with the other three at zero.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (clear || pair_start) begin
        arrived[slice] <= 1'b0;
      end else if (final_valid || (pt_valid[slice] && !pt_final[slice])) begin
        arrived[slice] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (final_valid) begin
        for (int point = 0; point < 3; point++) begin
          part[slice][point] <= slice == 0 ? final_sums[point] : '0;
        end
      end else if (pt_valid[slice] && !pt_final[slice]) begin
        for (int point = 0; point < 3; point++) begin
          part[slice][point] <= pt_data[slice][32*point+:31];
        end
      end
    end
    if (pair_start) begin
      part[0] <= first_sum;
      part[1] <= second_sum;
    end
    if (pair_valid) begin
      part[2] <= first_sum;
    end
    if (pair_valid || total_valid) begin
      part[3] <= term;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
      term_loaded <= 1'b0;
    end else begin
      pair_valid <= pair_start;
      if (pair_valid) begin
        total_valid <= 1'b1;
      end else if (poly_push) begin
        total_valid <= 1'b0;
      end
      term_loaded <= (pair_valid || total_valid) && term_valid && !poly_push;
    end
  end

  // Push once part 3 holds the round's mask term
  // Part 3 reloads the term every cycle while it waits, and the term registers hold still once valid.
  assign poly_push = total_valid && term_loaded && poly_ready;

endmodule
