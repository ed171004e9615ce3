# Hand-off timing model of a level, for one corner, in plain OpenSTA
# Each corner is written in a session of its own, so that no model takes another corner's delays.
#
# The model is timed from the level's netlist and SPEF: the slice alone, and the top flat, with the slice's netlist
# and SPEF under each of u_slice0 to u_slice3 as the flat timing check reads them. write_timing_model gives the pins,
# the arcs and their shapes against load; every delay and constraint of the model is then set from the level's own
# timing in the functional mode, with its derates (5% OCV, 10% on the SRAMs):
# - Outputs. Each arc from a clock is a table against the clock's slew at its port and the output's load, and each
#   arc from a reset (the outputs that a reset clears through a flop's asynchronous clear) a table against the
#   reset's slew and the load. The late library LEVEL_CORNER.lib gives the latest delays, for setup, and the early
#   library LEVEL_CORNER_early.lib the earliest, for hold, since OpenSTA keeps only one of two arcs of the same kind
#   between the same pins. The chip reads the pair as its late and early libraries.
# - Inputs. Each setup and hold constraint is a table against the slew at the pin and the clock's slew at its port,
#   the same in both libraries.
# - Every delay is measured at each point of its table: each load of write_timing_model's index and each slew of the
#   model's own. Each is moved by MODEL_MARGIN ps the safe way, latest delays and constraints up and earliest delays
#   down, to cover interpolation between the points. The outputs' transitions are measured at each load as well.
# The derates are inside the arcs and the constraints, so the chip applies no derate to the model's cell
# (doc/integration.rst, Hand-off views).

source flow/timing_model.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [setting LEVEL]
set corner [setting CORNER]
set out [setting HANDOFF_OUT]
if {$level ni {scu_top scu_slice} || $corner ni {SS TT FF} || $out eq ""} {
    error "handoff: LEVEL must be scu_top or scu_slice, CORNER SS, TT or FF, and HANDOFF_OUT set"
}
set margin [setting MODEL_MARGIN 1.0]
set started [clock seconds]
proc progress {text} {
    puts "handoff: $::level $::corner [expr {[clock seconds] - $::started}] s, $text"
}

# Slews of the index at the clock ports and at the data pins (ps)
set clock_slews {5.0 20.0 40.0 80.0 160.0}
set data_slews {5.0 20.0 40.0 80.0 160.0 320.0}

# Read the corner's libraries and the level's netlist and parasitics
set kit_libs [setting [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]]
set sram_dir [setting PLATFORM]/lib/NLDM
set libs [concat $kit_libs [list $sram_dir/fakeram_256x128.lib]]
set slice_netlist [setting SLICE_NETLIST]
set slice_spef [setting SLICE_SPEF]
set inputs [list $slice_netlist $slice_spef constraints/$level.handoff.sdc]
if {$level eq "scu_top"} {
    lappend libs $sram_dir/fakeram7_128x64.lib views/scu_pll_$corner.lib
    set top_netlist [setting TOP_NETLIST]
    set top_spef [setting TOP_SPEF]
    lappend inputs $top_netlist $top_spef
}
set missing [lmap file [concat $libs $inputs] {expr {[file readable $file] && [file size $file] ? [continue] : $file}}]
if {![llength $kit_libs] || [llength $missing]} {
    error "handoff: missing or empty inputs: [join $missing {, }][expr {[llength $kit_libs] ? "" : " and the kit's Liberty"}]"
}
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
read_verilog $slice_netlist
if {$level eq "scu_top"} {
    # The top's SPEF is read before the slices', so that each slice's port nets join the top's wires
    read_verilog $top_netlist
    link_design scu_top
    read_spef $top_spef
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $slice $slice_spef
    }
} else {
    link_design scu_slice
    read_spef $slice_spef
}
progress "linked and parasitics read"

