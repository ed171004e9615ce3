// Table bank macro model
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [127:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [127:0] mem [256];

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
