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
