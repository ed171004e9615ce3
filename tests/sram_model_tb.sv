// SRAM model test

module sram_model_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic write = 1'b0;
  logic [7:0] address = '0;
  logic [127:0] write_data = '0;
  logic [127:0] bank_a_out;
  logic [127:0] bank_b_out;
  logic [63:0] mask_out;
  int errors = 0;
  int unknown_cycles = 0;
  logic [127:0] digest = '0;
  logic [127:0] previous_a;

  always #1 clk = ~clk;

  // Two table banks and a mask store on the same pins
  // NETLIST_NAMES names the instances as a flattened netlist does, with escaped names and in the other order.
`ifdef NETLIST_NAMES
  fakeram7_128x64 \u_mask.u_macro (
    .rd_out(mask_out), .addr_in(address[6:0]), .we_in(write), .wd_in(write_data[63:0]), .clk(clk), .ce_in(enable)
  );
  fakeram_256x128 \u_bank_b.u_macro (
    .rd_out(bank_b_out), .addr_in(address), .we_in(write), .wd_in(write_data), .clk(clk), .ce_in(enable)
  );
  fakeram_256x128 \u_bank_a.u_macro (
    .rd_out(bank_a_out), .addr_in(address), .we_in(write), .wd_in(write_data), .clk(clk), .ce_in(enable)
  );
`else
  sram_model_bank u_bank_a (
    .clk(clk), .enable(enable), .write(write), .address(address), .write_data(write_data), .read_data(bank_a_out)
  );
  sram_model_bank u_bank_b (
    .clk(clk), .enable(enable), .write(write), .address(address), .write_data(write_data), .read_data(bank_b_out)
  );
  sram_model_mask u_mask (
    .clk(clk), .enable(enable), .write(write), .address(address[6:0]), .write_data(write_data[63:0]),
    .read_data(mask_out)
  );
`endif

  task automatic fail(string message);
    $display("sram model: FAIL at %0t, %s", $time, message);
    errors++;
  endtask

  task automatic cycle(logic next_enable, logic next_write, logic [7:0] next_address, logic [127:0] next_data);
    enable <= next_enable;
    write <= next_write;
    address <= next_address;
    write_data <= next_data;
    @(posedge clk);
    #0.1;
  endtask

  // Check the output after a cycle without a read
  // Icarus must show X in every bit, and Verilator a new word in each such cycle, different in each instance.
  task automatic check_unknown(string what);
    unknown_cycles++;
    if ($isunknown(bank_a_out) != $isunknown(bank_b_out) || $isunknown(bank_a_out) != $isunknown(mask_out)) begin
      fail({what, ": instances disagree on unknown"});
    end else if ($isunknown(bank_a_out)) begin
      if (bank_a_out !== 'x || bank_b_out !== 'x || mask_out !== 'x) begin
        fail({what, ": only part of the word is unknown"});
      end
    end else begin
      if (bank_a_out == previous_a) fail({what, ": same word as the cycle before"});
      if (bank_a_out == bank_b_out) fail({what, ": both banks show the same word"});
      if (bank_a_out[63:0] == mask_out || bank_a_out[127:64] == mask_out) fail({what, ": mask store repeats a bank"});
      digest = {digest[126:0], digest[127]} ^ bank_a_out ^ {bank_b_out[63:0], bank_b_out[127:64]} ^ 128'(mask_out);
    end
    previous_a = bank_a_out;
  endtask

  task automatic check_read(logic [127:0] expected, string what);
    if (bank_a_out !== expected || bank_b_out !== expected || mask_out !== expected[63:0]) begin
      fail($sformatf("%s: read %h, expected %h", what, bank_a_out, expected));
    end
    previous_a = bank_a_out;
  endtask

  initial begin
    logic [127:0] first_word;
    logic [127:0] second_word;

    first_word = 128'hf0f0_0000_1234_5678_9abc_def0_0f0f_ffff;
    second_word = 128'h0f0f_aaaa_0000_0001_5555_0000_f0f0_0000;
    previous_a = '0;
    $display("sram model: checking reads, writes and unknown output");
    repeat (2) @(posedge clk);
    #0.1;

    // Write two words and read them back
    cycle(1'b1, 1'b1, 8'd3, first_word);
    check_unknown("after a write");
    cycle(1'b1, 1'b1, 8'd4, ~first_word);
    check_unknown("after a second write");
    cycle(1'b1, 1'b0, 8'd3, '0);
    check_read(first_word, "read after write");
    cycle(1'b0, 1'b0, 8'd3, '0);
    check_unknown("after an idle cycle");
    cycle(1'b1, 1'b0, 8'd4, '0);
    check_read(~first_word, "read of the second word");

    // Replace a word, which the kit's model would OR
    cycle(1'b1, 1'b1, 8'd3, second_word);
    check_unknown("after a replacing write");
    cycle(1'b1, 1'b0, 8'd3, '0);
    check_read(second_word, "read after replacing write");

    // Hold nothing while idle or writing
    for (int index = 0; index < 20; index++) begin
      cycle(1'b0, 1'(index % 3 == 0), 8'(index), 128'(index));
      check_unknown($sformatf("idle cycle %0d", index));
    end
    cycle(1'b1, 1'b0, 8'd3, '0);
    check_read(second_word, "read after idle cycles");
    cycle(1'b1, 1'b0, 8'd4, '0);
    check_read(~first_word, "read in the next cycle");
    cycle(1'b1, 1'b1, 8'd5, first_word);
    check_unknown("write right after a read");

    $display("sram model: %0d cycles without a read, digest %h", unknown_cycles, digest);
    if (errors == 0) begin
      $display("sram model: PASS");
    end else begin
      $display("sram model: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule

// Table bank instance as the RTL names it
module sram_model_bank (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [7:0] address,
  input logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out(read_data), .addr_in(address), .we_in(write), .wd_in(write_data), .clk(clk), .ce_in(enable)
  );

endmodule

// Mask store instance as the RTL names it
module sram_model_mask (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [6:0] address,
  input logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_macro (
    .rd_out(read_data), .addr_in(address), .we_in(write), .wd_in(write_data), .clk(clk), .ce_in(enable)
  );

endmodule
