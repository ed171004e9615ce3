# Resolved constraints of one mode
source flow/libraries.tcl
set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set source constraints/$level.$mode.sdc
set sdc $::env(HANDOFF_OUT)/$level.$mode.sdc

# Read the mode on the final database at SS and FF
# The mode's SDC sources the base SDC and the sign-off procedures, whose port budgets count from a register clock pin
# of the routed tree. With both corners loaded the pin is the one nearest the mean arrival at SS and FF.
read_db $::env(OUT)/final.odb
read_spef $::env(OUT)/final.spef
set ::clock_tree_built 1
read_sdc $source

# Write the resolved copy
close [file tempfile written .sdc]
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

# Add a title and the units
# Times are in ps and loads in fF, those of the kit's libraries, which a reader must load first or match.
set stream [open $sdc w]
puts $stream "# Caserta-SCU $level constraints, $mode mode"
puts $stream "# Written by flow/handoff_sdc.tcl from $source on the final database."
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $body
close $stream

# Report the reference pins of the port budgets
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "handoff: $level $mode $clock port budgets count from $pin"
}
puts "handoff: wrote $sdc, [llength [all_clocks]] clocks"
