// Kit cell model for the slice unit bench

// The kit's Verilog model of this cell is built on a UDP. This model latches the enable while
// the clock is low, as the Liberty function does.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
