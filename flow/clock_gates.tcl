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
# Each split cuts the longer side of the group's box at its median, so the result repeats.
proc split_registers {pins limit} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $limit || [llength $pins] < 2} {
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
    return [concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_registers [lrange $sorted $half end] $limit]]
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
            set name "[$gate getName]_$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            set net [odb::dbNet_create $block "[$output getName]_$index"]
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
                lappend registers [get_cells [[$iterm getInst] getName]]
            }
        }
    }
    set data_pins [get_pins -of_objects $registers -filter "direction == input"]
    set stream [open $report a]
    puts $stream "\nWorst enable path"
    close $stream
    report_checks -path_delay max -to $enables -format full_clock_expanded -digits 1 >> $report
    set stream [open $report a]
    puts $stream "\nWorst path into a gated register"
    close $stream
    report_checks -path_delay max -to $data_pins -format full_clock_expanded -digits 1 >> $report
    set enable_path [lindex [find_timing_paths -path_delay max -to $enables] 0]
    set register_path [lindex [find_timing_paths -path_delay max -to $data_pins] 0]
    puts [format "place: worst enable path %.1f ps, worst path into a gated register %.1f ps" \
        [expr {1e12 * [$enable_path slack]}] [expr {1e12 * [$register_path slack]}]]
}
