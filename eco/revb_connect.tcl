# Revision B: spare connections
# Sourced by scripts/eco_route.py on the base's final database. It connects spare cells for LOCK_LOST and the
# version change and lists the nets whose connections changed. No cell is created, removed, moved or resized.
set block [ord::get_db_block]
set touched {}

proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getName] ni $touched} {
        lappend touched [$net getName]
    }
}

proc find_register {prefix} {
    set block [ord::get_db_block]
    set prefix [string map {[ \\[ ] \\]} $prefix]
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$prefix\$" [$inst getName]] == 0 || [$inst getName] eq $prefix} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $prefix"
    }
    return [lindex $found 0]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Source registers
# Every register of the base has QN only, so each source is read as its inverse.
set sources {
    reg_state2  u_reg_if.reg_state[2]
    reg_state1  u_reg_if.reg_state[1]
    reg_state0  u_reg_if.reg_state[0]
    cmd_op2     u_reg_if.cmd_op[2]
    cmd_op1     u_reg_if.cmd_op[1]
    cmd_op0     u_reg_if.cmd_op[0]
    err_state   u_reg_if.core_status_q[4]
    addr5       u_reg_if.addr_q[5]
    addr4       u_reg_if.addr_q[4]
    addr3       u_reg_if.addr_q[3]
    addr2       u_reg_if.addr_q[2]
    addr1       u_reg_if.addr_q[1]
    addr0       u_reg_if.addr_q[0]
    write       u_reg_if.we_q
    lock_seen   u_reg_if.lock_seen
    en_active   pll_en_q
    reg_run     u_reset_ctrl.reg_rst_n_seen
}
set inverse [dict create]
set place [dict create]
set sum_x 0
set sum_y 0
foreach {key name} $sources {
    set inst [find_register $name]
    dict set inverse $key [[$inst findITerm QN] getNet]
    dict set place $key [center $inst]
    lassign [center $inst] x y
    puts [format "eco: source %s is %s at (%.1f, %.1f) um" $key [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr sum_x $x
    incr sum_y $y
}
set origin [list [expr {$sum_x / ([llength $sources] / 2)}] [expr {$sum_y / ([llength $sources] / 2)}]]
puts [format "eco: source registers centred at (%.1f, %.1f) um" [ord::dbu_to_microns [lindex $origin 0]] [ord::dbu_to_microns [lindex $origin 1]]]

# Free spares
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_(flop|nand|nor|inv|buf|aoi)\d+$} [$inst getName] -> group kind]} continue
    set low_net [$block findNet ${group}_low_net]
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low_net} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend free $kind $inst
    }
}

