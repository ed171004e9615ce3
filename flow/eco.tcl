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

# Keep repair to the cells that synthesis maps to
# Without the list, slew repair strung hold buffers (HB1xp67, 190 ps each) along long wires.
set weak_cells [get_lib_cells {*/*xp*_ASAP7_* */*x1p*_ASAP7_*}]
set_dont_use $weak_cells

# Repair test_mode's net too, which repair skips while case analysis holds it
# Slew is repaired with a 20% margin, because repair's own estimate of a long net read 7% under the extracted
# slew and left it over the limit.
set held [get_ports -quiet test_mode]
unset_case_analysis $held
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $held

# Buffer each net whose extracted slew repair still leaves over the limit
# Repair judges such a net by its own estimate, which can read well under the routed wire, so the buffer is
# placed at the driver and takes every load.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set buffered {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $buffered} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set db_driver [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$db_driver eq "NULL"} continue
    set index [llength $buffered]
    lassign [$db_driver getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco${round}_slew_$index -net_name eco${round}_slew_net_$index
    lappend buffered [get_full_name $net]
}
puts "eco: round $round buffered [llength $buffered] nets over the slew limit after repair"
# Clock the launch flops of the worst setup paths one tree level earlier
# Operand paths into the multipliers stay short even after repair. A launch flop whose own inputs have slack to
# spare moves from its leaf net to the net above the leaf buffer, which clocks it about one buffer earlier. Its
# outputs need the same spare for hold: in one round a port register moved earlier left 57 hold misses, and the hold
# buffer that repair put on its output net (HB4xp67, 272 ps) broke setup on the others by 148 ps.
set launches {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set flop [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$flop ne "" && [get_full_name $flop] ni $launches} {
        lappend launches [get_full_name $flop]
    }
}
set early {}
foreach name $launches {
    set flop [get_cells $name]
    set spare 1
    foreach input {D SI} {
        set pin [get_pins -quiet $name/$input]
        if {$pin ne "" && [get_property $pin slack_max] < 60.0} {
            set spare 0
        }
    }
    # Keep the paths that the flop launches clear of hold misses too, since hold repair buffers every load of its
    # output net, the setup-critical ones included
    foreach output {Q QN} {
        set pin [get_pins -quiet $name/$output]
        if {$pin ne "" && [get_property $pin slack_min] < 60.0} {
            set spare 0
        }
    }
    if {!$spare} continue
    set clock_pin [[sta::sta_to_db_inst $flop] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set leaf [$clock_pin getNet]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {$leaf_driver eq "" || ![string match "clkbuf*" [$leaf_driver getName]]} continue
    set parent [[$leaf_driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    lappend early $name
}
puts "eco: round $round clocks [llength $early] launch flops one level earlier: [join $early {, }]"
repair_timing -setup -setup_margin 2 -repair_tns 100
# Let hold repair use the delay buffers again
# The top keeps more hold in hand than the slice, since flat timing reads the slices' outputs into the top's
# gated registers up to 3 ps worse than the slices' views do.
unset_dont_use [get_lib_cells */HB*]
set hold_margin [expr {[info exists ::env(FINAL_HOLD_MARGIN)] ? $::env(FINAL_HOLD_MARGIN) : 2}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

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
# Remove the wires of nets whose pins the router found without access in an earlier try of this round
if {[info exists ::env(ECO_REROUTE)] && [file exists $::env(ECO_REROUTE)]} {
    set file [open $::env(ECO_REROUTE)]
    foreach pin [split [string trim [read $file]] "\n"] {
        set divider [string last / $pin]
        # The router prints names with escaped brackets, which scripts/eco.sh removes; the database may keep them
        set name [string range $pin 0 [expr {$divider - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance $name for a pin without access"
        }
        set iterm [$inst findITerm [string range $pin [expr {$divider + 1}] end]]
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
    close $file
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
