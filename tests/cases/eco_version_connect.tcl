# Test ECO: version field 0x04 and a steady LOCK in STATUS
# Each version bit whose value differs moves its loads to the bit's other tie cell. Bit 2 instead takes a spare
# inverter of the tie that drives it now. STATUS.LOCK then reads lock_steady, a spare flip-flop that stores
# lock_seen and lock_seen_q through a spare NOR of their inverses.
set block [ord::get_db_block]
set version 0x04
set inverted_bits {2}
set touched {}

proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getName] ni $touched} {
        lappend touched [$net getName]
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# List the input pins on a net
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Find the one flip-flop of an RTL register
proc find_register {name} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] flip-flops build $name"
    }
    return [lindex $found 0]
}

# Take the free spare of a kind nearest a point
# A spare is free while every input is on its group's tie net.
proc take {kind anchor} {
    set block [ord::get_db_block]
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp "^(spare_\\d+_\\d+)_${kind}\\d+\$" [$inst getName] -> group]} continue
        set low_net [$block findNet ${group}_low_net]
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $low_net} {
                set free 0
            }
        }
        if {!$free} continue
        set gap [distance [center $inst] $anchor]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind left"
    }
    $best setDoNotTouch 0
    return $best
}

# Move an input pin to another net
proc attach {iterm net} {
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Walk a clock net up through buffers and inverters to its port, or return nothing behind a clock gate
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        if {![string match BUF* [[$driver getMaster] getName]] && ![string match INV* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# List the flip-flops that a net reaches through logic, as INSTANCE/PIN
proc reached {net {depth 0}} {
    set found {}
    if {$depth > 8} {
        return $found
    }
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[reached [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# Set each version bit
foreach bit {0 1 2 3 4 5 6 7} {
    set prefix "u_reg_if.g_version\\\[$bit\\\].u_bit"
    set cells [dict create]
    set bit_loads [dict create]
    foreach {side pin} {high H low L} {
        set cell [$block findInst $prefix.u_$side]
        if {$cell eq "NULL"} {
            error "eco: version bit $bit has no cell $prefix.u_$side"
        }
        dict set cells $side $cell
        set net [[$cell findITerm $pin] getNet]
        dict set bit_loads $side {}
        if {$net ne "NULL"} {
            dict set bit_loads $side [loads $net]
        }
    }
    set high_count [llength [dict get $bit_loads high]]
    set low_count [llength [dict get $bit_loads low]]
    if {($high_count > 0 && $low_count > 0) || $high_count + $low_count == 0} {
        error "eco: version bit $bit has $high_count loads on its tie-high and $low_count on its tie-low"
    }
    set value [expr {$high_count > 0}]
    set wanted [expr {($version >> $bit) & 1}]
    if {$value == $wanted} {
        continue
    }
    if {$value} {
        lassign {high low} present other
    } else {
        lassign {low high} present other
    }
    set moved [dict get $bit_loads $present]
    set source [[lindex $moved 0] getNet]
    foreach side {high low} {
        [dict get $cells $side] setDoNotTouch 0
    }
    $source setDoNotTouch 0

    # Drive the loads from a spare inverter of the present tie, or from the other tie
    if {$bit in $inverted_bits} {
        set inverter [take inv [center [dict get $cells $present]]]
        set target [odb::dbNet_create $block eco_version_bit_$bit]
        [$inverter findITerm Y] connect $target
        attach [$inverter findITerm A] $source
        puts "eco: version bit $bit is inverted by [$inverter getName] from [$source getName]"
    } else {
        set cell [dict get $cells $other]
        set pin [expr {$other eq "high" ? "H" : "L"}]
        set target [[$cell findITerm $pin] getNet]
        if {$target eq "NULL"} {
            set target [odb::dbNet_create $block $prefix.$other]
            [$cell findITerm $pin] connect $target
        }
        $target setDoNotTouch 0
    }
    foreach iterm $moved {
        attach $iterm $target
    }
    puts "eco: version bit $bit moves from [$source getName] to [$target getName], loads: [llength $moved]"
}

# Find the sources of lock_steady
# Every register of the base has QN only, so each source is read as its inverse.
set lock_seen [find_register u_reg_if.lock_seen]
set lock_seen_q [find_register u_reg_if.lock_seen_q]
set lock_seen_n [[$lock_seen findITerm QN] getNet]
set lock_seen_q_n [[$lock_seen_q findITerm QN] getNet]
set rdata [find_register {reg_rdata\[16\]}]

# Find the read path of STATUS.LOCK: the pin that reaches reg_rdata[16] alone, on lock_seen's inverse or on an
# inverter of it
# A read pin on the inverse moves to the new flip-flop's QN, one behind an inverter to lock_steady itself.
set read_pins {}
set candidates {}
foreach iterm [loads $lock_seen_n] {
    lappend candidates $iterm inverse
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
        foreach load [loads [[$inst findITerm Y] getNet]] {
            lappend candidates $load true
        }
    }
}
foreach {iterm polarity} $candidates {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [string match INV* [[$inst getMaster] getName]]} continue
    set ends {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
            lappend ends {*}[reached [$output getNet]]
        }
    }
    if {[lsort -unique $ends] eq [list "[$rdata getName]/D"]} {
        lappend read_pins $iterm $polarity
    }
}
if {[llength $read_pins] != 2} {
    error "eco: [expr {[llength $read_pins] / 2}] pins on [$lock_seen_n getName] reach [$rdata getName] alone, one expected"
}
lassign $read_pins read_pin read_polarity
puts "eco: STATUS.LOCK is read by [[$read_pin getInst] getName]/[[$read_pin getMTerm] getName]"

# Take the flip-flop between the sources and the read path, and its gates beside it
set anchor [list [expr {([lindex [center $lock_seen] 0] + [lindex [center $lock_seen_q] 0] + [lindex [center [$read_pin getInst]] 0]) / 3}] \
    [expr {([lindex [center $lock_seen] 1] + [lindex [center $lock_seen_q] 1] + [lindex [center [$read_pin getInst]] 1]) / 3}]]
set flop [take flop $anchor]
set nor [take nor [center $flop]]
set value [take inv [center $flop]]

# Build lock_steady
# The flip-flop stores lock_seen and lock_seen_q, as synthesis builds the register, and an inverter after QN gives
# the value a net named after it.
set next [odb::dbNet_create $block eco_lock_steady_d]
[$nor findITerm Y] connect $next
touch $next
attach [$nor findITerm A] $lock_seen_n
attach [$nor findITerm B] $lock_seen_q_n
attach [$flop findITerm D] $next
set inverse [odb::dbNet_create $block eco_lock_steady_n]
[$flop findITerm QN] connect $inverse
touch $inverse
set named [odb::dbNet_create $block u_reg_if.lock_steady]
[$value findITerm Y] connect $named
touch $named
attach [$value findITerm A] $inverse
puts "eco: register u_reg_if.lock_steady is [$flop getName], next state from [$nor getName], value from [$value getName]"

# Clock the flip-flop and enable its scan as the nearest flip-flop of reg_clk's tree
set port_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [clock_root $clock] eq "reg_clk"} {
        lappend port_flops $inst
    }
}
set nearest ""
foreach other $port_flops {
    set gap [distance [center $other] [center $flop]]
    if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $other
        set nearest_gap $gap
    }
}
attach [$flop findITerm CLK] [[$nearest findITerm CLK] getNet]
attach [$flop findITerm SE] [[$nearest findITerm SE] getNet]
puts "eco: lock_steady is clocked with [$nearest getName] on [[[$nearest findITerm CLK] getNet] getName]"

