// Result FIFO filled across two jobs

`timescale 1ns/1ps
module result_fifo_full_tb;

  logic         net_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         net_reset;
  logic         net_clear;
  logic         net_active;
  logic         net_open;
  logic         net_aborted;
  logic         port_enable;
  logic         rs_valid;
  logic         rs_ready;
  logic [127:0] rs_data;
  logic         rs_last;
  logic         net_empty;
  logic         core_clear;
  logic         core_active;
  logic         core_aborted;
  logic         core_rs_ready;
  logic         core_rs_push;
  logic [127:0] core_rs_data;
  logic         core_rs_last;
  logic         core_empty;
  int           pushed = 0;
  int           taken = 0;
  int           errors = 0;
  int           stalled = 0;
  int           beats = 6;

  always #0.5 net_clk = ~net_clk;
  always #0.4444 core_clk = ~core_clk;

  scu_link_result dut (.*);

  // Take beats on the network side and check their order
  always @(posedge net_clk) begin
    if (rs_valid && rs_ready) begin
      if (rs_data[31:0] != taken || rs_last != (taken % 2 == 1)) begin
        $display("result fifo: FAIL, beat %0d reads %0d with last %0d", taken, rs_data[31:0], rs_last);
        errors++;
      end
      taken++;
    end
  end

  // Push three jobs' beats as the final unit does, only while core_rs_ready
  assign core_rs_push = pushed < beats;
  assign core_rs_data = 128'(pushed);
  assign core_rs_last = pushed % 2 == 1;

  always @(posedge core_clk) begin
    if (core_rs_push && core_rs_ready) pushed <= pushed + 1;
    if (core_rs_push && !core_rs_ready) stalled <= stalled + 1;
  end

  // Hold rs_ready low, then release it
  initial begin
    net_reset = 1'b1;
    net_clear = 1'b1;
    core_clear = 1'b1;
    net_active = 1'b0;
    net_open = 1'b0;
    net_aborted = 1'b0;
    port_enable = 1'b1;
    core_active = 1'b0;
    core_aborted = 1'b0;
    rs_ready = 1'b0;
    repeat (4) @(posedge net_clk);
    net_reset = 1'b0;
    net_clear = 1'b0;
    net_active = 1'b1;
    net_open = 1'b1;
    @(posedge core_clk);
    core_clear = 1'b0;
    core_active = 1'b1;
    repeat (60) @(posedge core_clk);
    $display("result fifo: with rs_ready low, %0d beats pushed, %0d cycles stalled", pushed, stalled);
    if (pushed != 3 || stalled == 0) begin
      $display("result fifo: FAIL, expected 3 beats held (1 offered, 2 stored) and the push stalled");
      errors++;
    end
    rs_ready = 1'b1;
    repeat (60) @(posedge net_clk);
    $display("result fifo: after the release, %0d pushed and %0d taken", pushed, taken);
    if (taken != beats) begin
      $display("result fifo: FAIL, %0d of %0d beats taken", taken, beats);
      errors++;
    end
    if (errors == 0) $display("result fifo: PASS");
    else $display("result fifo: FAIL");
    $finish;
  end

endmodule
