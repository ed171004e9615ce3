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

source flow/cts.tcl
