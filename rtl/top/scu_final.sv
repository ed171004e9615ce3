// Final rounds

module scu_final
  import scu_pkg::*;
(
  input  logic              clk,
  input  logic              clear,

  input  logic              job_start,
  input  logic [3:0]        log_size,
  input  logic [2:0]        repetition,
  input  logic [3:0]        pt_valid,
  input  logic [3:0]        pt_final,
  input  logic [3:0][127:0] pt_data,
  input  logic              challenge_valid,
  input  logic [30:0]       challenge,
  input  logic              g_valid,
  input  logic [30:0]       g_value,

  input  logic              horner_issue,
  input  logic [30:0]       horner_operand,
  input  logic              horner_busy,
  input  logic              horner_pending,
  output logic [30:0]       product,

  output logic              sums_valid,
  output logic [2:0][30:0]  sums,

  input  logic              rs_ready,
  output logic              rs_push,
  output logic [127:0]      rs_data,
  output logic              rs_last,
  output logic              results_done
);

  // Unit enable
  // Every register of the unit holds while nothing is in flight. Synthesis turns the enable into clock gates.
  logic clock_enable;

  // Steps from an issue to its result being readable: two operand stages, the multiplier, the add
  // The schedules below are laid out for MODMUL_LATENCY = 4. The mask unit's Horner steps load the
  // multiplier's operand registers in place of steps LATENCY and 2 * LATENCY + 1 after a challenge,
  // so round n and the claim leave those steps free.
  localparam int LATENCY = MODMUL_LATENCY;
  localparam int RESULT = LATENCY + 3;

  localparam logic [4:0] FIRST_SUMS = 5'(2 * RESULT + 5);
  localparam logic [4:0] LAST_AB = 5'(LATENCY + 6);
  localparam logic [4:0] LAST_EQ = 5'(LATENCY + 6 + RESULT);
  localparam logic [4:0] LAST_SUMS = 5'(LATENCY + 8 + 2 * RESULT);
  localparam logic [4:0] CLAIM_AB = 5'(1 + RESULT);
  localparam logic [4:0] CLAIM_EQ = 5'(1 + 2 * RESULT);
  localparam logic [4:0] CLAIM_VALUES = 5'(3 + RESULT);
  localparam logic [4:0] CLAIM_DONE = 5'(1 + 3 * RESULT);

  localparam logic [1:0] KIND_AB = 2'd0;
  localparam logic [1:0] KIND_EQ = 2'd1;
  localparam logic [1:0] KIND_FOLD = 2'd2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_FIRST,
    PHASE_WAIT_FIRST,
    PHASE_LAST,
    PHASE_WAIT_LAST,
    PHASE_CLAIM
  } phase_t;

  typedef struct packed {
    logic       issue;
    logic [1:0] kind;
    logic       pair;
    logic [1:0] table_index;
    logic [1:0] point;
    logic [3:0] delta_write;
    logic       delta_pair;
  } control_t;

  phase_t                phase;
  phase_t                next_phase;
  logic [4:0]            step;
  logic [4:0]            next_step;
  control_t              control;
  logic [3:0]            arrived;
  logic [3:0]            arriving;

  logic [1:0][3:0][30:0] even;
  logic [1:0][3:0][30:0] odd;
  logic [1:0][3:0][30:0] delta;
  logic [3:0][30:0]      delta_next;
  logic [2:0][30:0]      accumulator;
  logic [30:0]           ab_less_c;

  logic [1:0]            a_table;
  logic [30:0]           base_a;
  logic [30:0]           offset_a;
  logic [30:0]           base_b;
  logic [30:0]           offset_b;
  logic [30:0]           base_c;
  logic [30:0]           offset_c;
  logic [30:0]           operand_a_next;
  logic [30:0]           operand_b_next;
  logic [30:0]           operand_c_next;
  logic [30:0]           operand_a;
  logic [30:0]           operand_b;
  logic [30:0]           operand_c;
  logic [30:0]           post_sum;

  logic [LATENCY+1:0]      stage_valid;
  logic [LATENCY+1:0][1:0] stage_kind;
  logic [LATENCY+1:0]      stage_pair;
  logic [LATENCY+1:0][1:0] stage_table;
  logic [LATENCY+1:0][1:0] stage_point;

  logic                  beat_sent;
  logic                  values_ready;
  logic                  claim_ready;
  logic                  claim_loaded;
  logic [30:0]           claim_sum;
  logic [30:0]           claim;

  // Points of a line: f(0) = f0, f(2) = f1 + d, f(3) = f1 + 2d, each one add of a base and an offset
  function automatic logic [30:0] point_base(input logic [30:0] entry_even, input logic [30:0] entry_odd, input logic [1:0] point);
    return point == 2'd0 ? entry_even : entry_odd;
  endfunction

  function automatic logic [30:0] point_offset(input logic [30:0] difference, input logic [1:0] point);
    return point == 2'd0 ? 31'd0 : point == 2'd1 ? difference : {difference[29:0], difference[30]};
  endfunction

  // Schedule the multiplier and the differences
  // Round n-1: A*B - C at steps 0 to 5 for both pairs, then times eq exactly RESULT steps later, when
  // that difference has just been written. A point at t = 2 or 3 needs its pair's difference, which is
  // taken at step 0 for pair 0 and at step 1 for pair 1.
  // Round n: fold both pairs of A, B, C and eq, taking each table's new difference when its second fold
  // is written, then evaluate the one new pair.
  // Claim: fold the last pair, then A*B - C and times eq.
  function automatic control_t decode(input phase_t at_phase, input logic [4:0] at_step);
    control_t result;
    result = '0;
    case (at_phase)
      PHASE_FIRST: begin
        if (at_step <= 5'd5) begin
          result.issue = 1'b1;
          result.kind = KIND_AB;
          result.pair = at_step >= 5'd3;
          result.point = 2'(at_step % 5'd3);
        end else if (at_step >= 5'(RESULT) && at_step <= 5'(RESULT + 5)) begin
          result.issue = 1'b1;
          result.kind = KIND_EQ;
          result.pair = at_step >= 5'(RESULT + 3);
          result.point = 2'((at_step - 5'(RESULT)) % 5'd3);
        end
        if (at_step <= 5'd1) begin
          result.delta_write = 4'b1111;
          result.delta_pair = at_step[0];
        end
      end
      PHASE_LAST: begin
        case (at_step)
          5'd0, 5'd1, 5'd2, 5'd3, 5'(LATENCY + 1), 5'(LATENCY + 2), 5'(LATENCY + 3), 5'(LATENCY + 4): begin
            result.issue = 1'b1;
            result.kind = KIND_FOLD;
            result.pair = at_step[0] ^ (at_step > 5'd3);
            if (at_step <= 5'd3) begin
              result.table_index = at_step <= 5'd1 ? TABLE_A : TABLE_B;
            end else begin
              result.table_index = at_step <= 5'(LATENCY + 2) ? TABLE_C : TABLE_EQ;
            end
          end
          LAST_AB, 5'(LAST_AB + 5'd1), 5'(LAST_AB + 5'd2): begin
            result.issue = 1'b1;
            result.kind = KIND_AB;
            result.point = 2'(at_step - LAST_AB);
          end
          LAST_EQ, 5'(LAST_EQ + 5'd1), 5'(LAST_EQ + 5'd2): begin
            result.issue = 1'b1;
            result.kind = KIND_EQ;
            result.point = 2'(at_step - LAST_EQ);
          end
          default: begin
            result.issue = 1'b0;
          end
        endcase
        case (at_step)
          5'(1 + RESULT): result.delta_write[TABLE_A] = 1'b1;
          5'(3 + RESULT): result.delta_write[TABLE_B] = 1'b1;
          5'(LATENCY + 2 + RESULT): result.delta_write[TABLE_C] = 1'b1;
          5'(LATENCY + 4 + RESULT): result.delta_write[TABLE_EQ] = 1'b1;
          default: result.delta_write = '0;
        endcase
      end
      PHASE_CLAIM: begin
        if (at_step <= 5'd3) begin
          result.issue = 1'b1;
          result.kind = KIND_FOLD;
          result.table_index = at_step[1:0] + 2'd1;
        end else if (at_step == CLAIM_AB) begin
          result.issue = 1'b1;
          result.kind = KIND_AB;
        end else if (at_step == CLAIM_EQ) begin
          result.issue = 1'b1;
          result.kind = KIND_EQ;
        end
      end
      default: begin
        result = '0;
      end
    endcase
    return result;
  endfunction

  // Step through the phases
  // Round n-1 waits until the mask unit's last Horner evaluation has issued all its steps.
  assign arriving = phase == PHASE_CAPTURE ? pt_valid & pt_final : 4'b0000;

  always_comb begin
    next_phase = phase;
    next_step = step;
    case (phase)
      PHASE_IDLE: begin
        if (job_start) begin
          next_phase = PHASE_CAPTURE;
        end
      end
      PHASE_CAPTURE: begin
        if (&(arrived | arriving) && !horner_pending) begin
          next_phase = PHASE_FIRST;
          next_step = '0;
        end
      end
      PHASE_FIRST: begin
        next_step = step + 5'd1;
        if (step == FIRST_SUMS) begin
          next_phase = PHASE_WAIT_FIRST;
        end
      end
      PHASE_WAIT_FIRST: begin
        if (challenge_valid) begin
          next_phase = PHASE_LAST;
          next_step = '0;
        end
      end
      PHASE_LAST: begin
        next_step = step + 5'd1;
        if (step == LAST_SUMS) begin
          next_phase = PHASE_WAIT_LAST;
        end
      end
      PHASE_WAIT_LAST: begin
        if (challenge_valid) begin
          next_phase = PHASE_CLAIM;
          next_step = '0;
        end
      end
      PHASE_CLAIM: begin
        if (step != CLAIM_DONE) begin
          next_step = step + 5'd1;
        end
        if (results_done) begin
          next_phase = PHASE_IDLE;
        end
      end
      default: begin
        next_phase = PHASE_IDLE;
      end
    endcase
  end

  // Decode each step one cycle ahead, so that the operand paths start from registers
  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      phase <= PHASE_IDLE;
      step <= '0;
      control <= '0;
    end else begin
      phase <= next_phase;
      step <= next_step;
      control <= decode(next_phase, next_step);
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (phase == PHASE_IDLE) begin
      arrived <= '0;
    end else begin
      arrived <= arrived | arriving;
    end
  end

  // Hand the multiplier to the mask unit in its Horner steps
  // Its operands go straight into the operand registers. The schedules leave those cycles free,
  // which the assertion checks.
  always_ff @(posedge clk) if (clock_enable) begin
    if (!clear) begin
      assert (!(horner_issue && stage_valid[0]));
    end
  end

  // Select the operands
  assign a_table = control.kind == KIND_EQ ? TABLE_EQ : TABLE_A;

  always_ff @(posedge clk) if (clock_enable) begin
    if (control.issue) begin
      case (control.kind)
        KIND_FOLD: begin
          base_a <= delta[control.pair][control.table_index];
          offset_a <= '0;
          base_b <= challenge;
          offset_b <= '0;
        end
        KIND_EQ: begin
          base_a <= point_base(even[control.pair][a_table], odd[control.pair][a_table], control.point);
          offset_a <= point_offset(delta[control.pair][a_table], control.point);
          base_b <= ab_less_c;
          offset_b <= '0;
        end
        default: begin
          base_a <= point_base(even[control.pair][a_table], odd[control.pair][a_table], control.point);
          offset_a <= point_offset(delta[control.pair][a_table], control.point);
          base_b <= point_base(even[control.pair][TABLE_B], odd[control.pair][TABLE_B], control.point);
          offset_b <= point_offset(delta[control.pair][TABLE_B], control.point);
        end
      endcase
    end
  end

  // Add each operand's point
  scu_modadd_compound u_point_a (
    .a  (base_a),
    .b  (offset_a),
    .sum(operand_a_next)
  );

  scu_modadd_compound u_point_b (
    .a  (base_b),
    .b  (offset_b),
    .sum(operand_b_next)
  );

  always_ff @(posedge clk) if (clock_enable) begin
    if (horner_issue) begin
      operand_a <= challenge;
      operand_b <= horner_operand;
    end else begin
      operand_a <= operand_a_next;
      operand_b <= operand_b_next;
    end
  end

  scu_modmul_booth u_multiplier (
    .clk    (clk),
    .enable (clock_enable),
    .a      (operand_a),
    .b      (operand_b),
    .product(product)
  );

  // Carry each issue down the multiplier
  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY:0], control.issue};
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    stage_kind <= {stage_kind[LATENCY:0], control.kind};
    stage_pair <= {stage_pair[LATENCY:0], control.pair};
    stage_table <= {stage_table[LATENCY:0], control.table_index};
    stage_point <= {stage_point[LATENCY:0], control.point};
  end

  // Fetch the added operand two cycles before the product
  // A*B - C adds -C, formed as the complement of both parts, each p - x. A sum of p stands for zero
  // and leaves the next add unchanged. The sum of eq products reads its accumulator here, because two
  // products of one point are three steps apart.
  always_ff @(posedge clk) if (clock_enable) begin
    if (stage_valid[LATENCY-1]) begin
      case (stage_kind[LATENCY-1])
        KIND_FOLD: begin
          base_c <= even[stage_pair[LATENCY-1]][stage_table[LATENCY-1]];
          offset_c <= '0;
        end
        KIND_EQ: begin
          base_c <= accumulator[stage_point[LATENCY-1]];
          offset_c <= '0;
        end
        default: begin
          base_c <= ~point_base(even[stage_pair[LATENCY-1]][TABLE_C], odd[stage_pair[LATENCY-1]][TABLE_C], stage_point[LATENCY-1]);
          offset_c <= ~point_offset(delta[stage_pair[LATENCY-1]][TABLE_C], stage_point[LATENCY-1]);
        end
      endcase
    end
  end

  scu_modadd_compound u_point_c (
    .a  (base_c),
    .b  (offset_c),
    .sum(operand_c_next)
  );

  always_ff @(posedge clk) if (clock_enable) begin
    operand_c <= operand_c_next;
  end

  // Finish each product
  scu_modadd_compound u_post (
    .a  (product),
    .b  (operand_c),
    .sum(post_sum)
  );

  always_ff @(posedge clk) if (clock_enable) begin
    if (stage_valid[LATENCY+1] && stage_kind[LATENCY+1] == KIND_AB) begin
      ab_less_c <= post_sum;
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (step == 5'd0 && (phase == PHASE_FIRST || phase == PHASE_LAST || phase == PHASE_CLAIM)) begin
      accumulator <= '0;
    end else if (stage_valid[LATENCY+1] && stage_kind[LATENCY+1] == KIND_EQ) begin
      accumulator[stage_point[LATENCY+1]] <= post_sum;
    end
  end

  // Keep the entries: the four captured from the slices, then the folded ones
  // Slice s holds entry s of F(n-2), so round n-1 pairs slices 0 and 1, and 2 and 3. A fold of pair 0
  // writes the even entry and a fold of pair 1 the odd entry of the new pair.
  always_ff @(posedge clk) if (clock_enable) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (arriving[slice]) begin
        for (int table_index = 0; table_index < 4; table_index++) begin
          if (slice % 2 == 0) begin
            even[slice/2][table_index] <= pt_data[slice][32*table_index+:31];
          end else begin
            odd[slice/2][table_index] <= pt_data[slice][32*table_index+:31];
          end
        end
      end
    end
    if (stage_valid[LATENCY+1] && stage_kind[LATENCY+1] == KIND_FOLD) begin
      if (stage_pair[LATENCY+1]) begin
        odd[0][stage_table[LATENCY+1]] <= post_sum;
      end else begin
        even[0][stage_table[LATENCY+1]] <= post_sum;
      end
    end
  end

  // Take the differences of each pair
  // Adding the complement gives the corrected difference, since ~x = 2^31 - 1 - x = p - x.
  for (genvar table_index = 0; table_index < 4; table_index++) begin : g_delta
    scu_modadd_compound u_delta (
      .a  (odd[control.delta_pair][table_index]),
      .b  (~even[control.delta_pair][table_index]),
      .sum(delta_next[table_index])
    );
  end

  always_ff @(posedge clk) if (clock_enable) begin
    for (int table_index = 0; table_index < 4; table_index++) begin
      if (control.delta_write[table_index]) begin
        delta[control.delta_pair][table_index] <= delta_next[table_index];
      end
    end
  end

  assign sums = accumulator;
  assign sums_valid = (phase == PHASE_FIRST && step == FIRST_SUMS) || (phase == PHASE_LAST && step == LAST_SUMS);

  // Send the final evaluations, then G(r) with the masked claim
  // The claim is added into a register one step after eq(r) * (A(r) * B(r) - C(r)), to keep the adder
  // off the path into the result FIFO.
  scu_modadd_compound u_claim (
    .a  (accumulator[0]),
    .b  (g_value),
    .sum(claim_sum)
  );

  always_ff @(posedge clk) if (clock_enable) begin
    if (phase == PHASE_CLAIM && step == CLAIM_DONE) begin
      claim <= claim_sum;
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (clear || phase != PHASE_CLAIM) begin
      claim_loaded <= 1'b0;
    end else begin
      claim_loaded <= step == CLAIM_DONE && g_valid;
    end
  end

  assign values_ready = phase == PHASE_CLAIM && step >= CLAIM_VALUES && !beat_sent;
  assign claim_ready = phase == PHASE_CLAIM && claim_loaded && beat_sent;
  assign rs_push = rs_ready && (values_ready || claim_ready);
  assign rs_last = beat_sent;
  assign results_done = rs_ready && claim_ready;

  always_comb begin
    if (beat_sent) begin
      rs_data = {28'd0, log_size, 29'd0, repetition, 1'b0, claim, 1'b0, g_value};
    end else begin
      rs_data = {1'b0, even[0][TABLE_C], 1'b0, even[0][TABLE_B], 1'b0, even[0][TABLE_A], 1'b0, even[0][TABLE_EQ]};
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (clear || results_done) begin
      beat_sent <= 1'b0;
    end else if (rs_push) begin
      beat_sent <= 1'b1;
    end
  end

  // Enable the unit in the final rounds, on their inputs and for the mask unit's multiplications
  assign clock_enable = clear || job_start || |arriving || (phase == PHASE_CAPTURE && &arrived)
                        || phase == PHASE_FIRST || phase == PHASE_LAST || phase == PHASE_CLAIM
                        || ((phase == PHASE_WAIT_FIRST || phase == PHASE_WAIT_LAST) && challenge_valid)
                        || horner_issue || horner_busy;

endmodule
