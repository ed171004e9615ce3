# Hand-off timing model of a level
# Each corner is written in a session of its own, so that no model takes another corner's clock-to-output.
source flow/libraries.tcl
set level $::env(LEVEL)
set out $::env(HANDOFF_OUT)
read_db $::env(OUT)/final.odb
read_spef $::env(OUT)/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.views.sdc

# Check that no input keeps a driving cell
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written
set drivers [regexp -all -line {^set_driving_cell} $text]
if {$drivers} {
    error "handoff: $drivers inputs keep a driving cell, which the model would count into every arc"
}

# Write the model at this session's corner
# The slice's fast model gives each output's earliest clock-to-output, as the one that the top was built with. The
# top's outputs also have arcs from its resets and from more than one clock, which flow/timing_model.tcl does not
# move, so the top's fast model keeps the latest clock-to-output (doc/integration.rst, Hand-off views).
source flow/timing_model.tcl
write_level_model $level $corner $out/${level}_$corner.lib [expr {$level eq "scu_slice"}]
puts "handoff: wrote $out/${level}_$corner.lib"
