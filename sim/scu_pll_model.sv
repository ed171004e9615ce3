// PLL behavioural model

module scu_pll (
  input  logic       REFCLK,
  input  logic [5:0] FBDIV,
  input  logic       EN,
  output logic       CLKOUT,
  output logic       LOCK
);

  timeunit 1ps;
  timeprecision 1ps;

  longint      last_edge_ps;
  longint      period_ps;
  int unsigned stable_cycles;
  logic [5:0]  divider;
  logic        running;
  logic        halt;

  initial begin
    last_edge_ps = -1;
    period_ps = 0;
    stable_cycles = 0;
    divider = '0;
    running = 1'b0;
    CLKOUT = 1'b0;
    LOCK = 1'b0;
  end

  assign halt = !EN || scu_pll_sim_pkg::force_unlock || FBDIV != divider;

  // Stop at once when disabled, forced out of lock or given a new divider
  always @(halt) begin
    if (halt) begin
      running = 1'b0;
      CLKOUT = 1'b0;
      LOCK = 1'b0;
    end
  end

  // Measure the reference, count the cycles towards lock and run the output
  // Edge k of a reference period falls at round(k * T / (2 * FBDIV)), so the half periods alternate (444 and 445 ps at 9 x 125 MHz).
  always @(posedge REFCLK) begin
    longint edge_time;
    longint previous;
    if (last_edge_ps >= 0) begin
      period_ps = $time - last_edge_ps;
    end
    last_edge_ps = $time;
    if (FBDIV != divider || !EN || scu_pll_sim_pkg::force_unlock) begin
      divider = FBDIV;
      stable_cycles = 0;
    end else if (!running) begin
      stable_cycles = stable_cycles + 1;
      if (stable_cycles >= scu_pll_sim_pkg::lock_ref_cycles && period_ps > 0 && divider != 0) begin
        running = 1'b1;
        LOCK = 1'b1;
      end
    end
    if (running) begin
      CLKOUT = 1'b1;
      previous = 0;
      for (int k = 1; k < 2 * divider; k++) begin
        edge_time = (k * period_ps + divider) / (2 * divider);
        #(edge_time - previous);
        previous = edge_time;
        if (!running) begin
          break;
        end
        CLKOUT = !CLKOUT;
      end
    end
  end

endmodule
