# Clock gate placement

# List the clock gates that synthesis inserted
proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
            lappend gates $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Split register clock pins into groups that each span at most a given size
# Each split cuts the longer side of the group's box at its median, so the result repeats. A group of over 64 is
# split too, so that every copy drives a like load, and no split leaves fewer than 8, since a gate with one or two
# registers has no tree below it and would clock them early.
proc split_registers {pins limit {smallest 8} {largest 64}} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $pins]
    if {$count < 2 * $smallest || (max($width, $height) <= $limit && $count <= $largest)} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach pin $pins {
        set location [[$pin getInst] getLocation]
        lappend keyed [list [lindex $location $axis] [[$pin getInst] getName] $pin]
    }
    set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $limit $smallest $largest] \
        [split_registers [lrange $sorted $half end] $limit $smallest $largest]]
}

# Move a cell to the centre of the pins it drives
proc place_at_centre {inst pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set count [llength $pins]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

# Clone each gate whose registers span more than the limit, one copy a cluster, and centre every gate
# The copies take the same clock, enable and test enable, so the netlist stays equivalent.
proc place_clock_gates {limit_um} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $limit_um]
    set gates 0
    set copies 0
    foreach gate [clock_gates] {
        incr gates
        set output [[$gate findITerm GCLK] getNet]
        set pins {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            }
        }
        set groups [split_registers $pins $limit]
        place_at_centre $gate [lindex $groups 0]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
            set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
            if {$copy eq "NULL" || $net eq "NULL"} {
                error "clock_gates: [$gate getName] has a copy $index already"
            }
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach pin $group {
                $pin disconnect
                $pin connect $net
            }
            place_at_centre $copy $group
            incr copies
        }
        if {[llength $groups] > 1} {
            puts [format "clock_gates: %s split into %d copies for %d registers" [$gate getName] [llength $groups] \
                [llength $pins]]
        }
    }
    puts "clock_gates: $gates gates, $copies copies added"
}

# Time enable paths as if each gate's own tree were built
# The gate's clock pin is early by its tree's delay, and its output pin starts again at zero, so the registers
# behind it stay ideal. This holds for placement only: the committed constraints never carry it.
proc estimate_gate_latency {estimate_ps} {
    foreach gate [clock_gates] {
        set name [$gate getName]
        set_clock_latency [expr {-$estimate_ps}] [get_pins "$name/CLK"]
        set_clock_latency 0 [get_pins "$name/GCLK"]
    }
}

# Report the worst enable path and the worst path into a gated register
proc report_gate_paths {report} {
    set enables {}
    set registers {}
    foreach gate [clock_gates] {
        lappend enables [get_pins "[$gate getName]/ENA"]
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend registers [get_pins "[[$iterm getInst] getName]/D"]
            }
        }
    }
    foreach {title pins} [list "Worst enable path" $enables "Worst path into a gated register" $registers] {
        sta::redirect_string_begin
        report_checks -path_delay max -to $pins -format full_clock_expanded -digits 1
        set text [sta::redirect_string_end]
        set stream [open $report a]
        puts $stream "\n$title\n$text"
        close $stream
        set found [lmap {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] {set slack}]
        if {![llength $found]} {
            error "place: no slack in the report of the [string tolower $title]"
        }
        lappend slacks [tcl::mathfunc::min {*}$found]
    }
    puts [format "place: worst enable path %.1f ps, worst path into a gated register %.1f ps" {*}$slacks]
}
