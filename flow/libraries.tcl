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
# One corner a session, the slow one unless CORNER names another. CORNERS="SS FF" loads both for timing repair,
# where setup is judged at the slow corner and hold at the fast one.
set corner_sets {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        set corner_libs [dict get $corner_sets $corner]
        foreach lib [concat $::env($corner_libs) $::env(MACRO_$corner_libs)] {
            read_liberty -corner $corner $lib
        }
    }
    set corner [lindex $::env(CORNERS) 0]
} else {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
    set corner_libs [dict get $corner_sets $corner]
    foreach lib [concat $::env($corner_libs) $::env(MACRO_$corner_libs)] {
        read_liberty $lib
    }
}
set_thread_count $::env(THREADS)

# Set wire parasitics once a design is loaded
# Clock wires are estimated on M5 because the tree is routed there, not at the platform's average.
proc set_parasitics {} {
    source $::env(PLATFORM)/setRC.tcl
    set_wire_rc -clock -layer M5
}
