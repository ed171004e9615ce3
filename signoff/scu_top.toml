include = "signoff/scu_top.limits.toml"
design = "designs/scu_top.json"

[files]
synth = "build/scu_top/synth.v"
odb = "build/scu_top/final.odb"
gds = "build/scu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "scu_pll"
lef = "views/scu_pll.lef"
lib = { slow = "views/scu_pll_SS.lib", typical = "views/scu_pll_TT.lib", fast = "views/scu_pll_FF.lib" }
model = ["sim/scu_pll_sim_pkg.sv", "sim/scu_pll_model.sv"]

[[macro]]
name = "scu_slice"
lef = "build/scu_slice/scu_slice.lef"
gds = "build/scu_slice/final.gds"
lib = { slow = "build/scu_slice/scu_slice_SS.lib", typical = "build/scu_slice/scu_slice_TT.lib", fast = "build/scu_slice/scu_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
