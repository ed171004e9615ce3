include = "signoff/scu_slice.limits.toml"
design = "designs/scu_slice.json"

[files]
synth = "build/scu_slice/1_synth.v"
odb = "build/scu_slice/6_final.odb"
gds = "build/scu_slice/6_final.gds"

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
