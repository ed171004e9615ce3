// PLL model test controls

package scu_pll_sim_pkg;
  bit force_unlock = 1'b0;
  int unsigned lock_ref_cycles = 32;
endpackage
