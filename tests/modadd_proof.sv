// Equivalence of the compound modular adder with the common adder and subtractor
// The checker ties one compound adder to scu_modadd and another, given the complement of the subtrahend, to
// scu_modsub, over every pair of 31-bit inputs.
module scu_modadd_proof (
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic        add_equal,
  output logic        sub_equal
);

  logic [30:0] add_reference;
  logic [30:0] add_compound;
  logic [30:0] sub_reference;
  logic [30:0] sub_compound;

  scu_modadd u_add_reference (.a(a), .b(b), .sum(add_reference));
  scu_modadd_compound u_add_compound (.a(a), .b(b), .sum(add_compound));
  scu_modsub u_sub_reference (.a(a), .b(b), .difference(sub_reference));
  scu_modadd_compound u_sub_compound (.a(a), .b(~b), .sum(sub_compound));

  assign add_equal = add_compound == add_reference;
  assign sub_equal = sub_compound == sub_reference;

endmodule
