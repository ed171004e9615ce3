# Elaborated top for four-state simulation
yosys -import

# Read the cells and macros that the RTL instantiates
set views $::env(PLATFORM)/lib/NLDM
foreach lib [list [glob $views/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib] [glob $views/asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib*] $views/fakeram_256x128.lib $views/fakeram7_128x64.lib] {
    read_liberty -lib $lib
}

# Elaborate without synthesis
# Icarus cannot read several of the RTL's packed-array and cast forms, so the simulation runs on this elaborated
# form. Register initial values are dropped, as synthesis drops them.
read_slang --top scu_top --ignore-assertions -D SYNTHESIS --blackboxed-module scu_pll {*}$::env(RTL)
setattr -unset init
hierarchy -check -top scu_top
yosys proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $::env(OUT_VERILOG)
