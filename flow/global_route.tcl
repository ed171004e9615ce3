# Global routing and timing repair on its parasitics
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/cts.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_fanout 32 [current_design]

# Route signals from M2 and clocks from M4, up to the level's top layer
# A quarter of each layer's tracks is held back for the detailed router. The most critical tenth of the nets are
# routed first and kept on the low-resistance layers: without that, a multiplier's operand net ran 115 um on M2 and
# M3 and took 99 ps of wire delay at SS.
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set route_options {-congestion_iterations 50 -critical_nets_percentage 10 -resistance_aware}
global_route {*}$route_options -congestion_report_file $out/congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
puts [format "global_route: before repair, setup %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
# Repair twice, since legalizing the repairs moves clock buffers and reroutes their nets
# Each round routes the whole design again: incremental routing stopped with GRT-0228 (an edge usage of 65,521
# beside an SRAM) during hold repair.
# With GR_REPAIR_ON_PLACEMENT set (scripts/global_route.sh, after a run that stopped with GRT-0183), design repair
# works on placement parasitics and is legalized and routed before timing repair. Its incremental routing on global
# parasitics once stopped on a buffer that wire repair had put in the 9 um channel between two SRAMs.
# Design repair buffers wires over MAX_WIRE_LENGTH um: 100 at the slice, 60 at the top (Makefile). On the fourth
# build's slice a 60 um limit gave the same setup after repair (-1.0 against -1.1 ps) with 1,334 more buffers
# (140 um2, 1.5% of the area beside the SRAMs), and no limit left -13.5 ps, on long nets from the lane select
# registers into the fold (runs/closure.rst, Fourth build).
set max_wire_length $::env(MAX_WIRE_LENGTH)
set repair_on_placement [expr {[info exists ::env(GR_REPAIR_ON_PLACEMENT)] && $::env(GR_REPAIR_ON_PLACEMENT)}]
foreach round {1 2} {
    if {$repair_on_placement} {
        estimate_parasitics -placement
        repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
        detailed_placement
        global_route {*}$route_options
        estimate_parasitics -global_routing
    } else {
        repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
    }
    repair_timing -setup -setup_margin 5 -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
    detailed_placement
    global_route {*}$route_options -congestion_report_file $out/congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    puts [format "global_route: after repair round %d, setup %.1f ps, hold %.1f ps" $round \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Fill every empty site ahead of detailed routing, so that the router sees the decaps' metal
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_db $out/global_route.odb
write_guides $out/global_route.guide

# Report at both corners
set report $out/global_route_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [format "global_route: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
