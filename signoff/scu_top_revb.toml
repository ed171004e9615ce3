include = ["signoff/scu_top.limits.toml", "signoff/scu_top.common.toml"]
design = "build/scu_top_revb/design.json"

[files]
synth = "build/scu_top_revb/synth.v"
odb = "build/scu_top_revb/final.odb"
gds = "build/scu_top_revb/final.gds"

# Register bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["reg_rdata[13]", "reg_rdata[15]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register defines these bits and ID (0x5343_5502 in revision B) has them clear, so every read returns 0 there, as the register map of the Caserta-SCU interface gives (Registers, and the other bits of CFG, STATUS and PLL_CTRL read as 0)"

# Metal-only change of the base's final layout
[frozen]
start = "build/scu_top/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
# M1 is not held here: every pin that the ECO connects gets a VIA12, whose landing pad is an M1 shape of that net.
# scripts/eco_compare.py in make revb-route holds the M1 mask itself, and it fails on any M1 change beyond those pads.
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision B connects spare cells on V1 to M4 alone, with VIA12 landing pads inside the pins it connects (specification, Spare cells and ECOs, Revision B)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
