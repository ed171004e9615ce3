# Caserta-SCU top constraints for its timing models
# The models leave out the driving cell, because write_timing_model would count it into every arc.
set sdc_views 1
source constraints/scu_top.sdc
