# Synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set period $::env(PERIOD_PS)

# Read the cells and the black boxes
# Macros, the PLL and hardened partitions come from their Liberty views only, so their RTL stubs are never read.
foreach lib $::env(MAP_LIBS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(BLACKBOX_LIBS) {
    read_liberty -overwrite -setattr blackbox_view -lib $lib
}

# Elaborate
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# Keep the multipliers as their own modules
# ABC then maps each copy alone, which is quicker and keeps the carry-save tree's shape.
# State machines keep their RTL encoding, and the FIFO memories become flops before flattening, so that every flop
# keeps the name of the RTL bit it holds. Recoded states and FIFO words narrowed after flattening kept the
# names of other bits, and sign-off's RTL comparison paired them with those bits.
synth -top $design -nofsm -run :fine
memory_map scu_async_fifo*
foreach name [tee -q -s result.string select -list-mod *] {
    foreach module $::env(KEEP_MODULES) {
        if {[string match $module* $name]} {
            rtlil::set_attr -mod -uint $name keep_hierarchy 1
        }
    }
}
synth -top $design -nofsm -flatten -run coarse:fine -extra-map +/choices/kogge-stone.v
synth -top $design -run fine: -extra-map +/choices/kogge-stone.v
opt -purge

# Name registers after their signals
yosys rename -wire {t:$_*DFF*}

# Count the registers by kind, for the breakdown by unit
tee -q -o $out/synth_registers.txt stat

# Gate the clock of each register group on one clock and one enable
# The gate takes the hold multiplexer off each register. Registers whose enable comes from an input port keep
# their multiplexer, since a gate is clocked ahead of its registers and the port's budget would lose that time.
if {[info exists ::env(CLOCK_GATE_MIN)]} {
    write_json $out/pre_gate.json
    exec python3 scripts/clock_gates.py exclude $out/pre_gate.json $out/gate_exclude.sel --top $design >@ stdout
    select -read $out/gate_exclude.sel
    dffunmap -ce-only
    select -clear
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)

    # Name each gate after its registers and list the groups
    write_json $out/gated.json
    exec python3 scripts/clock_gates.py report $out/gated.json $out/clock_gates.txt $out/gate_names.ys >@ stdout
    script $out/gate_names.ys
    file delete $out/pre_gate.json $out/gated.json
}

# Map flip-flops
# DFFHQx4 has no scan twin, so every flop becomes a DFFHQN that the floorplan stage swaps for an SDFH.
dfflibmap -liberty $::env(DFF_LIB) -dont_use *DFFHQx4* -dont_use *DFFLQ* -dont_use SDF* -dont_use ICG*
opt

# Map logic
setundef -zero
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set libs {}
foreach lib $::env(MAP_LIBS) {
    lappend libs -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load 3.9"
close $constraints
# Map for delay with SOP balancing, which keeps the prefix adders shallow. ABC's default script turned the
# multipliers' 62-bit adders into 33-gate chains. The top's multiplier has no 62-bit adder, and the top maps to a
# tenth fewer cells without the balancing (ABC_SOP_BALANCING = 0).
set balancing "&st;&syn2;&if,-g,-K,6;&synch2;&nf;"
if {[info exists ::env(ABC_SOP_BALANCING)] && !$::env(ABC_SOP_BALANCING)} {
    set balancing ""
}
set script "+strash;&get,-n;&st;&dch;&nf;${balancing}&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -D $period -constr $out/abc.constr -script $script {*}$libs {*}$dont_use
opt_clean -purge

# Flatten and split buses
# The multipliers were mapped alone, and a flat netlist is what the layout and its checks read. A kept module with
# clock gates is flattened too, so that its gates can take test_mode.
set count_only [expr {[info exists ::env(CLOCK_GATE_COUNT_ONLY)] && $::env(CLOCK_GATE_COUNT_ONLY)}]
if {[info exists ::env(CLOCK_GATE_MIN)] && !$count_only} {
    foreach module [tee -q -s result.string select -list-mod t:ICGx1_ASAP7_75t_R %m] {
        rtlil::set_attr -mod -uint $module keep_hierarchy 0
    }
}
flatten
splitnets

# Open every inferred clock gate in test mode
# Gates inside a kept module had no test_mode to take before flattening. Only the breakdown by unit, which is never
# laid out, may leave a gate closed (CLOCK_GATE_COUNT_ONLY = 1).
if {[info exists ::env(CLOCK_GATE_MIN)] && !$count_only} {
    yosys cd $design
    foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
        yosys connect -port [lindex [split $gate /] end] SE test_mode
    }
    yosys cd ..
    set gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]
    set opened [tee -q -s result.string select -list $design/w:test_mode %co:+\[SE\] $design/t:ICGx1_ASAP7_75t_R %i]
    puts "clock gates: [llength $gates], [llength $opened] with SE on test_mode"
    if {[llength $gates] != [llength $opened]} {
        error "clock gates: [expr {[llength $gates] - [llength $opened]}] gates have a test enable other than test_mode"
    }
}

# Tie each constant bit to a cell of its own
# Outputs that share one tie cell read as shorted ports in the LVS of the level above.
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

# Drop the parameters that a black box keeps from its RTL, since the netlist readers accept none
foreach module $::env(BLACKBOXES) {
    set unset {}
    foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
        if {[regexp {^\s*parameter \\(\S+) } $line -> name] && [lsearch -exact $unset $name] < 0} {
            lappend unset -unset $name
        }
    }
    if {[llength $unset]} {
        setparam {*}$unset t:$module
    }
}

# Report and write
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
