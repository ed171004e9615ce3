# Timing model of a hardened level, for one corner
# write_timing_model keeps one delay an arc, from the latest path, leaves the derates out, and gives each input a
# scalar setup and hold constraint timed from an ideal edge at the pin. The views that the top is built and signed
# off with are therefore corrected from the level's own derated timing, in the same session:
# - Inputs. At SS the slice's model read -87.5 ps of setup on scan_in[1] at an ideal edge, and -70.3 ps with the
#   derates; in flat timing the same pin saw 161.7 ps of slew through the top's wire, which slowed the delay cell
#   behind it by a further 35 ps, so the top read that path about 20 ps better than flat timing did (runs/closure.rst,
#   Seventh build). Each input's setup and hold constraints become tables against the slew at the pin: at each slew
#   of the index, setup is the period less the pin's setup slack, and hold its hold slack negated, timed with no
#   input delay and no uncertainty, and with the clock's slew from the top at the clock port.
# - Outputs, at FF. The model read pt_data[121] 252.6 ps at 10 fF, where its earliest path, with the
#   specification's 5% early derate, took 221.6 ps, so the top's hold repair, even with its own derate on the model,
#   missed what flat timing found. Each output's clock-to-output tables are moved by one offset, so that at the SDC's
#   load they give the earliest arrival divided by the 0.95 that the top applies to the model again; the tables keep
#   the model's slope against load, which the output buffer sets.
# The top applies no derate to a constraint, so the constraints carry the level's own.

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

# Slews at an input pin that the constraint tables are indexed by (ps)
set constraint_slews {5.0 20.0 40.0 80.0 160.0 320.0}
# Slew of the clock at the level's clock port while its inputs are timed (ps): what the top's clock taps gave at
# the slices' clock pins in flat timing of the sixth build (30.4 to 31.3 ps at SS, 21.3 to 21.8 ps at FF; TT lies
# between). The outputs' earliest arrivals are still timed from a sharp clock edge, which is earlier.
set clock_port_slews {SS 30.0 TT 25.0 FF 21.0}

# Replace the scalar rise and fall constraints of one timing type in a pin group by tables against the pin's slew
proc set_constraint_tables {group type rise fall} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*(rise_constraint\(scalar\) *\{\s*values\("[^"]+"\);\s*\})\s*(fall_constraint\(scalar\) *\{\s*values\("[^"]+"\);\s*\})}]
    if {[regexp -all $pattern $group] != 1} {
        error "timing model: expected one $type arc with scalar rise and fall constraints in\n$group"
    }
    regexp -indices $pattern $group all rise_span fall_span
    # Replace the later span first, so that the earlier one keeps its place
    foreach {span values kind} [list $fall_span $fall fall $rise_span $rise rise] {
        set table "${kind}_constraint(constraint_slew) \{\n          values(\"[join [lmap value $values {format %.5f $value}] {, }]\");\n        \}"
        set group [string replace $group {*}$span $table]
    }
    return $group
}

# The one clock whose source is the port named PORT
proc clock_of_port {port} {
    set clocks {}
    foreach clock [all_clocks] {
        if {[lsearch -exact [lmap source [get_property $clock sources] {get_full_name $source}] $port] >= 0} {
            lappend clocks $clock
        }
    }
    if {[llength $clocks] != 1} {
        error "timing model: clock port $port is the source of [llength $clocks] clocks"
    }
    return $clocks
}

# A pin slack, which must be a finite number
proc pin_slack {port property} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "timing model: no $property at [get_full_name $port] ($slack)"
    }
    return $slack
}

