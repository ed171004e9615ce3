# Spare cells and revision cells

# Spare group mix
# Every group holds the same cells, so that an ECO finds each kind within one grid pitch of any logic. The tie-high
# cell is left open for an ECO that needs a constant one.
set spare_mix {
    flop  SDFHx1_ASAP7_75t_L  2
    nand  NAND2x1_ASAP7_75t_L 3
    nor   NOR2x1_ASAP7_75t_L  3
    inv   INVx2_ASAP7_75t_L   3
    buf   BUFx2_ASAP7_75t_L   2
    aoi   AOI22x1_ASAP7_75t_L 1
}
set spare_high TIEHIx1_ASAP7_75t_L
set spare_low TIELOx1_ASAP7_75t_L

# Find whether a group's box lies clear of every macro, its halo and every placement blockage
proc spare_box_clear {box keep_outs} {
    lassign $box x0 y0 x1 y1
    foreach keep_out $keep_outs {
        lassign $keep_out kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            return 0
        }
    }
    return 1
}

# Place spare groups on a grid over the standard-cell area
# Each group sits at a grid point on two rows, with every input on the group's tie-low cell and every output open.
# Logic cells and ties are dont_touch, so repair and the ECO rounds leave them as they are. The flip-flops are not,
# because the tree builder stops on a dont_touch flip-flop; their clock pins are on the tie net, so the tree never
# takes them as sinks.
proc place_spares {pitch halo} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set group_width [ord::microns_to_dbu 4.5]
    set group_height [expr {2 * $row_height}]
    set margin [ord::microns_to_dbu $halo]

    # Collect the keep-outs
    set keep_outs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Walk the grid from half a pitch inside the core's west edge and from the row above its south edge
    # The top's register port lies in the rows below the PLL's halo, so the grid starts there.
    set step [ord::microns_to_dbu $pitch]
    set groups 0
    set cells 0
    set row 0
    for {set y [expr {[$core yMin] + $row_height}]} {$y + $group_height < [$core yMax]} {incr y $step} {
        set column 0
        set y_row [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        for {set x [expr {[$core xMin] + $step / 2}]} {$x + $group_width < [$core xMax]} {incr x $step} {
            set box [list $x $y_row [expr {$x + $group_width}] [expr {$y_row + $group_height}]]
            if {[spare_box_clear $box $keep_outs]} {
                set prefix [format "spare_%02d_%02d" $row $column]
                incr cells [create_spare_group $prefix $x $y_row $row_height]
                incr groups
            }
            incr column
        }
        incr row
    }
    keep_spares
    puts [format "spares: %d groups of %d cells at a %.1f um pitch, %d cells" $groups [expr {$cells / max($groups, 1)}] $pitch $cells]
}

proc create_spare_group {prefix x y row_height} {
    global spare_mix spare_high spare_low
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Create the ties
    set low [odb::dbInst_create $block [$db findMaster $spare_low] ${prefix}_low]
    set high [odb::dbInst_create $block [$db findMaster $spare_high] ${prefix}_high]
    set low_net [odb::dbNet_create $block ${prefix}_low_net]
    [$low findITerm L] connect $low_net
    set members [list $low $high]

    # Create the logic and tie every input low
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            lappend members $inst
        }
    }

    # Lay the group out on two rows from its grid point
    set width [expr {[llength $members] / 2}]
    set cursor_x $x
    set index 0
    foreach inst $members {
        if {$index == $width} {
            set cursor_x $x
        }
        set row_y [expr {$index >= $width ? $y + $row_height : $y}]
        $inst setLocation $cursor_x $row_y
        $inst setPlacementStatus PLACED
        incr cursor_x [[$inst getMaster] getWidth]
        incr index
    }
    return [llength $members]
}

# Connect the spares' supplies, then keep the logic and ties as they are
# global_connect skips a dont_touch cell, so the supplies come first.
proc keep_spares {} {
    set block [ord::get_db_block]
    global_connect
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_low_net [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# Find whether a tie cell's output drives nothing
proc tie_open {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
}

# Place each open revision tie cell beside its connected twin
# A metal revision of a bit then moves one short connection between the two cells.
proc place_revision_cells {} {
    set block [ord::get_db_block]
    set pairs 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(.*\.u_bit)\.u_(high|low)$} $name -> bit side]} continue
        if {$side ne "high"} continue
        set low [$block findInst $bit.u_low]
        if {$low eq "NULL"} {
            error "spares: $bit.u_low is missing"
        }
        set high_open [tie_open [$inst findITerm H]]
        set low_open [tie_open [$low findITerm L]]
        if {$high_open == $low_open} {
            error "spares: $bit has [expr {$high_open ? {no} : {two}}] connected tie cells"
        }
        set fixed [expr {$high_open ? $low : $inst}]
        set open [expr {$high_open ? $inst : $low}]
        lassign [$fixed getLocation] x y
        $open setLocation [expr {$x + [[$fixed getMaster] getWidth]}] $y
        $open setPlacementStatus PLACED
        $inst setDoNotTouch 1
        $low setDoNotTouch 1
        set net [[$fixed findITerm [expr {$high_open ? "L" : "H"}]] getNet]
        $net setDoNotTouch 1
        incr pairs
    }
    puts "spares: $pairs revision bits with their tie cells side by side"
}
