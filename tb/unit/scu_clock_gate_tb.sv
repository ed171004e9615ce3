// Clock gate and clock mux unit testbench

module scu_clock_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic other_clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic select = 1'b0;
  logic gated_clk;
  logic mux_clk;
  int   gated_edges = 0;
  int   errors = 0;

  always #1.0 clk = !clk;
  always #3.0 other_clk = !other_clk;

  scu_clock_gate dut (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  scu_clock_mux u_mux (
    .clk0   (clk),
    .clk1   (other_clk),
    .select (select),
    .clk_out(mux_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  task automatic count_edges(input string what, input int expected);
    int start;
    start = gated_edges;
    repeat (10) @(posedge clk);
    #0.5;
    if (gated_edges - start != expected) begin
      errors++;
      $display("BENCH FAIL: %s gave %0d gated edges, expected %0d", what, gated_edges - start, expected);
    end else begin
      $display("%s: %0d gated edges", what, gated_edges - start);
    end
  endtask

  initial begin
    #0.3;
    // Change the enables in the low phase, as a flop on clk would
    @(negedge clk);
    count_edges("enable low", 0);
    @(negedge clk);
    enable = 1'b1;
    count_edges("enable high", 10);
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    count_edges("test enable high", 10);
    @(negedge clk);
    test_enable = 1'b0;
    count_edges("both low", 0);

    // A glitch on enable while clk is high must not reach the gated clock
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    #0.2;
    enable = 1'b0;
    @(negedge clk);
    if (gated_clk !== 1'b0) begin
      errors++;
      $display("BENCH FAIL: gated clock high after an enable glitch in the high phase");
    end
    count_edges("after the glitch", 0);

    // Mux select
    #0.1;
    if (mux_clk !== clk) begin
      errors++;
      $display("BENCH FAIL: mux does not pass clk0");
    end
    select = 1'b1;
    #0.1;
    if (mux_clk !== other_clk) begin
      errors++;
      $display("BENCH FAIL: mux does not pass clk1");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
