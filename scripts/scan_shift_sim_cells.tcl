# Cell library for netlist simulation

lassign $argv out sequential_models
set kit $::env(PLATFORM)/verilog/stdcell

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc kit_file {kit group} {
    set files [glob -nocomplain $kit/asap7sc7p5t_${group}_RVT_TT_*.v]
    if {[llength $files] != 1} {
        error "cells: expected one $group model in $kit, found [llength $files]"
    }
    return [lindex $files 0]
}

# Read the kit's combinational models
# Each file repeats the kit's sequential primitives, which no combinational cell uses, so they are dropped.
set combinational ""
foreach group {AO INVBUF OA SIMPLE} {
    append combinational [regsub -all {\nprimitive .*?\nendprimitive} [read_file [kit_file $kit $group]] "\n"] "\n"
}

# Read the sequential models: the testbench's own, or the kit's with its primitives kept once
set primitives ""
switch $sequential_models {
    "" - own {
        set sequential [read_file tb/scan/scan_shift_cells.sv]
    }
    kit {
        set sequential [read_file [kit_file $kit SEQ]]
        foreach primitive [regexp -all -inline {\nprimitive .*?\nendprimitive} $sequential] {
            regexp {primitive (\w+)} $primitive -> name
            if {![dict exists $primitives $name]} {
                dict set primitives $name $primitive
            }
        }
        regsub -all {\nprimitive .*?\nendprimitive} $sequential "\n" sequential
    }
    default {
        error "cells: sequential models are own or kit, not $sequential_models"
    }
}
set physical [read_file tb/scan/scan_shift_empty_cells.sv]

# Write one copy for each threshold voltage
# The kit has RVT models only, and the three libraries share every function.
set library [join [dict values $primitives] "\n"]
foreach vt {R L SL} {
    foreach text [list $combinational $sequential $physical] {
        append library [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$vt"] "\n"
    }
}
set handle [open $out w]
puts -nonewline $handle $library
close $handle
puts "cells: wrote $out with [regexp -all -line {^module } $combinational] combinational models a threshold voltage"
