# Test ECO: version field 0x05
# Each version bit whose value differs moves its loads to the bit's other tie cell. Bit 2 instead takes a spare
# inverter of the tie that drives it now, so that the ECO connects a spare gate as a real fix would.
set block [ord::get_db_block]
set version 0x05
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

# Take the free spare inverter nearest a point
# A spare is free while every input is on its group's tie net.
proc take_inverter {anchor} {
    set block [ord::get_db_block]
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+_\d+)_inv\d+$} [$inst getName] -> group]} continue
        set low_net [$block findNet ${group}_low_net]
        if {[[$inst findITerm A] getNet] ne $low_net} continue
        lassign [center $inst] x y
        set gap [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco: no free spare inverter left"
    }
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

# Set each bit
foreach bit {0 1 2 3 4 5 6 7} {
    set prefix "u_reg_if.g_version\\\[$bit\\\].u_bit"
    set cells [dict create]
    set loads [dict create]
    foreach {side pin} {high H low L} {
        set cell [$block findInst $prefix.u_$side]
        if {$cell eq "NULL"} {
            error "eco: version bit $bit has no cell $prefix.u_$side"
        }
        dict set cells $side $cell
        set net [[$cell findITerm $pin] getNet]
        dict set loads $side {}
        if {$net ne "NULL"} {
            dict set loads $side [loads $net]
        }
    }
    set high_count [llength [dict get $loads high]]
    set low_count [llength [dict get $loads low]]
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
    set moved [dict get $loads $present]
    set source [[lindex $moved 0] getNet]
    foreach side {high low} {
        [dict get $cells $side] setDoNotTouch 0
    }
    $source setDoNotTouch 0

    # Drive the loads from a spare inverter of the present tie, or from the other tie
    if {$bit in $inverted_bits} {
        set inverter [take_inverter [center [dict get $cells $present]]]
        $inverter setDoNotTouch 0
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

# List the touched nets for the router
puts "eco: version field set to [format 0x%02X $version]"
puts "eco: [llength $touched] nets change connections"
set file [open $::env(ECO_TOUCHED_NETS) w]
puts $file [join $touched \n]
close $file