# Write LEVEL's model at CORNER to PATH, corrected from the derated timing when DERATED is set (see above)
# Each corrected pin must have its arcs from one clock port that is the source of one clock.
proc write_level_model {level corner path {derated 0}} {
    global constraint_slews clock_port_slews
    write_timing_model -library_name ${level}_$corner -cell_name $level $path
    if {!$derated} {
        return
    }
    set text [read_text $path]
    set groups [liberty_pin_groups $text]

    # Time each input from its clock's edge, and at FF each output at the SDC's own load
    set load 10.0
    set inputs {}
    set outputs {}
    set clock_ports [dict create]
    dict for {name span} $groups {
        set group [string range $text {*}$span]
        set constrained [regexp {timing_type : (setup|hold)_rising;} $group]
        set launched [expr {$corner eq "FF" && [regexp {timing_type : rising_edge;} $group]}]
        if {!$constrained && !$launched} {
            continue
        }
        set related [lsort -unique [regexp -all -inline {related_pin : "[^"]+";} $group]]
        if {[llength $related] != 1 || ![regexp {related_pin : "([^"]+)";} [lindex $related 0] -> clock_port]} {
            error "timing model: $name has arcs from [llength $related] pins"
        }
        set clock [clock_of_port $clock_port]
        if {$constrained} {
            dict set clock_ports $clock_port 1
            set_input_delay 0 -clock $clock [get_ports $name]
            lappend inputs $name
        }
        if {$launched} {
            set_load $load [get_ports $name]
            set_output_delay -min 0 -clock $clock [get_ports $name]
            lappend outputs $name
        }
    }
    set_clock_uncertainty 0 [all_clocks]

    # Each input's slacks at each slew of the index, with the clock's slew from the top at the clock ports
    if {[dict size $clock_ports]} {
        set_input_transition [dict get $clock_port_slews $corner] [get_ports [dict keys $clock_ports]]
    }
    set slacks [dict create]
    foreach slew $constraint_slews {
        set_input_transition $slew [get_ports $inputs]
        foreach name $inputs {
            set port [get_ports $name]
            foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                dict lappend slacks $name,$property [pin_slack $port $property]
            }
        }
    }
    # The outputs are timed with sharp edges at the inputs and clock ports, as before
    set_input_transition 0 [get_ports $inputs]
    if {[dict size $clock_ports]} {
        set_input_transition 0 [get_ports [dict keys $clock_ports]]
    }

    set merged ""
    set at 0
    dict for {name span} $groups {
        if {$name ni $inputs && $name ni $outputs} {
            continue
        }
        set port [get_ports $name]
        lassign $span from to
        set group [string range $text $from $to]
        if {$name in $inputs} {
            regexp {related_pin : "([^"]+)";} $group -> clock_port
            set period [get_property [clock_of_port $clock_port] period]
            if {[regexp {timing_type : setup_rising;} $group]} {
                set group [set_constraint_tables $group setup_rising \
                    [lmap slack [dict get $slacks $name,slack_max_rise] {expr {$period - $slack}}] \
                    [lmap slack [dict get $slacks $name,slack_max_fall] {expr {$period - $slack}}]]
            }
            if {[regexp {timing_type : hold_rising;} $group]} {
                set group [set_constraint_tables $group hold_rising \
                    [lmap slack [dict get $slacks $name,slack_min_rise] {expr {-$slack}}] \
                    [lmap slack [dict get $slacks $name,slack_min_fall] {expr {-$slack}}]]
            }
        }
        if {$name in $outputs} {
            set group [shift_output_group $group $load [pin_slack $port slack_min_rise] [pin_slack $port slack_min_fall]]
        }
        append merged [string range $text $at [expr {$from - 1}]]
        append merged $group
        set at [expr {$to + 1}]
    }
    append merged [string range $text $at end]

    # Declare the constraint tables' template after the model's own
    set template "  lu_table_template(constraint_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join [lmap slew $constraint_slews {format %.5f $slew}] {, }]\");\n  \}\n"
    if {![regexp -indices {lu_table_template\(template_1\) *\{[^\}]*\}\n} $merged span]} {
        error "timing model: no lu_table_template(template_1) in $path"
    }
    set merged [string replace $merged [lindex $span 1] [lindex $span 1] "\n$template"]
    set stream [open $path w]
    puts -nonewline $stream $merged
    close $stream
    puts "timing model: $path takes [llength $inputs] inputs' constraints against slew and [llength $outputs] outputs' clock-to-output from derated timing"
}
