# Timing ECO on the routed database
# The routed layout is extracted and timed at both corners. Any setup, hold or slew miss that remains is repaired
# in place, and only the nets whose pins changed or moved are routed again.
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/route.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_fanout 32 [current_design]
set block [ord::get_db_block]
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Extract and time the routed layout
proc time_extracted {label} {
    set out $::env(OUT)
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    write_spef $out/eco_$label.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $out/eco_$label.spef
    }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $label \
        [expr {1e12 * $setup}] [expr {1e12 * $hold}] $slew $capacitance]
    return [list $setup $hold [expr {$slew + $capacitance}]]
}
lassign [time_extracted routed] setup hold electrical

# Repair what the extracted timing misses
if {$setup < 0 || $hold < 0 || $electrical > 0} {
    remove_fillers
    # Repair test_mode's net too, which repair skips while case analysis holds it
    set held [get_ports -quiet test_mode]
    unset_case_analysis $held
    repair_design -slew_margin 5 -cap_margin 5
    set_case_analysis 0 $held
    repair_timing -setup -setup_margin 2 -repair_tns 100
    repair_timing -hold -hold_margin 2 -max_buffer_percent 5
    detailed_placement
    check_placement -verbose

    # Route the level again from fresh guides
    # Rerouting only the touched nets left the router without guides for the others (3,882 nets broke its
    # connectivity check), so every signal wire is removed and routed again.
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    puts "eco: $removed nets to route again"
    set_global_routing_layer_adjustment M2-$top_layer 0.25
    global_route -congestion_iterations 50 -congestion_report_file $out/eco_congestion.rpt
    set fill_cells {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $out/eco_drc.rpt \
        -droute_end_iter 64 -verbose 1
} else {
    puts "eco: nothing to repair"
}
check_placement -verbose

# Write the final database before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v
time_extracted final
file rename -force $out/eco_final.spef $out/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $out/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/final_timing.rpt
report_design_area >> $out/final_timing.rpt
