# Extraction and timing of a routed database
# Extraction rewrites the wires in memory, so this session writes no database. With FINAL set it first writes
# the hand-off DEF and netlist.
source flow/libraries.tcl
set out $::env(OUT)
set name $::env(ECO_INPUT)
read_db $out/$name.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_fanout 32 [current_design]

# Write the hand-off files before extraction
if {[info exists ::env(FINAL)]} {
    write_def $out/final.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v
}

# Stop here when the last round's extraction already stands for the final database
if {[info exists ::env(NO_EXTRACT)]} {
    exit
}

# Extract and time at both corners
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $out/$name.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/$name.spef
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $name \
    [expr {1e12 * $setup}] [expr {1e12 * $hold}] $slew $capacitance]
set status [open $out/$name.misses w]
puts $status [expr {($setup < 0) + ($hold < 0) + $slew + $capacitance}]
close $status

set report $out/${name}_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