# Stitch it into the register clock's chain at the link nearest it
# The link's SI connection is cut, and the chain runs through the new flip-flop there.
set link ""
foreach other $port_flops {
    set net [[$other findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [lsearch -exact $port_flops $driver] < 0} continue
    set gap [distance [center $other] [center $flop]]
    if {$link eq "" || $gap < $link_gap} {
        set link $other
        set link_gap $gap
    }
}
if {$link eq ""} {
    error "eco: no chain link between reg_clk flip-flops for lock_steady"
}
set chain [[$link findITerm SI] getNet]
attach [$flop findITerm SI] $chain
attach [$link findITerm SI] $inverse
puts "eco: lock_steady enters chain 11 between [$chain getName] and [$link getName]"

# Read STATUS.LOCK from lock_steady in the read pin's polarity
set source [expr {$read_polarity eq "inverse" ? $inverse : $named}]
set old_net [$read_pin getNet]
attach $read_pin $source
puts "eco: [[$read_pin getInst] getName]/[[$read_pin getMTerm] getName] moves from [$old_net getName] to [$source getName]"

# List the touched nets for the router
puts "eco: version field set to [format 0x%02X $version]"
puts "eco: [llength $touched] nets change connections"
set file [open $::env(ECO_TOUCHED_NETS) w]
puts $file [join $touched \n]
close $file
