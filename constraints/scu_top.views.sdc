# Caserta-SCU top constraints for its timing models
# The models leave out the driving cell, because write_timing_model would count it into every arc. The top's
# constraints have no switch for it, so set_driving_cell does nothing while they are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/scu_top.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
