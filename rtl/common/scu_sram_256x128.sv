// Table bank wrapper
module scu_sram_256x128 (
  input logic clk,
  input logic enable,
  input logic write,
  input logic [7:0] address,
  input logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;
  logic read_pending;

  fakeram_256x128 u_macro (
    .rd_out(macro_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

  // Register the word of each read
  // The macro's output is not held between reads, so only the edge after a read loads the register.
  always_ff @(posedge clk) begin
    read_pending <= enable && !write;
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
