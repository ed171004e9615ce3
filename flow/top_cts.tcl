# Top clock tree
# The slices bring their own tree, about 300 ps deep, so the tree builder would hold every top register back to
# match them, and its delay chains left the gated registers 500 ps apart from the rest. The slices are taken off
# the tree here and fed from an early tap instead: a buffer at the clock mux and one at each slice's clock pin.
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    set block [ord::get_db_block]

    # Take the slices' clock pins off the core clock net
    set slice_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "scu_slice"} continue
        set iterm [$inst findITerm core_clk]
        set root [$iterm getNet]
        lappend slice_pins $iterm
        $iterm disconnect
    }
    build_clock_tree {*}$args

    # Upsize the clock mux, which synthesis mapped to the smallest AND-OR gate
    set mux [[lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]

    # Delay the top's tree by the slices' own insertion delay
    # The slices' registers are clocked about 300 ps below their pins and the taps reach the pins about 90 ps
    # after the mux, so the top's tree starts 210 ps later, behind ten BUFx12 of about 21 ps each.
    set tree_roots [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set location [$mux getLocation]
    set input $root
    for {set stage 0} {$stage < 10} {incr stage} {
        set output [odb::dbNet_create $block clknet_delay_$stage]
        $output setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_delay_$stage]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set input $output
    }
    foreach iterm $tree_roots {
        $iterm connect $input
        puts "cts: [[$iterm getInst] getName] behind ten delay buffers"
    }

    # Drive the tap from the clock mux's output, then one buffer beside each slice's clock pin
    set tap_net [odb::dbNet_create $block clock_tap_slices]
    $tap_net setSigType CLOCK
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clock_tap_root]
    [$driver findITerm A] connect $root
    [$driver findITerm Y] connect $tap_net
    set mux_box [[lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getBBox]
    $driver setLocation [$mux_box xMin] [$mux_box yMin]
    $driver setPlacementStatus PLACED
    foreach iterm $slice_pins {
        set name [[$iterm getInst] getName]
        set leaf [odb::dbNet_create $block clock_tap_$name]
        $leaf setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clock_tap_buffer_$name]
        [$buffer findITerm A] connect $tap_net
        [$buffer findITerm Y] connect $leaf
        $iterm connect $leaf
        set box [$iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "cts: $name/core_clk on its own tap buffer"
    }
    global_connect
    detailed_placement
}

# Mirror cells in an order fixed by name
# The tool's optimize_mirroring gave two results from the same database at the same thread count, with two
# connected cells mirrored the other way. This pass keeps its rule, the largest net boxes first, and breaks every
# tie by net and cell name, so that it repeats.
proc optimize_mirroring {} {
    set block [ord::get_db_block]

    # Read the pins of every signal net
    set hpwl_before 0
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set pin_x($iterm) $x
            set pin_y($iterm) $y
            lappend pins $iterm
            lappend ys $y
            lappend cell_nets([[$iterm getInst] getName]) $net
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set pin_x($bterm) [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend pins $bterm
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$pins eq ""} continue
        set net_pins($net) $pins
        set xs [lmap pin $pins {set pin_x($pin)}]
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$ys]]
        set length [expr {[lindex $box 1] - [lindex $box 0] + [lindex $box 3] - [lindex $box 2]}]
        incr hpwl_before $length
        lappend boxes [list $length [$net getName] $net $box]
    }

    # List the cells with a pin on the edge of a net's box, largest boxes first
    set candidates {}
    foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $boxes]] {
        lassign $entry length name net box
        lassign $box x_min x_max y_min y_max
        set cells {}
        foreach pin $net_pins($net) {
            if {![info exists pin_y($pin)]} continue
            if {$pin_x($pin) == $x_min || $pin_x($pin) == $x_max || $pin_y($pin) == $y_min || $pin_y($pin) == $y_max} {
                lappend cells [[$pin getInst] getName]
            }
        }
        foreach cell [lsort -unique $cells] {
            if {![info exists listed($cell)]} {
                set listed($cell) 1
                lappend candidates $cell
            }
        }
    }

    # Flip each candidate and keep the flip where its nets get shorter
    # A flip about the cell's vertical axis moves no pin in y, so only the nets' x spans are compared.
    set mirrored 0
    set gain 0
    foreach cell $candidates {
        set inst [$block findInst $cell]
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] ne "PLACED" || ![$master isCore] || ![$master getSymmetryY]} continue
        set nets [lsort -unique $cell_nets($cell)]
        set before 0
        foreach net $nets {
            set xs [lmap pin $net_pins($net) {set pin_x($pin)}]
            incr before [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        }
        set orient [$inst getOrient]
        set saved {}
        foreach iterm [$inst getITerms] {
            if {[info exists pin_x($iterm)]} {
                lappend saved $iterm $pin_x($iterm)
            }
        }
        $inst setLocationOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        foreach {iterm x} $saved {
            set pin_x($iterm) [lindex [$iterm getAvgXY] 1]
        }
        set after 0
        foreach net $nets {
            set xs [lmap pin $net_pins($net) {set pin_x($pin)}]
            incr after [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        }
        if {$after < $before} {
            incr mirrored
            incr gain [expr {$before - $after}]
        } else {
            $inst setLocationOrient $orient
            foreach {iterm x} $saved {
                set pin_x($iterm) $x
            }
        }
    }
    puts [format "cts: %d cells mirrored, HPWL %.1f um before, %.1f um after" $mirrored \
        [ord::dbu_to_microns $hpwl_before] [ord::dbu_to_microns [expr {$hpwl_before - $gain}]]]
}

source flow/cts.tcl
