# Caserta-SCU slice constraints for its timing views
# The views leave out the driving cell, because the timing model would count it into every arc.
set sdc_views 1
source constraints/scu_slice.sdc
