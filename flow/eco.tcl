# Timing ECO round on a routed database
# The last extraction's parasitics time the layout at both corners. Setup, hold and slew misses are repaired in
# place, and only the nets whose pins changed or moved are routed again.
source flow/libraries.tcl
set out $::env(OUT)
set input $::env(ECO_INPUT)
set round $::env(ECO_ROUND)
read_db $out/$input.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_fanout 32 [current_design]
set block [ord::get_db_block]
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/$input.spef
}

# Pins and places of each net's instances
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Repair in place
# Only new and resized cells may move, and only the nets whose pins changed or moved lose their wires. Global
# routing runs incrementally for them, and detailed routing keeps every other wire.
remove_fillers
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Repair test_mode's net too, which repair skips while case analysis holds it
set held [get_ports -quiet test_mode]
unset_case_analysis $held
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 $held
repair_timing -setup -setup_margin 2 -repair_tns 100
repair_timing -hold -hold_margin 2 -max_buffer_percent 5

# Legalize the new and resized cells around the rest
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of the nets whose pins changed or moved
set after [net_signatures]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "eco: round $round added [expr {[llength [$block getInsts]] - [dict size $masters]}] cells, $changed nets to route again"
global_route -end_incremental -congestion_report_file $out/eco_congestion_$round.rpt

# Fill and route the changed nets
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1

write_db $out/eco_$round.odb
