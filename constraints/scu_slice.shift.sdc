# Caserta-SCU slice constraints, scan shift mode
set sdc_mode shift
source constraints/scu_slice.sdc
