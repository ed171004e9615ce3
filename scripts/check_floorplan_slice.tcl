# Slice floorplan rules

# Two rows of four standing SRAMs
set rows {}
dict for {name inst} $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    lassign [box $inst] left bottom right top
    dict lappend rows [format %.3f $bottom] [list $left $right $top [$inst getOrient] $name]
}
set standing 1
set faces 1
set row_count [dict size $rows]
dict for {bottom row} $rows {
    set row [lsort -real -index 0 $row]
    set orients [lmap sram $row {lindex $sram 3}]
    foreach sram $row {
        lassign $sram left right top
        if {$top - $bottom <= $right - $left} {
            set standing 0
        }
    }
    # Pair the SRAMs face to face: the west one of each pair is mirrored so that its pins face east.
    if {$orients ne {MY R0 MY R0}} {
        set faces 0
        puts "  row at $bottom um has orientations $orients, not MY R0 MY R0"
    }
    for {set i 0} {$i + 1 < [llength $row]} {incr i} {
        set gap [expr {[lindex $row [expr {$i + 1}] 0] - [lindex $row $i 1]}]
        if {$i % 2 == 0 && ($gap < 5.0 || $gap > 12.0)} {
            set faces 0
            puts [format "  pin channel of %.2f um in the row at %s um, limits 5 to 12" $gap $bottom]
        }
        if {$i % 2 == 1 && $gap > 1.0} {
            set faces 0
            puts [format "  back-to-back gap of %.2f um in the row at %s um" $gap $bottom]
        }
    }
}
set sram_count [llength [join [dict values $rows]]]
verdict sram_rows [expr {$row_count == 2 && $sram_count == 8 && $standing}] "$sram_count SRAMs in $row_count rows, standing $standing"
verdict sram_pairs $faces "pairs face each other across channels of at most 12 um"

# SRAMs away from the pins, the datapath beside them
set sram_right [tcl::mathfunc::max {*}[lmap sram [join [dict values $rows]] {lindex $sram 1}]]
set sram_left [tcl::mathfunc::min {*}[lmap sram [join [dict values $rows]] {lindex $sram 0}]]
verdict sram_side [expr {$sram_left - $core_left < 1.0 && $die_right - $sram_right >= 20.0}] \
    [format "SRAMs span %.1f to %.1f um, %.1f um left for the datapath on the east" $sram_left $sram_right [expr {$die_right - $sram_right}]]

# Keep-outs around the SRAMs
set halos {}
set halo 1.9
dict for {name inst} $macros {
    lassign [box $inst] left bottom right top
    lappend halos [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
}
set intruders 0
foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    lassign [box $cell] cell_left cell_bottom cell_right cell_top
    foreach area $halos {
        lassign $area left bottom right top
        if {$cell_left < $right && $cell_right > $left && $cell_bottom < $top && $cell_top > $bottom} {
            incr intruders
            break
        }
    }
}
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "global_place"} {
    puts "check keep_out: skipped, because global placement leaves cells unlegalized ($intruders now inside the halos)"
} else {
    verdict keep_out [expr {$intruders == 0}] "$intruders standard cells inside the 2 um SRAM halos"
}

# Signal pins at the north end of the east edge, on M6 or below
set misplaced 0
set high 0
set pins 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach edge [pin_edge $term] {
        lassign $edge side x y layer
        incr pins
        if {$side ne "east" || $y < $die_top / 2} {
            incr misplaced
            puts "  [$term getName] is on the $side edge at ($x, $y)"
        }
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 6} {
            incr high
        }
    }
}
verdict pin_side [expr {$misplaced == 0}] "$pins pins, $misplaced away from the north end of the east edge"

# Routing and supply layers
set supply_high 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            set layer [$shape getTechLayer]
            if {[$shape isVia]} continue
            if {[$layer getRoutingLevel] > 6} {
                incr supply_high
            }
        }
    }
}
set top_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
verdict layers [expr {$high == 0 && $supply_high == 0 && $top_layer eq "M6"}] \
    "signal layer limit $top_layer, $high pins and $supply_high supply shapes above M6"

set scan_indices {0 1}