# Time the resets' arcs in a session of their own, without the level's constraints
# The constraints leave the resets' hold unchecked, which hides their earliest paths even from an unconstrained
# search, and taking that exception out with unset_path_exceptions left the searches running for many minutes. The
# main session therefore starts this one, which sets the clocks, the functional mode's constants and the sign-off
# derates alone, as the comparison with flat timing does.
if {[setting HANDOFF_PART] eq "resets"} {
    create_clock -name net_clk -period 1000 [get_ports net_clk]
    create_clock -name reg_clk -period 4000 [get_ports reg_clk]
    create_clock -name ref_clk -period 8000 [get_ports ref_clk]
    create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 9 [get_pins u_pll/CLKOUT]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach sram {fakeram7_128x64 fakeram_256x128} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
    }
    set_load 0 [all_outputs]
    report_checks -path_delay max -format end > /dev/null
    set_input_transition [lindex $clock_slews 1] [get_ports {net_clk reg_clk ref_clk}]
    set arcs [setting RESET_ARCS]
    foreach {name reset clock} $arcs {
        set_input_delay 0 -clock $clock [get_ports $reset]
    }
    set loads [setting RESET_LOADS]
    set figures [dict create]
    foreach data_slew $data_slews {
        set_input_transition $data_slew [get_ports [lsort -unique [lmap {name reset clock} $arcs {set reset}]]]
        set rows [dict create]
        foreach load $loads {
            set_load $load [get_ports [lmap {name reset clock} $arcs {set name}]]
            foreach {name reset clock} $arcs {
                foreach edge {rise fall} {
                    foreach side {max min} {
                        set ends [find_timing_paths -from [get_ports $reset] -${edge}_to [get_ports $name] -path_delay $side \
                            -unconstrained -group_path_count 1]
                        dict lappend rows $name,$reset,$edge,$side \
                            [expr {[llength $ends] ? [[lindex $ends 0] data_arrival_time] * 1e12 : ""}]
                    }
                }
            }
        }
        dict for {key row} $rows {
            dict lappend figures $key $row
        }
    }
    set stream [open [setting RESET_FIGURES] w]
    puts $stream $figures
    close $stream
    progress "reset arcs written to [setting RESET_FIGURES]"
    exit 0
}

# Read the functional constraints with the clocks propagated, without a driving cell
set ::clock_tree_built 1
read_sdc constraints/$level.handoff.sdc
if {$level eq "scu_top"} {
    # Derate the slices' table SRAMs as the slice's constraints do, as the flat timing check does
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}
progress "constraints read"

# Write the model's pins, arcs and shapes
file mkdir $out
set raw $out/${level}_$corner.raw.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $raw
set text [read_text $raw]
file delete $raw
set groups [liberty_pin_groups $text]
progress "write_timing_model wrote [dict size $groups] pins"

# Read the parasitics again with no load on the outputs
# With SPEF read, OpenSTA takes no port load below the one of the first timing update after the SPEF (seen here:
# after an update at the SDC's 10 fF, every load from 1.44 to 10 fF gave the same delay). Reading the SPEF again
# with the outputs unloaded lets every load of the tables take effect.
proc read_parasitics {} {
    if {$::level eq "scu_top"} {
        read_spef $::top_spef
        foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
            read_spef -path $slice $::slice_spef
        }
    } else {
        read_spef $::slice_spef
    }
}
set_load 0 [all_outputs]
read_parasitics
report_checks -path_delay max -format end > /dev/null
progress "parasitics read again with the outputs unloaded"

