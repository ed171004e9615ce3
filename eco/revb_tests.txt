# Testbench runs of revision B, in place of the base list (sign-off takes at most 12)
+test=reset_minimum +seed=1
+test=reset_minimum +seed=2
+test=workload
+test=repetitions
+test=backpressure +seed=1
+test=reset_alone +seed=1
+test=abort
+test=pll_loss
+test=conflicts
+test=abort_timing
+test=lock_lost
+test=revision
