# Libraries and views
# Read the kit's cells first: the SDC's units (ps, fF) are those of the first Liberty read.
source $::env(PLATFORM)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# One corner a session, the slow one unless CORNER names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner_libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib $::env($corner_libs) {
    read_liberty $lib
}
foreach lib $::env(MACRO_$corner_libs) {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

# Set wire parasitics once a design is loaded
# Clock wires are estimated on M5 because the tree is routed there, not at the platform's average.
proc set_parasitics {} {
    source $::env(PLATFORM)/setRC.tcl
    set_wire_rc -clock -layer M5
}