# Sort the pins by their arcs
# The resets are asynchronous at the boundary and carry no budget (doc/integration.rst, Port timing), so the model
# gives them no setup or hold constraint; their bounds inside the level are set_max_delay exceptions.
set asynchronous_inputs [dict get {scu_top {core_rst_n net_rst_n reg_rst_n} scu_slice {}} $level]
set unconstrained [dict create]
# constrained: input -> clock port; launched: output -> clock ports; gated: output -> reset ports
set constrained [dict create]
set launched [dict create]
set gated [dict create]
set clock_ports [dict create]
dict for {name span} $groups {
    set group [string range $text {*}$span]
    foreach {match related type} [regexp -all -inline {related_pin : "([^"]+)";\s*(?:timing_sense : \w+;\s*)?timing_type : (\w+);} $group] {
        switch -- $type {
            setup_rising - hold_rising {
                if {$name in $asynchronous_inputs} {
                    dict set unconstrained $name 1
                } else {
                    dict set constrained $name $related
                    dict set clock_ports $related 1
                }
            }
            rising_edge {
                dict lappend launched $name $related
                dict set clock_ports $related 1
            }
            combinational {
                dict lappend gated $name $related
            }
            min_clock_tree_path - max_clock_tree_path {}
            default {
                error "handoff: $name has an arc of type $type from $related, which the model does not time"
            }
        }
    }
}
foreach name [dict keys $constrained] {
    if {[llength [lsort -unique [regexp -all -inline {related_pin : "[^"]+"} [string range $text {*}[dict get $groups $name]]]]] != 1} {
        error "handoff: input $name has constraints against more than one pin"
    }
}
set reset_ports [lsort -unique [concat {*}[dict values $gated]]]
progress "[dict size $constrained] constrained inputs ([dict size $unconstrained] asynchronous left unconstrained), [dict size $launched] outputs launched by [join [dict keys $clock_ports] {, }], [dict size $gated] outputs gated by [join $reset_ports {, }]"

# Time each port from its clock at the port, with no delay outside and no uncertainty
set_clock_uncertainty 0 [all_clocks]
dict for {name clock_port} $constrained {
    set_input_delay 0 -clock [clock_of_port $clock_port] [get_ports $name]
}
# A clock's paths are launched by its edge at 0 only when the output is timed against that clock alone
dict for {name clock_port_list} $launched {
    if {[llength [lsort -unique $clock_port_list]] != 1} {
        error "handoff: $name is launched by [join [lsort -unique $clock_port_list] { and }], and the model times one clock an output"
    }
    set_output_delay 0 -clock [clock_of_port [lindex $clock_port_list 0]] [get_ports $name]
}
set outputs [get_ports [dict keys [concat $launched $gated]]]
set data_inputs [get_ports [dict keys $constrained]]
if {![regexp {lu_table_template\(template_1\) *\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);\s*\}\n} $text -> loads]} {
    error "handoff: no load template in write_timing_model's model"
}
set loads [lmap value [split $loads ,] {string trim $value}]

# Arrival at PORT of its EDGE (rise or fall) from FROM (a clock or a port), the latest or the earliest (max or min)
# A clock's paths are launched by its first edge at 0, so the data arrival is the clock-to-output.
proc arrival {from port edge side} {
    set port [get_ports $port]
    set ends [find_timing_paths -from $from -${edge}_to $port -path_delay $side -unconstrained -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
}

# The same from the port's slacks, which one search of the whole design gives for every port
# It holds where the port's worst paths are those from its clock, which the first measurement checks port by port.
proc slack_arrival {clock port edge side} {
    set slack [pin_slack [get_ports $port] slack_${side}_$edge]
    return [expr {$side eq "max" ? [get_property $clock period] - $slack : $slack}]
}

# Measure at each slew of the clock ports
# input_figures: NAME,CLOCK_SLEW,CHECK_EDGE -> list over data slews
# output_figures: NAME,RELATED,EDGE,SIDE -> rows over the related pin's slews, each a list over loads
# output_slews: NAME,EDGE -> list over loads, at the second clock slew
set input_figures [dict create]
set output_figures [dict create]
set output_slews [dict create]
set searched {}
set first 1
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports [dict keys $clock_ports]]
    foreach data_slew $data_slews {
        if {[llength $data_inputs]} {
            set_input_transition $data_slew $data_inputs
        }
        dict for {name clock_port} $constrained {
            set port [get_ports $name]
            set period [get_property [clock_of_port $clock_port] period]
            dict lappend input_figures $name,$clock_slew,setup_rise [expr {$period - [pin_slack $port slack_max_rise]}]
            dict lappend input_figures $name,$clock_slew,setup_fall [expr {$period - [pin_slack $port slack_max_fall]}]
            dict lappend input_figures $name,$clock_slew,hold_rise [expr {-[pin_slack $port slack_min_rise]}]
            dict lappend input_figures $name,$clock_slew,hold_fall [expr {-[pin_slack $port slack_min_fall]}]
        }
    }
    set rows [dict create]
    foreach load $loads {
        set_load $load $outputs
        dict for {name clock_port_list} $launched {
            set clock_port [lindex $clock_port_list 0]
            set clock [clock_of_port $clock_port]
            foreach edge {rise fall} {
                foreach side {max min} {
                    if {$first} {
                        # Check that the slacks give the paths from the clock
                        set value [arrival $clock $name $edge $side]
                        if {$value eq ""} {
                            error "handoff: no $side path from $clock_port to the $edge of $name"
                        }
                        if {abs($value - [slack_arrival $clock $name $edge $side]) > 0.01} {
                            lappend searched $name
                        }
                    } elseif {$name in $searched} {
                        set value [arrival $clock $name $edge $side]
                    } else {
                        set value [slack_arrival $clock $name $edge $side]
                    }
                    dict lappend rows $name,$clock_port,$edge,$side $value
                }
            }
            if {$clock_slew == [lindex $clock_slews 1]} {
                foreach edge {rise fall} {
                    dict lappend output_slews $name,$edge [get_property [get_ports $name] slew_max_$edge]
                }
            }
        }
        set first 0
    }
    dict for {key row} $rows {
        dict lappend output_figures $key $row
    }
    progress "clock slew $clock_slew ps timed"
}
set searched [lsort -unique $searched]
progress "[llength $searched] outputs timed by path search, where other paths set the port's slack"

