# VDDPLL grid of thin straps
# The VDDPLL drop check must fail once the PLL's M7 to M9 straps are cut down to 0.064 um, a tenth of the narrowest.
set block [ord::get_db_block]
set width [expr {round(0.064 * [$block getDbUnitsPerMicron])}]

# Replace every VDDPLL strap on M7, M8 and M9 by a thin one along its centre line
foreach wire [[$block findNet VDDPLL] getSWires] {
    set straps {}
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M7 M8 M9}} continue
        lappend straps [list $box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
    }
    foreach strap $straps {
        lassign $strap box layer left bottom right top shape
        odb::dbSBox_destroy $box
        if {$right - $left > $top - $bottom} {
            set middle [expr {($bottom + $top) / 2}]
            set bottom [expr {$middle - $width / 2}]
            set top [expr {$bottom + $width}]
        } else {
            set middle [expr {($left + $right) / 2}]
            set left [expr {$middle - $width / 2}]
            set right [expr {$left + $width}]
        }
        odb::dbSBox_create $wire $layer $left $bottom $right $top $shape
    }
}

# Keep one via array on each of the PLL's M6 pin bars
# PSM needs every bar joined, since it cannot see the PLL's own connection between them.
set pll [[$block findInst u_pll] getBBox]
set kept {}
foreach wire [[$block findNet VDDPLL] getSWires] {
    set vias {}
    foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
        lassign [$box getViaXY] x y
        if {$x < [$pll xMin] || $x > [$pll xMax] || $y < [$pll yMin] || $y > [$pll yMax]} continue
        lappend vias [list $box $y]
    }
    foreach item $vias {
        lassign $item box y
        if {$y ni $kept} {
            lappend kept $y
            continue
        }
        odb::dbSBox_destroy $box
    }
}
