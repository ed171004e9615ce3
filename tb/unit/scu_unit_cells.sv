// Kit cell models for the unit benches

// The kit's Verilog model of this cell is a sequential UDP, which Verilator updates before the
// nonblocking flops of the same edge sample it, so a chain of these cells collapses into one stage.
// This model keeps nonblocking semantics, as a model made from the Liberty function would.
// SETN wins over RESETN, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule

module TIEHIx1_ASAP7_75t_R (
  output logic H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (
  output logic L
);
  assign L = 1'b0;
endmodule