# Measure the resets' arcs at each slew of the reset ports and each load, in a session of its own (see above)
if {[llength $reset_ports]} {
    set arcs {}
    dict for {name reset_list} $gated {
        if {![dict exists $launched $name]} {
            error "handoff: $name is gated by a reset but launched by no clock"
        }
        foreach reset [lsort -unique $reset_list] {
            lappend arcs $name $reset [get_name [clock_of_port [lindex [dict get $launched $name] 0]]]
        }
    }
    set ::env(HANDOFF_PART) resets
    set ::env(RESET_ARCS) $arcs
    set ::env(RESET_LOADS) $loads
    set ::env(RESET_FIGURES) $out/${level}_$corner.resets.txt
    exec sta -no_init -no_splash -threads 1 -exit flow/handoff_model.tcl >@ stdout 2>@ stderr
    unset ::env(HANDOFF_PART)
    set stream [open $::env(RESET_FIGURES)]
    set output_figures [dict merge $output_figures [read $stream]]
    close $stream
    file delete $::env(RESET_FIGURES)
    progress "reset arcs timed"
}

# Format a table's values, one quoted row a line
proc table_values {rows indent} {
    set lines [lmap row $rows {string cat \" [join [lmap value $row {format %.5f $value}] {, }] \"}]
    return "values([join $lines ", \\\n$indent"]);"
}

# Replace a table of a timing group by a 2-D table of template TEMPLATE
proc replace_table {group table template index_1 index_2 rows} {
    set pattern [string map [list TABLE $table] {TABLE\(\w+\) *\{\s*index_1\("[^"]+"\);\s*values\("[^"]+"\);\s*\}}]
    if {![regexp -indices $pattern $group all]} {
        error "handoff: no 1-D $table table in\n$group"
    }
    set indent "          "
    set body "$table\($template\) \{\n$indent"
    append body "index_1(\"[join [lmap value $index_1 {format %.5f $value}] {, }]\");\n$indent"
    append body "index_2(\"[join [lmap value $index_2 {format %.5f $value}] {, }]\");\n$indent"
    append body "[table_values $rows $indent]\n        \}"
    return [string replace $group {*}$all $body]
}

# Replace a 1-D table against load by VALUES
proc replace_row {group table values} {
    set pattern [string map [list TABLE $table] {TABLE\(\w+\) *\{\s*index_1\("[^"]+"\);\s*values\(("[^"]+")\);}]
    if {![regexp -indices $pattern $group all span]} {
        error "handoff: no 1-D $table table in\n$group"
    }
    return [string replace $group {*}$span "\"[join [lmap value $values {format %.5f $value}] {, }]\""]
}

# The timing groups of a pin group, as index spans
proc timing_spans {group} {
    set spans {}
    set start 0
    while {[regexp -start $start -indices {timing\(\) *\{} $group match]} {
        set depth 0
        for {set i [lindex $match 1]} {$i < [string length $group]} {incr i} {
            set char [string index $group $i]
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}"} {
                incr depth -1
                if {$depth == 0} break
            }
        }
        lappend spans [list [lindex $match 0] $i]
        set start [expr {$i + 1}]
    }
    return $spans
}

# Rewrite an output's pin group with its latest (SIDE max) or its earliest (min) delays
# The output pin's own capacitance is set to 0, since a timer adds it to the load, and the tables are measured
# against the load outside.
proc output_group {name group side} {
    if {![regsub {(direction : output;\s*capacitance : )[0-9.]+;} $group {\10;} group]} {
        error "handoff: $name has no output capacitance to clear"
    }
    set rebuilt ""
    set at 0
    set sign [expr {$side eq "max" ? 1 : -1}]
    foreach span [timing_spans $group] {
        set timing [string range $group {*}$span]
        if {![regexp {related_pin : "([^"]+)";} $timing -> related] || \
            ![regexp {timing_type : (rising_edge|combinational);} $timing -> type]} {
            append rebuilt [string range $group $at [lindex $span 1]]
            set at [expr {[lindex $span 1] + 1}]
            continue
        }
        set template [expr {$type eq "rising_edge" ? "clock_to_output" : "reset_to_output"}]
        set index [expr {$type eq "rising_edge" ? $::clock_slews : $::data_slews}]
        foreach table {cell_rise cell_fall} edge {rise fall} {
            set rows [dict get $::output_figures $name,$related,$edge,$side]
            if {"" in [concat {*}$rows]} {
                # No path of this edge from a reset: keep write_timing_model's row at every slew
                set pattern [string map [list TABLE $table] {TABLE\(\w+\) *\{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\);}]
                regexp $pattern $timing -> values
                set rows [lrepeat [llength $index] [lmap value [split $values ,] {string trim $value}]]
                incr ::kept_tables
            } else {
                set rows [lmap row $rows {lmap value $row {expr {$value + $sign * $::margin}}}]
            }
            set timing [replace_table $timing $table $template $index $::loads $rows]
        }
        if {$type eq "rising_edge"} {
            foreach table {rise_transition fall_transition} edge {rise fall} {
                set timing [replace_row $timing $table [dict get $::output_slews $name,$edge]]
            }
        }
        append rebuilt [string range $group $at [expr {[lindex $span 0] - 1}]]
        append rebuilt $timing
        set at [expr {[lindex $span 1] + 1}]
    }
    append rebuilt [string range $group $at end]
    return $rebuilt
}

# Leave an input's setup and hold arcs out
proc without_constraints {group} {
    set kept ""
    set at 0
    foreach span [timing_spans $group] {
        set timing [string range $group {*}$span]
        append kept [string range $group $at [expr {[lindex $span 0] - 1}]]
        if {![regexp {timing_type : (setup|hold)_rising;} $timing]} {
            append kept $timing
        }
        set at [expr {[lindex $span 1] + 1}]
    }
    return [append kept [string range $group $at end]]
}

# Rewrite an input's pin group: each constraint as a table against both slews
proc input_group {name group} {
    regexp {related_pin : "([^"]+)";} $group -> clock_port
    foreach {type kind} {setup_rising setup hold_rising hold} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*(rise_constraint\(scalar\) *\{\s*values\("[^"]+"\);\s*\})\s*(fall_constraint\(scalar\) *\{\s*values\("[^"]+"\);\s*\})}]
        if {![regexp -indices $pattern $group all rise_span fall_span]} {
            if {[regexp "timing_type : $type;" $group]} {
                error "handoff: $name has a $type arc without scalar rise and fall constraints"
            }
            continue
        }
        foreach {span edge} [list $fall_span fall $rise_span rise] {
            # Rows are the pin's slews, columns the clock's
            set columns [lmap clock_slew $::clock_slews {dict get $::input_figures $name,$clock_slew,${kind}_$edge}]
            set rows {}
            for {set i 0} {$i < [llength $::data_slews]} {incr i} {
                lappend rows [lmap column $columns {expr {[lindex $column $i] + $::margin}}]
            }
            set indent "          "
            set table "${edge}_constraint(constraint_slews) \{\n$indent[table_values $rows $indent]\n        \}"
            set group [string replace $group {*}$span $table]
        }
    }
    return $group
}

