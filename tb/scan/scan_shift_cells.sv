// Sequential cell models for netlist simulation

`timescale 1ns/1ps

// Every flop and latch output changes 10 ps after its clock edge, so that a flop behind a deeper branch of the
// zero-delay clock tree never samples its neighbour's new value, in whatever order the simulator takes the tree.
`define SCAN_CELL_DELAY 0.010

`define SCAN_FLOP(name, edge) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge CLK) QN <= #(`SCAN_CELL_DELAY) !(SE ? SI : D); \
endmodule

`define PLAIN_FLOP(name, edge, out, invert) \
module name (output reg out, input D, input CLK); \
  always @(edge CLK) out <= #(`SCAN_CELL_DELAY) invert D; \
endmodule

`define LATCH(name, open) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) if (CLK == open) Q <= #(`SCAN_CELL_DELAY) D; \
endmodule

// The enable is latched while CLK is low and the gated clock follows CLK without delay.
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA || SE; \
  assign GCLK = CLK && enable_latched; \
endmodule

// Scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Plain flops
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R, posedge, QN, !)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R, posedge, QN, !)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R, posedge, QN, !)
`PLAIN_FLOP(DFFHQx4_ASAP7_75t_R, posedge, Q, )
`PLAIN_FLOP(DFFLQNx1_ASAP7_75t_R, negedge, QN, !)
`PLAIN_FLOP(DFFLQNx2_ASAP7_75t_R, negedge, QN, !)
`PLAIN_FLOP(DFFLQNx3_ASAP7_75t_R, negedge, QN, !)
`PLAIN_FLOP(DFFLQx4_ASAP7_75t_R, negedge, Q, )

// Flop with asynchronous set and reset
// SETN wins over RESETN, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= #(`SCAN_CELL_DELAY) 1'b0;
    end else if (!RESETN) begin
      QN <= #(`SCAN_CELL_DELAY) 1'b1;
    end else begin
      QN <= #(`SCAN_CELL_DELAY) !D;
    end
  end
endmodule

// Latches
`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// Clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
