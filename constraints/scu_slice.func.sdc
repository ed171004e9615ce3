# Caserta-SCU slice constraints, functional mode
set sdc_mode func
source constraints/scu_slice.sdc
