# Timing model of a hardened level, for one corner
# write_timing_model keeps one delay an arc, from the latest path, and leaves the derates out. A view that the top
# times hold with must give the earliest clock-to-output instead: at FF the slice's model read pt_data[121] 252.6 ps
# at 10 fF, where its earliest path, with the specification's 5% early derate, took 221.6 ps, so the top's hold
# repair, even with its own derate on the model, missed what flat timing found.
# In the fast view, each output's clock-to-output tables are therefore moved by one offset, so that at the SDC's
# load they give the earliest arrival divided by the 0.95 that the top applies to the model again. The tables
# keep the model's slope against load, which the output buffer sets. The setup and hold constraints on the
# inputs stay as written.

# Return each pin group of a Liberty text, by pin name
proc liberty_pin_groups {text} {
    set groups [dict create]
    set start 0
    while {[regexp -start $start -indices {pin\("([^"]+)"\) *\{} $text match name]} {
        set from [lindex $match 0]
        set depth 0
        set to -1
        for {set i [lindex $match 1]} {$i < [string length $text]} {incr i} {
            set char [string index $text $i]
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}"} {
                incr depth -1
                if {$depth == 0} {
                    set to $i
                    break
                }
            }
        }
        if {$to < 0} {
            error "timing model: unbalanced pin group at $from"
        }
        dict set groups [string range $text {*}$name] [list $from $to]
        set start [expr {$to + 1}]
    }
    return $groups
}

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Interpolate a Liberty table row at X
proc table_at {index values x} {
    set n [llength $index]
    for {set i 1} {$i < $n - 1 && [lindex $index $i] < $x} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Move the clock-to-output tables of one output's group
# Returns the group with cell_rise and cell_fall shifted to EARLY_RISE and EARLY_FALL at LOAD.
proc shift_output_group {group load early_rise early_fall} {
    if {[regexp -all {timing_type : rising_edge;} $group] != 1} {
        error "timing model: expected one clock-to-output arc in\n$group"
    }
    foreach {table early} [list cell_rise $early_rise cell_fall $early_fall] {
        set pattern [string map [list TABLE $table] {TABLE\(\w+\) *\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}]
        if {![regexp -indices $pattern \
                $group all index_span values_span]} {
            error "timing model: no $table table in\n$group"
        }
        set index [lmap value [split [string range $group {*}$index_span] ,] {string trim $value}]
        set values [lmap value [split [string range $group {*}$values_span] ,] {string trim $value}]
        set offset [expr {$early / 0.95 - [table_at $index $values $load]}]
        set shifted [join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]
        set group [string replace $group {*}$values_span $shifted]
    }
    return $group
}

# Write LEVEL's model at CORNER to PATH
# With EARLY_OUTPUTS set, the fast view's output arcs give the earliest clock-to-output (see above). Each output
# must have one arc, from a clock port that is the source of one clock.
proc write_level_model {level corner path {early_outputs 0}} {
    write_timing_model -library_name ${level}_$corner -cell_name $level $path
    if {$corner ne "FF" || !$early_outputs} {
        return
    }
    set text [read_text $path]
    set groups [liberty_pin_groups $text]

    # Time each output's earliest arrival from its clock's edge at the clock port, at the SDC's own load
    set load 10.0
    set outputs [lmap {name span} $groups {
        expr {[regexp {timing_type : rising_edge;} [string range $text {*}$span]] ? $name : [continue]}
    }]
    foreach name $outputs {
        set group [string range $text {*}[dict get $groups $name]]
        regexp {related_pin : "([^"]+)";} $group -> clock_port
        set clocks {}
        foreach clock [all_clocks] {
            if {[lsearch -exact [lmap source [get_property $clock sources] {get_full_name $source}] $clock_port] >= 0} {
                lappend clocks $clock
            }
        }
        if {[llength $clocks] != 1} {
            error "timing model: $name's clock port $clock_port is the source of [llength $clocks] clocks"
        }
        set_load $load [get_ports $name]
        set_output_delay -min 0 -clock $clocks [get_ports $name]
    }
    set_clock_uncertainty -hold 0 [all_clocks]

    set merged ""
    set at 0
    set worst ""
    dict for {name span} $groups {
        if {$name ni $outputs} {
            continue
        }
        set port [get_ports $name]
        set rise [get_property $port slack_min_rise]
        set fall [get_property $port slack_min_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
            error "timing model: no earliest arrival at $name (rise $rise, fall $fall)"
        }
        lassign $span from to
        append merged [string range $text $at [expr {$from - 1}]]
        append merged [shift_output_group [string range $text $from $to] $load $rise $fall]
        set at [expr {$to + 1}]
    }
    append merged [string range $text $at end]
    set stream [open $path w]
    puts -nonewline $stream $merged
    close $stream
    puts "timing model: $path gives [llength $outputs] outputs their earliest clock-to-output"
}
