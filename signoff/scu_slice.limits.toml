# Caserta-SCU slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0

# Functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889

# Scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Slice outline at 52% utilization beside the SRAMs
[[goal]]
figure = "die_area_um2"
max = 21000
