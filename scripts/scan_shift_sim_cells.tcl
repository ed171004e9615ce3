# Cell library for netlist simulation

set out [lindex $argv 0]
set kit $::env(PLATFORM)/verilog/stdcell
set groups {AO INVBUF OA SIMPLE}

# Read the kit's combinational models
# Each file repeats the kit's sequential primitives, which no combinational cell uses, so they are dropped.
set combinational ""
foreach group $groups {
    set files [glob -nocomplain $kit/asap7sc7p5t_${group}_RVT_TT_*.v]
    if {[llength $files] != 1} {
        error "cells: expected one $group model in $kit, found [llength $files]"
    }
    set handle [open [lindex $files 0]]
    set text [read $handle]
    close $handle
    regsub -all {\nprimitive .*?\nendprimitive} $text "\n" text
    append combinational $text "\n"
}

# Read the sequential and physical models of the testbench
set handle [open tb/scan/scan_shift_cells.sv]
set sequential [read $handle]
close $handle

# Write one copy for each threshold voltage
# The kit has RVT models only, and the three libraries share every function.
set library ""
foreach vt {R L SL} {
    foreach text [list $combinational $sequential] {
        append library [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"] "\n"
    }
}
set handle [open $out w]
puts -nonewline $handle $library
close $handle
puts "cells: wrote $out with [regexp -all -line {^module } $combinational] combinational models a threshold voltage"
