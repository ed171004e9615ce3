# Caserta-SCU top constraints, scan shift mode
set sdc_mode shift
source constraints/scu_top.sdc
