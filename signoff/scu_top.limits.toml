# Caserta-SCU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_128x64 = 3.0
scu_pll = 6.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889

[[timing.clock]]
name = "net_clk"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 8.0

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Functional port budgets
[[timing.port]]
name = ["ld_*", "rs_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["tr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput with two multipliers a slice
[[goal]]
figure = "bench_sumcheck_cycles"
max = 5750

# Cluster outline: four slices at 52% utilization, the spine and the channels
[[goal]]
figure = "die_area_um2"
max = 112000