# Write the late library, with each output's latest delays, and the early one, with its earliest
# Both have the same constraints. OpenSTA keeps one of two arcs of the same kind between the same pins, so the
# earliest delays need a library of their own, which the chip reads for its early (hold) analysis.
set format_index {{values} {join [lmap value $values {format %.5f $value}] {, }}}
set templates ""
foreach {template variables indexes} [list \
    clock_to_output {input_net_transition total_output_net_capacitance} [list $clock_slews $loads] \
    reset_to_output {input_net_transition total_output_net_capacitance} [list $data_slews $loads] \
    constraint_slews {constrained_pin_transition related_pin_transition} [list $data_slews $clock_slews]] {
    append templates "  lu_table_template($template) \{\n"
    foreach variable $variables number {1 2} {
        append templates "    variable_$number : $variable;\n"
    }
    foreach number {1 2} values $indexes {
        append templates "    index_$number\(\"[apply $format_index $values]\");\n"
    }
    append templates "  \}\n"
}
set kept_tables 0
set written {}
foreach side {max min} {
    set merged ""
    set at 0
    dict for {name span} $groups {
        lassign $span from to
        set group [string range $text $from $to]
        if {[dict exists $constrained $name]} {
            set group [input_group $name $group]
        }
        if {[dict exists $unconstrained $name]} {
            set group [without_constraints $group]
        }
        if {[dict exists $launched $name] || [dict exists $gated $name]} {
            set group [output_group $name $group $side]
        }
        append merged [string range $text $at [expr {$from - 1}]]
        append merged $group
        set at [expr {$to + 1}]
    }
    append merged [string range $text $at end]

    # Declare the templates after the model's own, name the library, and say how it is to be used
    regexp -indices {lu_table_template\(template_1\) *\{[^\}]*\}\n} $merged span
    set merged [string replace $merged [lindex $span 1] [lindex $span 1] "\n$templates"]
    set library [expr {$side eq "max" ? "${level}_$corner" : "${level}_${corner}_early"}]
    regsub {library \([^)]+\) *\{\n} $merged "library ($library) \{\n" merged
    set kind [expr {$side eq "max" ? "late library: each output's latest delays" : "early library: each output's earliest delays"}]
    set note "  /* Written by flow/handoff_model.tcl. The $kind, and the inputs' constraints, from the level's own\n"
    append note "     derated timing in func mode with $margin ps of margin. Read with the other library of the pair, this one\n"
    append note "     for [expr {$side eq "max" ? "late (setup)" : "early (hold)"}] analysis, and apply no further derate to the cell. */\n"
    regexp -indices {library \([^)]+\) *\{\n} $merged head
    set merged [string replace $merged [lindex $head 1] [lindex $head 1] "\n$note"]
    set file $out/$library.lib
    set stream [open $file w]
    puts -nonewline $stream $merged
    close $stream
    lappend written $file $library
}

# Read both libraries back, so that a malformed table fails here
foreach {file library} $written {
    read_liberty $file
    if {[get_lib_cells -quiet $library/$level] eq ""} {
        error "handoff: $file does not read back as $library/$level"
    }
}
progress "wrote [join [dict keys $written] { and }]: [dict size $constrained] inputs' constraints, [dict size $launched] outputs' clock arcs and [dict size $gated] outputs' reset arcs; [expr {$kept_tables / 2}] reset delay tables without a path of their edge keep write_timing_model's delay"