# Take the free spare of a kind nearest a point
proc take {kind anchor} {
    global free
    set best ""
    foreach inst [dict get $free $kind] {
        set gap [distance [center $inst] $anchor]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind left"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    $best setDoNotTouch 0
    return $best
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Move an input pin from its tie net to another net
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL" && [string match spare_*_low_net [$old getName]]} {
        $old setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Take the spares
# The register port's state lies north of the PLL's halo and its read data south of it. finish_n crosses on a
# buffer, because the NAND2 alone left 326 ps of slew at the read data register's AOI22 (320 ps allowed), and the
# gates at both ends of each crossing are taken next to the west channel, which a detour through the spine's
# middle lengthened by 40 um.
# Each new flip-flop stores its next state, as synthesis builds a register, and an inverter after QN gives
# lock_seen_q and lock_lost their value on a net that bears the RTL register's name. A flip-flop that stored the
# inverse would carry the name on QN itself, but the equivalence check pairs flip-flops by their stored state and
# would find no partner for it. No gate takes a tie-high, which leaves every group's tie-high open.
set gates {
    lock_seen        inv  {lock_seen}
    lock_seen_q_value inv {=lock_seen_q_n}
    lock_fall_n      nand {=lock_seen_q_value lock_seen}
    set              nor  {=lock_fall_n en_active}
    clear_a          nand {reg_state2 reg_state0}
    clear_b          nand {cmd_op1 err_state}
    clear_p          nor  {=clear_a =clear_b}
    clear_q          nor  {reg_state1 cmd_op2}
    clear_pq_n       nand {=clear_p =clear_q}
    clear            nor  {=clear_pq_n cmd_op0}
    held             nor  {=lock_lost_n =clear}
    set_or_held_n    nor  {=set =held}
    lock_lost_d      nor  {reg_run =set_or_held_n}
    lock_lost_value  inv  {=lock_lost_n}
    finish_s         nor  {reg_state1 reg_state0}
    finish_n         nand {=finish_s reg_state2}
    finish           inv  {=finish_n}
    finish_n_far     buf  {=finish_n}
    address_u        nor  {addr0 addr1}
    address_v        nand {addr2 addr3}
    address_w        nand {addr4 addr5}
    address_x        nor  {=address_v =address_w}
    address_n        nand {=address_u =address_x}
    write_or_status  nand {write =address_n}
    read_value_n     nand {=lock_lost_value =write_or_status}
    rdata_d          aoi  {=finish =read_value_n =finish_n_far =rdata_n}
    rdata_out        inv  {=rdata_n}
}
set named {lock_seen_q_value u_reg_if.lock_seen_q lock_lost_value u_reg_if.lock_lost}
set flops {
    lock_seen_q  =lock_seen    revb_lock_seen_q_n
    lock_lost    =lock_lost_d  revb_lock_lost_n
    rdata        =rdata_d      revb_rdata_n
}
set pins {inv {A} buf {A} nand {A B} nor {A B} aoi {A1 A2 B1 B2}}
# Each flip-flop is taken next to what it serves, and each gate next to its inputs
set port [[[$block findBTerm reg_rdata\[20\]] getBPins] getBBox]
set anchors [dict create \
    lock_seen_q [dict get $place lock_seen] \
    lock_lost [centroid [list [dict get $place reg_state0] [dict get $place en_active] [dict get $place reg_run]]] \
    rdata [list [expr {([$port xMin] + [$port xMax]) / 2}] [expr {([$port yMin] + [$port yMax]) / 2}]]]
set cells [dict create]
set outputs [dict create]
foreach {name data output} $flops {
    set inst [take flop [dict get $anchors $name]]
    dict set cells $name $inst
    dict set place =${name}_n [center $inst]
    set net [odb::dbNet_create $block $output]
    [$inst findITerm QN] connect $net
    dict set outputs =${name}_n $net
    touch $net
}
set pll [[$block findInst u_pll] getBBox]
set halo [ord::microns_to_dbu 10.0]
set channel_north [list [expr {[$pll xMin] - $halo}] [expr {[$pll yMax] + $halo}]]
set channel_south [list [expr {[$pll xMin] - $halo}] [[$block getCoreArea] yMin]]
set crossings [dict create finish $channel_north finish_n_far $channel_north read_value_n $channel_south rdata_d $channel_south]
foreach {name kind inputs} $gates {
    set points {}
    foreach input $inputs {
        if {[dict exists $place $input]} {
            lappend points [dict get $place $input]
        }
    }
    set anchor [expr {[dict exists $crossings $name] ? [dict get $crossings $name] : [centroid $points]}]
    set inst [take $kind $anchor]
    dict set cells $name $inst
    dict set place =$name [center $inst]
    set net [odb::dbNet_create $block [expr {[dict exists $named $name] ? [dict get $named $name] : "revb_$name"}]]
    [$inst findITerm Y] connect $net
    dict set outputs =$name $net
    touch $net
}

# Wire the gates
proc signal {input} {
    global outputs inverse
    if {[dict exists $outputs $input]} {
        return [dict get $outputs $input]
    }
    return [dict get $inverse $input]
}

foreach {name kind inputs} $gates {
    set inst [dict get $cells $name]
    foreach pin [dict get $pins $kind] input $inputs {
        attach $inst $pin [signal $input]
    }
}

# Clock, scan enable and data of the new flip-flops
# Each takes the clock leaf and scan enable net of the nearest flip-flop on reg_clk's tree.
set port_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match clknet_*_reg_clk [$clock getName]]} {
        lappend port_flops $inst
    }
}
puts "eco: [llength $port_flops] flip-flops on reg_clk's tree"
foreach {name data output} $flops {
    set inst [dict get $cells $name]
    set best ""
    foreach other $port_flops {
        set gap [distance [center $other] [center $inst]]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    attach $inst CLK [[$best findITerm CLK] getNet]
    attach $inst SE [[$best findITerm SE] getNet]
    attach $inst D [signal $data]
    puts "eco: $name is [$inst getName], clocked with [$best getName] on [[[$best findITerm CLK] getNet] getName]"
}

# Stitch each new flip-flop into the register clock's chain at the link nearest it
# The link's SI connection is cut, and the chain runs through the new flip-flop there.
set used_links {}
foreach {name data output} $flops {
    set inst [dict get $cells $name]
    set best ""
    foreach other $port_flops {
        if {$other in $used_links} continue
        set net [[$other findITerm SI] getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [lsearch -exact $port_flops $driver] < 0} continue
        set gap [distance [center $other] [center $inst]]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no chain link between reg_clk flip-flops for $name"
    }
    lappend used_links $best
    set link [[$best findITerm SI] getNet]
    attach $inst SI $link
    attach $best SI [[$inst findITerm QN] getNet]
    puts "eco: $name enters chain 11 between [$link getName] and [$best getName]"
}

# Drive reg_rdata[20] from the new register's inverter in place of its tie cell
set port_net [[$block findBTerm reg_rdata\[20\]] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "eco: reg_rdata\[20\] is driven by [$tie getName], not a tie cell"
        }
        # Keep the M1 pad of the tie's old via on a net of the tie and a spare buffer's input
        # A net of the tie alone would hold a wire that joins nothing, on which extraction stops (tmg_conn). The
        # buffer's input only moves from one constant 0 to another.
        $iterm disconnect
        set free_net [odb::dbNet_create $block revb_free_[$tie getName]]
        $iterm connect $free_net
        touch $free_net
        set buffer [take buf [center $tie]]
        attach $buffer A $free_net
        puts "eco: [$tie getName] no longer drives reg_rdata\[20\], and its output goes to [$buffer getName]"
    }
}
set driver [dict get $cells rdata_out]
set old [[$driver findITerm Y] getNet]
[$driver findITerm Y] disconnect
odb::dbNet_destroy $old
set touched [lsearch -all -inline -not -exact $touched revb_rdata_out]
[$driver findITerm Y] connect $port_net
touch $port_net

# Move version bits 1 and 0 to their other tie cell
foreach {bit from to} {0 high low 1 low high} {
    set prefix "u_reg_if.g_version\\\[$bit\\\].u_bit"
    set source [$block findNet $prefix.$from]
    set target [$block findNet $prefix.$to]
    set cell [$block findInst $prefix.u_$to]
    $cell setDoNotTouch 0
    [$block findInst $prefix.u_$from] setDoNotTouch 0
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $prefix.$to]
        [$cell findITerm [expr {$to eq "high" ? "H" : "L"}]] connect $target
    }
    $source setDoNotTouch 0
    $target setDoNotTouch 0
    set moved 0
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $target
        incr moved
    }
    touch $source
    touch $target
    puts "eco: version bit $bit moves $moved loads from $prefix.u_$from to $prefix.u_$to"
}

# List the touched nets for the router
set used [lmap name [dict keys $cells] {[dict get $cells $name] getName}]
puts "eco: [llength $used] spares used: [join $used {, }]"
puts "eco: [llength $touched] nets change connections"
set file [open $::env(ECO_TOUCHED_NETS) w]
puts $file [join $touched \n]
close $file
