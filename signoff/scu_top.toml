include = ["signoff/scu_top.limits.toml", "signoff/scu_top.common.toml"]
design = "designs/scu_top.json"

[files]
synth = "build/scu_top/synth.v"
odb = "build/scu_top/final.odb"
gds = "build/scu_top/final.gds"

# Register bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["reg_rdata[13]", "reg_rdata[15]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register defines these bits and ID (0x5343_5503) has them clear, so every read returns 0 there, as the register map of the Caserta-SCU interface gives (Registers, and the other bits of CFG, STATUS and PLL_CTRL read as 0)"
