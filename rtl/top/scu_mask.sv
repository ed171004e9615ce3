// Mask unit

module scu_mask
  import scu_pkg::*;
(
  input  logic              clk,
  input  logic              clear,

  input  logic              load_valid,
  input  logic [3:0]        load_index,
  input  logic [127:0]      load_word,
  input  logic [2:0]        repetition,
  input  logic [3:0]        log_size,
  input  logic              job_start,
  input  logic              challenge_valid,

  output logic              term_valid,
  output logic [2:0][30:0]  term,
  output logic              g_valid,
  output logic [30:0]       g_value,

  output logic              horner_issue,
  output logic [30:0]       horner_operand,
  output logic              horner_busy,
  output logic              horner_pending,
  input  logic [30:0]       product,

  output logic              sram_enable,
  output logic              sram_write,
  output logic [6:0]        sram_address,
  output logic [63:0]       sram_write_data,
  input  logic [63:0]       sram_read_data
);

  // Unit enable
  // Every register of the unit holds while nothing is in flight. Synthesis turns the enable into clock gates.
  logic clock_enable;

  // Counts from an operand handed to the final unit's multiplier to its product
  localparam int PRODUCT = MODMUL_LATENCY + 1;
  localparam logic [4:0] HORNER_SECOND = 5'(PRODUCT - 1);
  localparam logic [4:0] HORNER_THIRD = 5'(2 * PRODUCT - 1);
  localparam logic [4:0] HORNER_LAST = 5'(3 * PRODUCT - 1);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_SCAN,
    READ_FETCH_LOW,
    READ_FETCH_HIGH
  } read_state_t;

  read_state_t        read_state;

  logic [6:0]         base_address;
  logic               high_pending;
  logic [63:0]        high_word;
  logic               read_issue;
  logic               read_scan;
  logic               read_high;
  logic [6:0]         read_address;
  logic [6:0]         scan_address;
  logic [6:0]         fetch_address;
  logic [4:0]         scan_count;
  logic [2:0]         tag_valid;
  logic [2:0]         tag_scan;
  logic [2:0]         tag_high;

  logic [3:0]         scale;
  logic               word_valid;
  logic               word_scan;
  logic               word_high;
  logic [30:0]        word_low;
  logic [30:0]        word_top;
  logic [30:0]        word_first;
  logic [30:0]        weight_next;
  logic [30:0]        weight;
  logic               weight_valid;
  logic               weight_scan;
  logic               weight_high;
  logic [30:0]        tail;
  logic [30:0]        tail_sum;

  logic [3:0][30:0]   next_coefficient;
  logic [3:0][30:0]   coefficient;
  logic [8:0]         m_step;
  logic               m_start;
  logic [30:0]        m_a;
  logic [30:0]        m_b;
  logic [30:0]        m_sum;
  logic [30:0]        value_at_two;
  logic [30:0]        value_at_three;

  logic               job_active;
  logic [3:0]         round;
  logic               tail_ready;
  logic               m_ready;
  logic               prepared;
  logic               sums_ready;
  logic               sums_go;
  logic               finish_ready;
  logic               prefix_go;
  logic               term_go;
  logic               g_ready;
  logic               g_go;
  logic [30:0]        prefix;
  logic [30:0]        prefix_sum;
  logic [2:0][30:0]   term_sum;
  logic [30:0]        term_b;

  logic               h_active;
  logic               h_done;
  logic [4:0]         h_count;
  logic [30:0]        h_coefficient;
  logic [30:0]        rotated_low;
  logic [30:0]        h_sum;
  logic [30:0]        evaluation;

  function automatic logic [30:0] rotate_left(input logic [30:0] value, input logic [3:0] amount);
    logic [30:0] result;
    result = amount[0] ? {value[29:0], value[30]} : value;
    result = amount[1] ? {result[28:0], result[30:29]} : result;
    result = amount[2] ? {result[26:0], result[30:27]} : result;
    result = amount[3] ? {result[22:0], result[30:23]} : result;
    return result;
  endfunction

  function automatic logic [30:0] double(input logic [30:0] value);
    return {value[29:0], value[30]};
  endfunction

  function automatic logic [30:0] halve(input logic [30:0] value);
    return {value[0], value[30:1]};
  endfunction

  // Place repetition q at word 24q
  assign base_address = {repetition, 4'b0000} + {1'b0, repetition, 3'b000};

  // Write a mask beat as two words, {c1, c0} then {c3, c2}
  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= load_valid;
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (load_valid) begin
      high_word <= load_word[127:64];
    end
  end

  // Read every round's coefficients for the tail sum, then one round at a time
  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      read_state <= READ_IDLE;
    end else if (job_start) begin
      read_state <= READ_SCAN;
    end else if (term_go && round != log_size) begin
      read_state <= READ_FETCH_LOW;
    end else begin
      case (read_state)
        READ_SCAN: begin
          if (scan_count == 5'd0) begin
            read_state <= READ_FETCH_LOW;
          end
        end
        READ_FETCH_LOW: begin
          read_state <= READ_FETCH_HIGH;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (job_start) begin
      scan_address <= base_address;
      scan_count <= 5'({log_size, 1'b0} - 5'd1);
      fetch_address <= base_address;
    end else begin
      if (read_state == READ_SCAN) begin
        scan_address <= scan_address + 7'd1;
        scan_count <= scan_count - 5'd1;
      end
      if (read_state == READ_FETCH_HIGH) begin
        fetch_address <= fetch_address + 7'd2;
      end
    end
  end

  assign read_issue = read_state != READ_IDLE;
  assign read_scan = read_state == READ_SCAN;
  assign read_high = read_state == READ_SCAN ? scan_address[0] : read_state == READ_FETCH_HIGH;
  assign read_address = read_state == READ_SCAN ? scan_address : {fetch_address[6:1], read_state == READ_FETCH_HIGH};

  // Register every SRAM request
  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= load_valid || high_pending || read_issue;
      sram_write <= load_valid || high_pending;
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (load_valid) begin
      sram_address <= base_address + {2'b00, load_index, 1'b0};
      sram_write_data <= load_word[63:0];
    end else if (high_pending) begin
      sram_address <= sram_address + 7'd1;
      sram_write_data <= high_word;
    end else if (read_issue) begin
      sram_address <= read_address;
    end
  end

  // Follow each read to its data, two cycles after the request
  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    tag_scan <= {tag_scan[1:0], read_scan};
    tag_high <= {tag_high[1:0], read_high};
  end

  // Scale every word by 2^(n-j) of the round it serves
  // The coefficients of round j are kept multiplied by 2^(n-j), and so are the tail sum and P, so the
  // mask term needs no variable shift later and moving to the next round is a halving. The tail scan
  // uses the scale of round 1.
  always_ff @(posedge clk) if (clock_enable) begin
    if (job_start) begin
      scale <= log_size - 4'd1;
    end else if (term_go) begin
      scale <= scale - 4'd1;
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= tag_valid[2];
    end
  end

  assign rotated_low = rotate_left(sram_read_data[30:0], scale);

  always_ff @(posedge clk) if (clock_enable) begin
    if (tag_valid[2]) begin
      word_low <= rotated_low;
      word_top <= rotate_left(sram_read_data[62:32], scale);
      word_first <= tag_high[2] ? rotated_low : double(rotated_low);
      word_scan <= tag_scan[2];
      word_high <= tag_high[2];
    end
  end

  // Form 2*c0 + c1 from a low word and c2 + c3 from a high word
  scu_modadd_compound u_weight (
    .a  (word_first),
    .b  (word_top),
    .sum(weight_next)
  );

  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= word_valid;
    end
  end

  // Add every round's weight, then take off each round's own as it is fetched
  // Subtraction adds the complement, which is p - w and stays within the adder's range.
  always_ff @(posedge clk) if (clock_enable) begin
    if (word_valid) begin
      weight <= word_scan ? weight_next : ~weight_next;
      weight_scan <= word_scan;
      weight_high <= word_high;
    end
  end

  scu_modadd_compound u_tail (
    .a  (tail),
    .b  (weight),
    .sum(tail_sum)
  );

  always_ff @(posedge clk) if (clock_enable) begin
    if (job_start) begin
      tail <= '0;
    end else if (weight_valid) begin
      tail <= tail_sum;
    end else if (term_go) begin
      tail <= halve(tail);
    end
  end

  // Keep the fetched round's coefficients
  always_ff @(posedge clk) if (clock_enable) begin
    if (word_valid && !word_scan) begin
      if (word_high) begin
        next_coefficient[2] <= word_low;
        next_coefficient[3] <= word_top;
      end else begin
        next_coefficient[0] <= word_low;
        next_coefficient[1] <= word_top;
      end
    end
  end

  // Evaluate m(2) and m(3) by Horner's rule on one adder
  // m(2) takes c + 2x three times. m(3) takes 3x, then c + x, three times each. The operands of each
  // step are loaded by the step before, so the adder starts from registers.
  assign m_start = word_valid && !word_scan && word_high;

  scu_modadd_compound u_horner_constant (
    .a  (m_a),
    .b  (m_b),
    .sum(m_sum)
  );

  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      m_step <= '0;
    end else begin
      m_step <= {m_step[7:0], m_start};
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    case (1'b1)
      m_start: begin
        m_a <= word_low;
        m_b <= double(word_top);
      end
      m_step[0], m_step[1]: begin
        m_a <= m_step[0] ? next_coefficient[1] : next_coefficient[0];
        m_b <= double(m_sum);
      end
      m_step[2]: begin
        m_a <= next_coefficient[3];
        m_b <= double(next_coefficient[3]);
      end
      m_step[3], m_step[5]: begin
        m_a <= m_step[3] ? next_coefficient[2] : next_coefficient[1];
        m_b <= m_sum;
      end
      m_step[4], m_step[6]: begin
        m_a <= m_sum;
        m_b <= double(m_sum);
      end
      m_step[7]: begin
        m_a <= next_coefficient[0];
        m_b <= m_sum;
      end
      default: begin
        m_a <= m_a;
        m_b <= m_b;
      end
    endcase
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (m_step[2]) begin
      value_at_two <= m_sum;
    end
    if (m_step[8]) begin
      value_at_three <= m_sum;
    end
  end

  // Track the preparation of the next round's term
  // The sums share the term registers, so they wait until the current term has been used, which is
  // certain once its challenge has arrived.
  assign sums_ready = job_active && tail_ready && m_ready && !prepared && !term_valid;
  assign finish_ready = job_active && prepared && !sums_go && !prefix_go && !term_go && !term_valid
                        && round <= log_size && (round == 4'd1 || h_done);
  assign g_ready = job_active && round > log_size && h_done && !g_go;

  always_ff @(posedge clk) if (clock_enable) begin
    if (clear || job_start || term_go) begin
      tail_ready <= 1'b0;
      m_ready <= 1'b0;
      prepared <= 1'b0;
    end else begin
      if (weight_valid && !weight_scan && weight_high) begin
        tail_ready <= 1'b1;
      end
      if (m_step[8]) begin
        m_ready <= 1'b1;
      end
      if (sums_ready) begin
        prepared <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (clear) begin
      sums_go <= 1'b0;
      prefix_go <= 1'b0;
      term_go <= 1'b0;
      g_go <= 1'b0;
    end else begin
      sums_go <= sums_ready;
      prefix_go <= finish_ready;
      term_go <= prefix_go;
      g_go <= g_ready;
    end
  end

  // Form the term: m(t), plus T/2, plus P once m(r) of the previous round is known
  // The term registers are one operand of every add and term_b the other, so the adders start from registers.
  for (genvar point = 0; point < 3; point++) begin : g_term
    scu_modadd_compound u_term (
      .a  (term[point]),
      .b  (term_b),
      .sum(term_sum[point])
    );
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (sums_ready) begin
      term <= {value_at_three, value_at_two, next_coefficient[0]};
    end else if (sums_go || term_go) begin
      term <= term_sum;
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (sums_ready) begin
      term_b <= halve(tail);
    end else if (prefix_go) begin
      term_b <= round == 4'd1 ? prefix : halve(prefix_sum);
    end
  end

  // Add m(r) into P, halving it for the next round, or not at all for G(r) after round n
  scu_modadd_compound u_prefix (
    .a  (prefix),
    .b  (evaluation),
    .sum(prefix_sum)
  );

  always_ff @(posedge clk) if (clock_enable) begin
    if (job_start) begin
      prefix <= '0;
    end else if (prefix_go && round != 4'd1) begin
      prefix <= halve(prefix_sum);
    end else if (g_go) begin
      prefix <= prefix_sum;
    end
  end

  assign g_value = prefix;

  always_ff @(posedge clk) if (clock_enable) begin
    if (clear || job_start) begin
      job_active <= job_start;
      round <= 4'd1;
      term_valid <= 1'b0;
      g_valid <= 1'b0;
    end else begin
      if (term_go) begin
        round <= round + 4'd1;
        term_valid <= 1'b1;
      end else if (challenge_valid) begin
        term_valid <= 1'b0;
      end
      if (g_go) begin
        g_valid <= 1'b1;
        job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (term_go) begin
      coefficient <= next_coefficient;
    end
  end

  // Evaluate m(r) by Horner's rule on the final unit's multiplier
  // Each operand goes straight to the multiplier's operand registers, so its product is back PRODUCT
  // counts later. The final unit keeps those issue slots free.
  always_ff @(posedge clk) if (clock_enable) begin
    if (challenge_valid) begin
      h_coefficient <= coefficient[2];
    end else if (h_active && h_count == HORNER_SECOND) begin
      h_coefficient <= coefficient[1];
    end else if (h_active && h_count == HORNER_THIRD) begin
      h_coefficient <= coefficient[0];
    end
  end

  scu_modadd_compound u_horner (
    .a  (product),
    .b  (h_coefficient),
    .sum(h_sum)
  );

  assign horner_issue = (challenge_valid && job_active) || (h_active && (h_count == HORNER_SECOND || h_count == HORNER_THIRD));
  assign horner_operand = challenge_valid ? coefficient[3] : h_sum;
  assign horner_busy = h_active;
  assign horner_pending = (challenge_valid && job_active) || (h_active && h_count < HORNER_THIRD);

  always_ff @(posedge clk) if (clock_enable) begin
    if (clear || job_start) begin
      h_active <= 1'b0;
      h_done <= 1'b0;
      h_count <= '0;
    end else if (challenge_valid && job_active) begin
      h_active <= 1'b1;
      h_done <= 1'b0;
      h_count <= '0;
    end else begin
      if (h_active) begin
        h_count <= h_count + 5'd1;
        if (h_count == HORNER_LAST) begin
          h_active <= 1'b0;
          h_done <= 1'b1;
        end
      end
      if (prefix_go || g_go) begin
        h_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) if (clock_enable) begin
    if (h_active && h_count == HORNER_LAST) begin
      evaluation <= h_sum;
    end
  end

  // Enable the unit while something is in flight
  assign clock_enable = clear || load_valid || high_pending || sram_enable || job_start || challenge_valid
                        || read_issue || |tag_valid || word_valid || weight_valid || |m_step || h_active
                        || sums_ready || sums_go || finish_ready || prefix_go || term_go || g_ready || g_go;

endmodule
