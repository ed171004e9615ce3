# Placement repair and legalization
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/global_place.odb
set_parasitics
read_sdc $::env(SDC)

# Limit fanout in the flow
# Without a limit the repair buffers a net of thousands of loads, such as scan_en, as one long chain.
set_max_fanout 32 [current_design]

# Clone the clock gates over their registers and put each at its registers' centre
if {[info exists ::env(CLOCK_GATE_SPAN)]} {
    source flow/clock_gates.tcl
    place_clock_gates $::env(CLOCK_GATE_SPAN)
    estimate_gate_latency $::env(CLOCK_GATE_ESTIMATE)
}
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out/place.odb

# Report timing at the slow corner
# The SDC carries the 5% derates and the 25 ps setup uncertainty, with ideal clocks before the tree.
set report $out/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
if {[info exists ::env(CLOCK_GATE_SPAN)]} {
    report_gate_paths $report
}
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
report_design_area
