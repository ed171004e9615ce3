# Top floorplan rules
set centre_x [expr {($die_left + $die_right) / 2}]
set centre_y [expr {($die_bottom + $die_top) / 2}]

# Slices in mirrored pairs around the spine
set expected {u_slice2 {west south R0} u_slice0 {west north MX} u_slice1 {east north R180} u_slice3 {east south MY}}
set placed_ok 1
dict for {name plan} $expected {
    lassign $plan side row orient
    if {![dict exists $macros $name]} {
        set placed_ok 0
        puts "  $name is missing"
        continue
    }
    set inst [dict get $macros $name]
    lassign [box $inst] left bottom right top
    set at_side [expr {($left + $right) / 2 < $centre_x ? "west" : "east"}]
    set at_row [expr {($bottom + $top) / 2 < $centre_y ? "south" : "north"}]
    if {$at_side ne $side || $at_row ne $row || [$inst getOrient] ne $orient} {
        set placed_ok 0
        puts "  $name is $at_row-$at_side [$inst getOrient], planned $row-$side $orient"
    }
    dict set slice_box $name [list $left $bottom $right $top]
}
verdict slices $placed_ok "four slices placed south-west R0, north-west MX, north-east R180, south-east MY"

# Channels between the rows and the spine between the columns
if {$placed_ok} {
    set west_channel [expr {[lindex [dict get $slice_box u_slice0] 1] - [lindex [dict get $slice_box u_slice2] 3]}]
    set east_channel [expr {[lindex [dict get $slice_box u_slice1] 1] - [lindex [dict get $slice_box u_slice3] 3]}]
    set spine_left [lindex [dict get $slice_box u_slice2] 2]
    set spine_right [lindex [dict get $slice_box u_slice3] 0]
    set spine [expr {$spine_right - $spine_left}]
    verdict channels [expr {$west_channel <= 12.0 && $east_channel <= 12.0 && $west_channel > 0 && $east_channel > 0}] \
        [format "west %.2f um, east %.2f um, limit 12 um" $west_channel $east_channel]
    verdict spine [expr {$spine >= 50.0 && $spine <= 70.0}] [format "%.2f um wide, planned about 60 um" $spine]
} else {
    set spine_left [expr {$centre_x - 30}]
    set spine_right [expr {$centre_x + 30}]
    verdict channels 0 "slices not placed as planned"
}

# PLL at the south end of the spine, pins north, with its keep-outs
set pll [dict get $macros u_pll]
lassign [box $pll] left bottom right top
verdict pll_place [expr {$left >= $spine_left && $right <= $spine_right && $top < $die_top / 4 && [$pll getOrient] eq "R0"}] \
    [format "at (%.1f, %.1f) %s" $left $bottom [$pll getOrient]]
set halo 10.0
set keep_out [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
proc covers {outer inner} {
    lassign $outer left bottom right top
    lassign $inner inner_left inner_bottom inner_right inner_top
    expr {$left <= $inner_left + 1e-3 && $bottom <= $inner_bottom + 1e-3 && $right >= $inner_right - 1e-3 && $top >= $inner_top - 1e-3}
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box $blockage] $keep_out]} {
        set placement_blocked 1
    }
}
set routing_blocked {}
foreach obstruction [$block getObstructions] {
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {[covers [box $obstruction] $keep_out]} {
        lappend routing_blocked $layer
    }
}
set layers_blocked [expr {[llength [lsort -unique [lmap layer $routing_blocked {expr {$layer in {M1 M2 M3 M4 M5} ? $layer : [continue]}}]]] == 5}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box $inst] cell_left cell_bottom cell_right cell_top
    lassign $keep_out left bottom right top
    if {$cell_left < $right && $cell_right > $left && $cell_bottom < $top && $cell_top > $bottom} {
        incr intruders
    }
}
verdict pll_keep_out [expr {$placement_blocked && $layers_blocked && $intruders == 0}] \
    "placement blockage $placement_blocked, M1 to M5 blocked [lsort -unique $routing_blocked], $intruders cells in the halo"

# VDDPLL reaches the PLL alone
set pll_loads [lmap term [[$block findNet VDDPLL] getITerms] {[$term getInst] getName}]
verdict vddpll [expr {$pll_loads eq {u_pll}}] "VDDPLL joins [llength $pll_loads] instance pins: $pll_loads"

# Mask SRAM in the spine
lassign [box [dict get $macros u_mask_sram.u_macro]] left bottom right top
verdict mask_sram [expr {$left >= $spine_left && $right <= $spine_right}] [format "at (%.1f, %.1f)" $left $bottom]

# A third of M7 reserved in bands, outside the spine
set bands {}
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} continue
    lassign [box $obstruction] left bottom right top
    if {$top - $bottom < 0.9 * $die_height} continue
    lappend bands [list $left $right]
}
set reserved 0.0
set in_spine 0
set reach 0.0
foreach band [lsort -real -index 0 $bands] {
    lassign $band left right
    set left [expr {max($left, $reach)}]
    if {$right > $left} {
        set reserved [expr {$reserved + $right - $left}]
        set reach $right
    }
    if {$left < $spine_right && $right > $spine_left} {
        set in_spine 1
    }
}
verdict m7_bands [expr {$reserved >= $die_width / 3 - 0.5 && !$in_spine}] \
    [format "%d bands over %.1f um of %.1f um, spine free %s" [llength $bands] $reserved $die_width [expr {!$in_spine}]]

# Pins by edge
set plan {north {net_clk net_rst_n ld_* rs_*} west {tr_*} south {ref_clk reg_clk core_rst_n reg_rst_n reg_* test_mode scan_*}}
set misplaced 0
set high 0
set pins 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {edge patterns} $plan {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]] && $side eq ""} {
                set side $edge
            }
        }
    }
    foreach edge [pin_edge $term] {
        lassign $edge found x y layer
        incr pins
        if {$found ne $side} {
            incr misplaced
            puts "  [$term getName] is on the $found edge, planned $side"
        }
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 7} {
            incr high
        }
    }
}
verdict pin_side [expr {$misplaced == 0}] "$pins pins, $misplaced on another edge than planned"

# Routing and supply layers
set supply_pins {}
foreach net {VDD VSS VDDPLL} {
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach shape [$pin getBoxes] {
            lappend supply_pins [[$shape getTechLayer] getName]
        }
    }
}
set top_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
verdict layers [expr {$high == 0 && $top_layer eq "M7" && [lsort -unique $supply_pins] eq "M9"}] \
    "signal layer limit $top_layer, $high pins above M7, supply pins on [lsort -unique $supply_pins]"

set scan_indices {8 9 10 11}
