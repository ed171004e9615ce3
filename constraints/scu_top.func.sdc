# Caserta-SCU top constraints, functional mode
set sdc_mode func
source constraints/scu_top.sdc
