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
    puts [format "spares: %d groups of %d cells at a %.1f um pitch, %d cells" $groups [expr {$cells / max($groups, 1)}] $pitch $cells]
    place_reach_groups $pitch [expr {[info exists ::env(SPARE_ROWS)] && $::env(SPARE_ROWS)}]
    keep_spares
}

# Add groups for the logic that the grid leaves out of reach
# The grid's boxes don't fit the slice's channels between SRAMs or the top's strips beside the slices and the PLL's
# halo. A logic cell more than 24 um from every group's centre gets a group on three rows, 2.5 um wide, or on five
# rows, 1.6 um wide, where three don't fit, at the legal place that reaches the most such cells. The rows there are
# already cut 2 um clear of every macro. With rows set, every 2 um of the rows counts as a cell too, because the
# global route stage later buffers long wires in channels where placement put no logic.
proc place_reach_groups {pitch {rows 0}} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set reach [ord::microns_to_dbu 24.0]
    set bin [ord::microns_to_dbu 2.0]
    set shapes [list [list 3 [ord::microns_to_dbu 2.538]] [list 5 [ord::microns_to_dbu 1.566]]]
    set margin [ord::microns_to_dbu 0.3]

    # Collect the group centres and the row segments
    set centres {}
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+_\d+)_low$} [$inst getName] -> group]} {
            lassign [$inst getLocation] x y
            lappend centres [list [expr {$x + [ord::microns_to_dbu 2.25]}] [expr {$y + $row_height}]]
        }
    }
    set keep_outs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Bin the logic cells beyond reach
    set bins [dict create]
    set logic [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set box [$inst getBBox]
        lassign [reach_legal $segments [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $row_height] x y
        if {[reach_covered $centres $x $y $reach]} continue
        dict incr bins "[expr {$x / $bin}] [expr {$y / $bin}]"
        dict incr logic "[expr {$x / $bin}] [expr {$y / $bin}]"
    }
    set beyond [tcl::mathop::+ 0 {*}[dict values $logic]]

    # Bin the rows beyond reach, every seventh row and every 2 um
    set area 0
    if {$rows} {
        set index 0
        foreach y [lsort -integer [dict keys $segments]] {
            if {[incr index] % 7} continue
            foreach segment [dict get $segments $y] {
                lassign $segment x0 x1
                for {set x [expr {$x0 + $bin / 2}]} {$x < $x1} {incr x $bin} {
                    set centre_y [expr {$y + $row_height / 2}]
                    if {[reach_covered $centres $x $centre_y $reach]} continue
                    dict incr bins "[expr {$x / $bin}] [expr {$centre_y / $bin}]"
                    incr area
                }
            }
        }
    }

    # Reach the bins with groups on three rows, then what is left with groups on five
    set added {}
    foreach shape $shapes {
        lassign $shape group_rows group_width
        set unreached [dict create]

        # Find the legal place nearest each bin
        set candidates {}
        dict for {key count} $bins {
            lassign $key bx by
            set place [reach_place $segments $keep_outs [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}] \
                $reach $row_height $site_width $group_rows $group_width $margin]
            if {$place ne "" && $place ni $candidates} {
                lappend candidates $place
            }
        }

        # Take the southmost bin left, and of the places that reach it, the one that reaches the most cells
        # Bins count by their centres, so the reach is shortened by half a bin's diagonal.
        set bin_reach [expr {$reach - $bin}]
        while {[dict size $bins]} {
            lassign [lindex [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $bins]]] 0] first_x first_y
            set first_x [expr {$first_x * $bin + $bin / 2}]
            set first_y [expr {$first_y * $bin + $bin / 2}]
            set best ""
            set best_count 0
            foreach place $candidates {
                lassign $place x y
                set centre_x [expr {$x + $group_width / 2}]
                set centre_y [expr {$y + $group_rows * $row_height / 2}]
                if {abs($first_x - $centre_x) + abs($first_y - $centre_y) > $bin_reach} continue
                set count 0
                dict for {key cells} $bins {
                    lassign $key bx by
                    if {abs($bx * $bin + $bin / 2 - $centre_x) + abs($by * $bin + $bin / 2 - $centre_y) <= $bin_reach} {
                        incr count $cells
                    }
                }
                if {$count > $best_count} {
                    set best $place
                    set best_count $count
                }
            }
            if {$best eq ""} {
                set key "[expr {$first_x / $bin}] [expr {$first_y / $bin}]"
                dict set unreached $key [dict get $bins $key]
                dict unset bins $key
                continue
            }
            lassign $best x y
            set centre_x [expr {$x + $group_width / 2}]
            set centre_y [expr {$y + $group_rows * $row_height / 2}]
            foreach key [dict keys $bins] {
                lassign $key bx by
                if {abs($bx * $bin + $bin / 2 - $centre_x) + abs($by * $bin + $bin / 2 - $centre_y) <= $bin_reach} {
                    dict unset bins $key
                }
            }
            set candidates [lsearch -all -inline -not -exact $candidates $best]
            create_spare_group [reach_name $x $y $pitch $row_height] $x $y $row_height $group_rows
            lappend added $group_rows
        }
        set bins $unreached
    }

    # Name the logic left beyond reach
    set unreached [dict create]
    dict for {key cells} $bins {
        if {[dict exists $logic $key]} {
            dict set unreached $key [dict get $logic $key]
        }
    }
    set left [tcl::mathop::+ 0 {*}[dict values $unreached]]
    puts [format "spares: %d groups on 3 rows and %d on 5 for %d logic cells and %d row points beyond %.0f um of the grid, %d cells left beyond reach" \
        [llength [lsearch -all $added 3]] [llength [lsearch -all $added 5]] $beyond $area [ord::dbu_to_microns $reach] $left]
    dict for {key cells} $unreached {
        lassign $key bx by
        puts [format "spares: %d cells near (%.1f, %.1f) have no legal place for a group within reach" \
            $cells [ord::dbu_to_microns [expr {$bx * $bin + $bin / 2}]] [ord::dbu_to_microns [expr {$by * $bin + $bin / 2}]]]
    }
}

