# Caserta-SCU slice constraints for its hand-off timing models
# The functional mode without a driving cell, because write_timing_model would count it into every arc.
set sdc_mode func
set sdc_views 1
source constraints/scu_slice.sdc
