// Mask store macro model
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input logic [6:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [63:0] mem [128];

  // Write over the word, or read it
  // The output keeps the last word read while the macro is idle or writing.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
