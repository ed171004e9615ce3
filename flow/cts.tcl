# Clock tree and timing repair after it
# Both corners are loaded: setup is repaired at the slow one and hold at the fast one.
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/place.odb
set_parasitics
read_sdc $::env(SDC)
set block [ord::get_db_block]
set_max_fanout 32 [current_design]

# Take the SRAMs' clock pins off the clock net
# The tree builder would give them a macro tree of their own, clocked well before the registers. They are hung
# on the register tree's nearest leaf net once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeram* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks $iterm [$net getName]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# Build the tree
# BUFx12 in SLVT with clock wires on M5 keeps the insertion delay short; clusters of 20 sinks in 40 um.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets -apply_ndr none -balance_levels

# Walk up through clock buffers to the net the tree was built on
proc net_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match "clkbuf*" [[$driver getInst] getName]]} {
            return $net
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
    }
}

# Move each register that the clustering left far from its leaf buffer to the nearest leaf
# Leaves of up to 40 um left registers up to 64 um from their buffer (45 um in the slice), whose long clock wire
# broke the 60 ps slew limit at TT.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match "clkbuf*" [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set drives_buffer 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match "clkbuf*" [[$iterm getInst] getName]]} {
            set drives_buffer 1
        }
    }
    if {!$drives_buffer} {
        lappend leaves $inst [[net_root $net] getName]
    }
}
set moved 0
foreach {buffer root} $leaves {
    set net [[$buffer findITerm Y] getNet]
    lassign [$buffer getLocation] bx by
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$distance <= [ord::microns_to_dbu 25.0]} continue
        set best ""
        set best_distance $distance
        foreach {other other_root} $leaves {
            if {$other_root ne $root} continue
            lassign [$other getLocation] ox oy
            set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
            if {$other_distance < $best_distance} {
                set best $other
                set best_distance $other_distance
            }
        }
        if {$best eq "" || $best_distance > $distance - [ord::microns_to_dbu 10.0]} continue
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
    }
}
puts "cts: $moved registers moved to a nearer leaf"
detailed_placement

# Give each SRAM pair a clock leaf of its own
# Hung on a register leaf, the SRAMs' 25 fF clock pins slowed the edges at that leaf's registers. Each pair's
# buffer is driven from the net above the nearest register leaf, so the SRAMs sit at the registers' depth.
set pairs [dict create]
foreach {iterm net_name} $macro_clocks {
    set key [regsub {_[0-9]+$} [regsub {\.u_macro$} [[$iterm getInst] getName] ""] ""]
    dict lappend pairs $key $iterm $net_name
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
dict for {key pins} $pairs {
    # Find the register leaf nearest the pair's clock pins
    set px 0
    set py 0
    set count 0
    foreach {iterm net_name} $pins {
        set pin_box [$iterm getBBox]
        incr px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr count
    }
    set px [expr {$px / $count}]
    set py [expr {$py / $count}]
    set best ""
    set best_distance 1e18
    foreach buffer [$block getInsts] {
        if {![string match "clkbuf*" [$buffer getName]] || [string match "clkbuf_sram*" [$buffer getName]]} continue
        set leaf [[$buffer findITerm Y] getNet]
        if {$leaf eq "NULL"} continue
        set drives_buffer 0
        foreach load [$leaf getITerms] {
            if {[$load isInputSignal] && [string match "clkbuf*" [[$load getInst] getName]]} {
                set drives_buffer 1
            }
        }
        if {$drives_buffer || [[net_root $leaf] getName] ne $net_name} continue
        set location [$buffer getLocation]
        set distance [expr {abs([lindex $location 0] - $px) + abs([lindex $location 1] - $py)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf net below $net_name for $key"
    }

    # Drive the pair from the net above that leaf
    set parent [[$best findITerm A] getNet]
    set name [string map {. _ / _ [ _ ] _} $key]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach {iterm net_name} $pins {
        $iterm connect $net
    }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts [format "cts: %d SRAM clock pins of %s on clkbuf_sram_%s, below %s" [expr {[llength $pins] / 2}] $key $name \
        [$parent getName]]
}
detailed_placement

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_fanout 32 [current_design]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair setup at the slow corner, then hold at the fast one
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $out/cts.odb

# Report at both corners
set report $out/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [format "cts: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
report_design_area
