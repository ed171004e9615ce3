# Top global routing
# The PLL's M6 pin stubs stand across M6's direction, so an M6 wire that joins one forms an L, which M6's
# rectangle-only rule forbids (6 markers at pll_fbdiv[0] and the PLL's reference clock in the first routed top).
# M6 is blocked on either side of each stub, so the router reaches the pins on M7.
rename read_db read_database
proc read_db {args} {
    read_database {*}$args
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set side [ord::microns_to_dbu 0.5]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "scu_pll"} continue
        if {[$inst getOrient] ne "R0"} {
            error "global_route: [$inst getName] is not placed R0"
        }
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $m6} continue
                    set left [expr {$x + [$box xMin]}]
                    set right [expr {$x + [$box xMax]}]
                    set bottom [expr {$y + [$box yMin]}]
                    set top [expr {$y + [$box yMax]}]
                    odb::dbObstruction_create $block $m6 [expr {$left - $side}] $bottom $left $top
                    odb::dbObstruction_create $block $m6 $right $bottom [expr {$right + $side}] $top
                    incr count
                }
            }
        }
    }
    puts "global_route: M6 blocked beside $count PLL pin stubs"
}
source flow/global_route.tcl
