# Top with four PLL faults
# The PLL check must fail on each: a cell in the halo, M3 and M4 shapes over the PLL, a cell's supply pin on VDDPLL,
# and a VSS shape across a VDDPLL strap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pll [[$block findInst u_pll] getBBox]
set vddpll [$block findNet VDDPLL]
set vss [$block findNet VSS]

# Move a buffer 5 um west of the PLL, into its halo
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set buffer $inst
        break
    }
}
$buffer setLocation [expr {[$pll xMin] - 5 * $dbu}] [expr {[$pll yMin] + 5 * $dbu}]
$buffer setPlacementStatus PLACED

# Route a signal across the PLL on M3, ending in a via up to M4
set wire [odb::dbWire_create [$block findNet pll_en]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {[$pll xMin] + 2 * $dbu}] [expr {[$pll yMin] + 10 * $dbu}]
$encoder addPoint [expr {[$pll xMax] - 2 * $dbu}] [expr {[$pll yMin] + 10 * $dbu}]
$encoder addTechVia [$tech findVia VIA34]
$encoder end

# Run a VSS strap on M4 through the halo south of the PLL
set strap [odb::dbSWire_create $vss ROUTED]
odb::dbSBox_create $strap [$tech findLayer M4] [expr {[$pll xMin] - 8 * $dbu}] [expr {[$pll yMin] - 5 * $dbu}] \
    [expr {[$pll xMax] + 8 * $dbu}] [expr {[$pll yMin] - 5 * $dbu + 144}] STRIPE

# Tie the supply pin of a tap cell to VDDPLL
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set term [$inst findITerm VDD]
        $term disconnect
        $term connect $vddpll
        break
    }
}

# Lay a VSS shape across the first VDDPLL strap on M7
foreach wire [$vddpll getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box xMin] >= [$pll xMin] && [$box xMax] <= [$pll xMax]} {
            set target $box
            break
        }
    }
}
odb::dbSBox_create $strap [$tech findLayer M7] [expr {[$target xMin] - $dbu}] [expr {([$target yMin] + [$target yMax]) / 2}] \
    [expr {[$target xMax] + $dbu}] [expr {([$target yMin] + [$target yMax]) / 2 + 544}] STRIPE
