// Mask store macro model
// The kit has fakeram7_128x64 only as a black box, and this model differs from its behavioural fakeram7 models in the
// same ways as the table bank model. A write replaces the word instead of ORing the data into it, and rd_out is
// unknown after a write as well as after an idle cycle. In Verilator the unknown word is a new pseudo-random word in
// each such cycle, drawn from the first +verilator+seed and the instance name.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input logic [6:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [63:0] mem [128];

`ifdef VERILATOR
  localparam logic [63:0] STEP = 64'h9e37_79b9_7f4a_7c15;

  logic [63:0] random_state;
  int unsigned run_seed;
  string instance_name;

  // Mix one state into an output word (splitmix64)
  function automatic logic [63:0] mix(logic [63:0] state);
    logic [63:0] value;
    value = (state ^ (state >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  // Seed the instance's own generator
  // The first +verilator+seed is the bench run's own, and sign-off's gate-level starts append theirs after it, so
  // the RTL and the netlist of one test see the same words. The name keeps every instance on its own sequence,
  // whatever order the instances run in.
  initial begin
    run_seed = 0;
    void'($value$plusargs("verilator+seed+%d", run_seed));
    instance_name = $sformatf("%m");
    random_state = 64'hcbf2_9ce4_8422_2325;
    for (int index = 0; index < instance_name.len(); index++) begin
      random_state = (random_state ^ 64'(instance_name[index])) * 64'h0000_0100_0000_01b3;
    end
    random_state = mix(random_state ^ (64'(run_seed) * STEP));
  end
`endif

  // Write over the word, or read it
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
`ifdef VERILATOR
      random_state <= random_state + STEP;
      rd_out <= mix(random_state + STEP);
`else
      rd_out <= 'x;
`endif
    end
  end

endmodule