# Move a cell's centre to the nearest row segment, where legalization will put it
# Global placement leaves some cells over the SRAMs' edges.
proc reach_legal {segments x y row_height} {
    set best ""
    set best_distance ""
    foreach row_y [dict keys $segments] {
        if {abs($row_y - $y) > 10 * $row_height} continue
        foreach segment [dict get $segments $row_y] {
            lassign $segment x0 x1
            set legal_x [expr {max($x0, min($x, $x1))}]
            set distance [expr {abs($legal_x - $x) + abs($row_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $legal_x [expr {$row_y + $row_height / 2}]]
                set best_distance $distance
            }
        }
    }
    return [expr {$best eq "" ? [list $x [expr {$y + $row_height / 2}]] : $best}]
}

proc reach_covered {centres x y reach} {
    foreach centre $centres {
        lassign $centre cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# Find the legal place for a group of rows nearest a point, within reach of it
# A place lies on consecutive rows that all cover the box, with room for the end caps, and clear of every keep-out.
proc reach_place {segments keep_outs px py reach row_height site_width group_rows group_width margin} {
    set best ""
    set best_distance [expr {$reach + 1}]
    foreach y [lsort -integer [dict keys $segments]] {
        if {abs($y + $group_rows * $row_height / 2 - $py) > $reach} continue
        foreach segment [dict get $segments $y] {
            lassign $segment x0 x1
            set x [expr {max($x0 + $margin, min($px - $group_width / 2, $x1 - $margin - $group_width))}]
            set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $group_width > $x1 - $margin} continue
            set fits 1
            for {set row 1} {$row < $group_rows} {incr row} {
                set covered 0
                set row_y [expr {$y + $row * $row_height}]
                if {[dict exists $segments $row_y]} {
                    foreach other [dict get $segments $row_y] {
                        lassign $other ox0 ox1
                        if {$ox0 + $margin <= $x && $x + $group_width <= $ox1 - $margin} {
                            set covered 1
                        }
                    }
                }
                if {!$covered} {
                    set fits 0
                    break
                }
            }
            if {!$fits} continue
            if {![spare_box_clear [list $x $y [expr {$x + $group_width}] [expr {$y + $group_rows * $row_height}]] $keep_outs]} continue
            set distance [expr {abs($x + $group_width / 2 - $px) + abs($y + $group_rows * $row_height / 2 - $py)}]
            if {$distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Name a group by the grid point nearest it, or by the next free column of that row
proc reach_name {x y pitch row_height} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [ord::microns_to_dbu $pitch]
    set row [expr {int(round(double($y - [$core yMin] - $row_height) / $step))}]
    set column [expr {int(round(double($x - [$core xMin] - $step / 2) / $step))}]
    while {[$block findInst [format "spare_%02d_%02d_low" $row $column]] ne "NULL"} {
        incr column
    }
    return [format "spare_%02d_%02d" $row $column]
}

proc create_spare_group {prefix x y row_height {rows 2}} {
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
    if {$rows == 2} {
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

    # Or fill the rows widest cell first, each into the shortest row
    set ends [lrepeat $rows $x]
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
        set row [lsearch -exact $ends [tcl::mathfunc::min {*}$ends]]
        $inst setLocation [lindex $ends $row] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lset ends $row [expr {[lindex $ends $row] + [[$inst getMaster] getWidth]}]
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

# Place each revision bit's tie cells side by side, fixed, and keep the open cell's output reachable
# A metal revision of a bit then moves one short connection between the two cells. The open cell's output is a net
# of one pin, so the router gives it no access and may run held M2 over every track across it, as it did at version
# bit 0 in release 1.5. An M2 obstruction that the open cell owns keeps those tracks free until an ECO connects it.
proc place_revision_cells {} {
    set block [ord::get_db_block]
    set obstacles [revision_obstacles]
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

        # Put the pair on the free sites nearest the connected cell
        set width [[$fixed getMaster] getWidth]
        lassign [$fixed getLocation] x y
        lassign [revision_site $x $y [expr {2 * $width}] $obstacles] site_x site_y orient
        foreach cell [list $fixed $open] offset [list 0 $width] {
            $cell setOrient $orient
            $cell setLocation [expr {$site_x + $offset}] $site_y
            $cell setPlacementStatus FIRM
        }
        lappend obstacles [list $site_x $site_y [expr {$site_x + 2 * $width}] [expr {$site_y + [[$fixed getMaster] getHeight]}]]
        reserve_revision_access $open

        $inst setDoNotTouch 1
        $low setDoNotTouch 1
        set net [[$fixed findITerm [expr {$high_open ? "L" : "H"}]] getNet]
        $net setDoNotTouch 1
        incr pairs
    }
    puts "spares: $pairs revision bits with their tie cells side by side and the open cell's M2 reserved"
}

# Collect the boxes that a revision pair must not overlap: fixed cells, spares and placement blockages
proc revision_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Find the legal place for a pair nearest a point, searching five rows up and down and 40 sites either way
proc revision_site {x y width obstacles} {
    set block [ord::get_db_block]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set row_height [expr {[$box yMax] - $row_y}]
        if {abs($row_y - $y) > 5 * $row_height} continue
        set site_width [[$row getSite] getWidth]
        set start [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
        for {set step 0} {$step <= 80} {incr step} {
            set site_x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
            if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} continue
            set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            if {![spare_box_clear [list $site_x $row_y [expr {$site_x + $width}] [$box yMax]] $obstacles]} continue
            set best [list $distance $site_x $row_y [$row getOrient]]
        }
    }
    if {$best eq ""} {
        error "spares: no free sites for a revision pair near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return [lrange $best 1 end]
}

# Obstruct M2 over a tie cell's output, between the rails and within the cell
# The obstruction leaves one M2 spacing at the rails and two at the cell's west edge, where the connected twin's pin
# lies, and ends one spacing short of the east edge, so that the neighbours' pin access stays as it was.
proc reserve_revision_access {inst} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M2]
    set spacing [$layer getSpacing]
    set rail [expr {[$layer getWidth] / 2}]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] + 2 * $spacing}]
    set x2 [expr {[$box xMax] - $spacing}]
    set y1 [expr {[$box yMin] + $rail + $spacing}]
    set y2 [expr {[$box yMax] - $rail - $spacing}]
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2 $inst
}
