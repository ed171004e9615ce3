include = "signoff/scu_slice.limits.toml"
design = "designs/scu_slice.json"

[files]
synth = "build/scu_slice/synth.v"
odb = "build/scu_slice/final.odb"
gds = "build/scu_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Slice port budgets, as derived in the integration notes
[[timing.port]]
name = ["ld_*", "rc_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "constant_output"
names = ["pt_data[31]", "pt_data[63]", "pt_data[95]", "pt_data[127]"]
reason = "each 32-bit lane carries a field element below 2^31 - 1, so its top bit is always 0"

# The slice at its own ports: every round and the last fold of n = 5, 12 and 4 against a reference, with the
# load and round control fields changed while their valid is low
[[extra_bench]]
top = "scu_slice_tb"
files = ["tb/unit/scu_slice_tb.sv"]
defines = ["SLICE_DEFAULT"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]
