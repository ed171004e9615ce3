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
    # after the mux, so the top's registers must be 210 ps later than its tree alone would put them. The clock
    # gates' stage gives part of that, and BUFx12 of about 21 ps each give the rest.
    set tree_roots [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set location [$mux getLocation]
    set input $root
    for {set stage 0} {$stage < $::env(CLOCK_DELAY_STAGES)} {incr stage} {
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
        puts "cts: [[$iterm getInst] getName] behind $::env(CLOCK_DELAY_STAGES) delay buffers"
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

# Latency of a clock at each register's clock pin at one corner, in ps, grouped by the net that clocks it
# Both corners are loaded here, so each arrival is taken from the paths of the named corner only.
proc leaf_latencies {clock_name corner} {
    sta::worst_slack_cmd max
    set leaves [dict create]
    set clock [sta::find_clock $clock_name]
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ $corner \\S+ $clock_name \\^ \\(clock prop\\)" [$path tag]]} {
                    lappend times [expr {([$path arrival] - [$clock time rise]) * 1e12}]
                }
            }
            $paths finish
        }
        if {![llength $times]} continue
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves [$net getName] [list $pin [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
    }
    return $leaves
}

# Tell whether a clock net lies below a clock gate, through buffers and inverters
proc behind_gate {net} {
    while 1 {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Delay the early leaves of each clock to its gated registers' mean
# The tree builder balances the gated branches among themselves but leaves the ungated registers, and the gates'
# own small groups, one gate delay early. Each round measures every leaf at the slow corner and puts one more buffer
# between each leaf net that is still early by more than the threshold and its registers, so that a gate or a
# buffer on the same net keeps its own delay. The aim is fixed in the first round.
proc balance_clock_leaves {threshold_ps rounds} {
    set block [ord::get_db_block]
    set master BUFx4_ASAP7_75t_SL
    set added 0
    set targets [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set inserted 0
        foreach clock_name {core_clk net_clk reg_clk} {
            set leaves [leaf_latencies $clock_name SS]
            if {![dict size $leaves]} {
                error "cts: no register latency found for $clock_name"
            }

            # Aim at the registers' mean behind gates, or at all registers' where the clock has no gate
            if {![dict exists $targets $clock_name]} {
                set gated {}
                set all {}
                dict for {net_name registers} $leaves {
                    set times [lmap entry $registers {lindex $entry 1}]
                    lappend all {*}$times
                    if {[behind_gate [$block findNet $net_name]]} {
                        lappend gated {*}$times
                    }
                }
                dict set targets $clock_name [mean [expr {[llength $gated] ? $gated : $all}]]
            }
            set target [dict get $targets $clock_name]

            # Add one buffer ahead of the registers of each early leaf
            set early 0
            set worst 0.0
            dict for {net_name registers} $leaves {
                set lack [expr {$target - [mean [lmap entry $registers {lindex $entry 1}]]}]
                set worst [expr {max($worst, $lack)}]
                if {$lack <= $threshold_ps} continue
                set pins [lmap entry $registers {lindex $entry 0}]
                insert_buffer -buffer_cell $master -load_pins $pins -buffer_name "clkbuf_balance_$added" \
                    -net_name "clknet_balance_$added"
                set inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
                [[$inst findITerm CLK] getNet] setSigType CLOCK
                incr added
                incr inserted
                incr early
            }
            puts [format "cts: balance round %d, %s aimed at %.1f ps at SS, %d leaves early by up to %.1f ps" $round \
                $clock_name $target $early $worst]
        }
        if {$inserted == 0} break
        detailed_placement
    }
    puts "cts: $added delay buffers ahead of early leaves"
    estimate_parasitics -placement
}

# Balance the leaves once the tree is timed, ahead of the first repair
rename repair_design repair_design_unbalanced
proc repair_design {args} {
    balance_clock_leaves $::env(CLOCK_BALANCE_THRESHOLD) 6
    rename repair_design {}
    rename repair_design_unbalanced repair_design
    repair_design {*}$args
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
