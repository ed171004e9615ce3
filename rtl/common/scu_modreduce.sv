// Reduction of a 32-bit word
module scu_modreduce (
  input logic [31:0] value,
  output logic [30:0] residue
);

  // Fold bit 31 back in with 2^31 = 1
  // The fold is at most 2^31 = p + 1, so the corrected add leaves it canonical, 2^32 - 1 included.
  scu_modadd u_fold (
    .a({30'd0, value[31]}),
    .b(value[30:0]),
    .sum(residue)
  );

endmodule
