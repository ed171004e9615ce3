# A level's hand-off timing model against flat timing of its netlist and SPEF
#
# The flat side times the level's final netlist and SPEF, the top with the slice's under each slice copy, with the
# sign-off derates. The model side times the model's late and early libraries, wrapped in a netlist with the level's
# ports, as the chip's late and early libraries, with the chip's 5%
# OCV derate on everything but the model's cell, as doc/integration.rst (Hand-off views) tells the chip to do. Both
# sides time every port of each interface against its clock at the port, with no delay outside and no uncertainty,
# at each point of the list below, and the flat side's figures are kept in a file for the model side. Each reset's
# arcs to the outputs that it clears are compared as delays.
#
# A model is optimistic where its slack is larger than flat timing's, or its latest delay shorter or its earliest
# delay longer, by more than ROUNDING; it is too pessimistic where it is worse by more than COMPARE_BOUND ps
# (doc/integration.rst gives the bound's reason). Either fails the comparison, as does a port that has a path on
# one side only.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [setting COMPARE_LEVEL]
set side [setting COMPARE_SIDE]
set corner [setting COMPARE_CORNER]
set figures [setting COMPARE_FIGURES]
set table [setting COMPARE_TABLE]
set bound [setting COMPARE_BOUND]
set rounding 0.05
if {$level ni {scu_top scu_slice} || $side ni {flat model} || $corner ni {SS FF} || $figures eq ""
    || ($side eq "model" && ($table eq "" || ![string is double -strict $bound]))} {
    puts "compare: FAILED, COMPARE_LEVEL must be scu_top or scu_slice, COMPARE_SIDE flat or model, COMPARE_CORNER SS or FF,\
        COMPARE_FIGURES set, and on the model side COMPARE_TABLE and a numeric COMPARE_BOUND"
    exit 1
}
set started [clock seconds]
proc progress {text} {
    puts "compare $::level $::side $::corner: [expr {[clock seconds] - $::started}] s, $text"
}

# Points of the comparison: the slew at the clock ports and at the data inputs (ps), and the load on outputs (fF)
# The first is at the sign-off load; the second lies between the model's table points in all three.
set points [setting COMPARE_POINTS {
    {30.0 50.0 10.0}
    {60.0 130.0 25.0}
}]

# Interfaces: port patterns and their clock; resets
if {$level eq "scu_top"} {
    set interfaces {
        streams {{ld_* rs_*} net_clk}
        transcript {{tr_*} net_clk}
        register {{reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]} reg_clk}
    }
    set resets {core_rst_n net_rst_n reg_rst_n}
    set clock_ports {net_clk reg_clk ref_clk}
} else {
    set interfaces {
        load {{rst_n ld_*} core_clk}
        round {{rc_*} core_clk}
        partials {{pt_*} core_clk}
    }
    set resets {}
    set clock_ports {core_clk}
}

# Check the inputs
set netlists [list [setting COMPARE_SLICE_NETLIST]]
set spefs [list [setting COMPARE_SLICE_SPEF]]
if {$level eq "scu_top"} {
    lappend netlists [setting COMPARE_TOP_NETLIST]
    set spefs [list [setting COMPARE_TOP_SPEF] [lindex $spefs 0]]
}
set model [setting COMPARE_MODEL]
set kit_libs [setting [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]]
set sram_dir [setting PLATFORM]/lib/NLDM
if {$side eq "flat"} {
    set libs [concat $kit_libs [list $sram_dir/fakeram_256x128.lib]]
    if {$level eq "scu_top"} {
        lappend libs $sram_dir/fakeram7_128x64.lib views/scu_pll_$corner.lib
    }
    set inputs [concat $netlists $spefs $libs [list $model]]
} else {
    # The late library for late (setup) analysis, the early one for early (hold) analysis
    set early_model [file rootname $model]_early.lib
    set libs [list -max $model -min $early_model]
    set inputs [list [lindex $netlists end] $model $early_model $figures]
}
set missing [lmap path $inputs {expr {[file readable $path] && [file size $path] ? [continue] : $path}}]
if {![llength $kit_libs] || [llength $missing]} {
    puts "compare: FAILED, missing or empty inputs: [join $missing {, }][expr {[llength $kit_libs] ? "" : " and the kit's Liberty"}]"
    exit 1
}

# The resets' arcs in the model: output -> resets
# Both sides compare the same pairs, read from the model's text.
set stream [open $model]
set model_text [read $stream]
close $stream
set reset_arcs [dict create]
foreach {match name body} [regexp -all -inline {pin\("([^"]+)"\) *\{((?:[^{}]|\{(?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*\})*)\}} $model_text] {
    foreach {match related} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_sense : \w+;\s*timing_type : combinational;} $body] {
        if {$related ni $resets} {
            puts "compare: FAILED, $model has a combinational arc from $related to $name, which is not a reset"
            exit 1
        }
        dict set reset_arcs $name $related 1
    }
}

# Read the libraries
suppress_msg 1212
if {$side eq "flat"} {
    foreach lib $libs {
        read_liberty $lib
    }
} else {
    foreach {side_flag lib} $libs {
        read_liberty $side_flag $lib
    }
}

# Link the level
if {$side eq "flat"} {
    # The slice netlist is read first and linked under the top, and the top's SPEF is read before the slices'
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $level
    if {$level eq "scu_top"} {
        read_spef [lindex $spefs 0]
        foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
            read_spef -path $slice [lindex $spefs 1]
        }
    } else {
        read_spef [lindex $spefs 0]
    }
    progress "$level linked flat and parasitics read"
} else {
    # Wrap the model in a netlist with the level's ports
    set stream [open [lindex $netlists end]]
    set header ""
    while {[gets $stream line] >= 0} {
        if {$header eq "" && ![regexp "^module $level\\s*\\(" $line]} continue
        if {$header ne "" && [regexp {^\s*(wire\s|endmodule|\S+\s+\S+\s*\()} $line]} break
        append header $line \n
    }
    close $stream
    set names [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;} $header]
    set names [lmap {match name} $names {set name}]
    if {![llength $names]} {
        puts "compare: FAILED, no ports of $level found in [lindex $netlists end]"
        exit 1
    }
    set wrapper [file rootname $table]_wrapper.v
    set stream [open $wrapper w]
    puts $stream [string map [list "module $level " "module ${level}_wrapper "] $header]
    puts $stream " $level u_model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${level}_wrapper
    progress "model $model linked, [llength $names] ports"
}

# Clocks and constants alike on both sides
if {$level eq "scu_top"} {
    create_clock -name net_clk -period 1000 [get_ports net_clk]
    create_clock -name reg_clk -period 4000 [get_ports reg_clk]
    create_clock -name ref_clk -period 8000 [get_ports ref_clk]
    if {$side eq "flat"} {
        create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 9 [get_pins u_pll/CLKOUT]
    }
} else {
    create_clock -name core_clk -period 888.9 [get_ports core_clk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates: sign-off's on the flat side; on the model side the chip's, with none on the model's cell
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$side eq "flat"} {
    foreach sram {fakeram7_128x64 fakeram_256x128} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */$sram]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */$sram]
    }
} else {
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$level]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$level]
}

# Constrain every port of each interface against its clock
set compared {}
foreach {interface spec} $interfaces {
    lassign $spec patterns clock
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
        lappend compared [list $interface $name [get_property $port direction]]
    }
}
set data_inputs [get_ports [lmap entry $compared {expr {[lindex $entry 2] eq "input" ? [lindex $entry 1] : [continue]}}]]
set outputs [get_ports [lmap entry $compared {expr {[lindex $entry 2] eq "output" ? [lindex $entry 1] : [continue]}}]]
progress "[llength $compared] ports constrained"

# Worst slack at a port, max or min, in ps, or "" with no path
proc worst {name delay} {
    set port [get_ports $name]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Latest or earliest delay from a reset to an output, in ps, or "" with no path
# The paths are searched unconstrained as well, since the level's constraints leave the resets' hold unchecked.
proc reset_delay {reset name delay} {
    set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $name] -path_delay $delay -unconstrained -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [format %.2f [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]]
}

# Start from no load on the outputs, since with SPEF read OpenSTA does not take a port load below the one of its
# first timing update (flow/handoff_model.tcl), so the first update is at none
set_load 0 [all_outputs]
report_checks -path_delay max -format end > /dev/null

# Time every port at each point, then the reset arcs
# Each reset counts from the clock of the output, and its slew is the data inputs'. The resets get their input
# delays only after the ports are timed, so that no port's slack counts a path from a reset.
set found [dict create]
foreach point $points {
    lassign $point clock_slew data_slew load
    set_input_transition $clock_slew [get_ports $clock_ports]
    set_input_transition $data_slew $data_inputs
    set_load $load $outputs
    foreach entry $compared {
        set name [lindex $entry 1]
        dict set found $point $name [list [worst $name max] [worst $name min]]
    }
    progress "ports timed at $point"
}
if {[dict size $reset_arcs]} {
    dict for {name arcs} $reset_arcs {
        foreach reset [dict keys $arcs] {
            set_input_delay 0 -clock [expr {[string match reg_* $name] ? "reg_clk" : "net_clk"}] [get_ports $reset]
        }
    }
    foreach point $points {
        lassign $point clock_slew data_slew load
        set_input_transition $clock_slew [get_ports $clock_ports]
        set_input_transition $data_slew [get_ports $resets]
        set_load $load $outputs
        dict for {name arcs} $reset_arcs {
            foreach reset [dict keys $arcs] {
                dict set found $point "$reset>$name" [list [reset_delay $reset $name max] [reset_delay $reset $name min]]
            }
        }
        progress "reset arcs timed at $point"
    }
}

# Keep the flat figures for the model session
if {$side eq "flat"} {
    set stream [open $figures w]
    dict for {point ports} $found {
        dict for {name values} $ports {
            puts $stream [list $point $name {*}$values]
        }
    }
    close $stream
    progress "figures written to $figures"
    exit 0
}

# Tabulate both against each other
set stream [open $figures]
set flat [dict create]
foreach line [split [string trim [read $stream]] \n] {
    dict set flat [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $stream
set layout "%-11s %-18s %-4s %9s %9s %7s   %9s %9s %7s"
set lines [list "Timing model of $level against flat timing at $corner" \
    "Slack in ps of each port against its clock at the port, with no delay outside. Flat timing has the sign-off" \
    "derates; the model the chip's 5% on all but its own cell. diff is the model less flat: above +$rounding is" \
    "optimistic, below -$bound too pessimistic. Reset arcs give the latest and earliest delay; there diff is flat" \
    "less the model for the latest and the model less flat for the earliest, so a negative diff is pessimistic."]
set optimistic {}
set pessimistic {}
set one_sided {}
set no_path {}
set largest_optimism -1e9
set largest_pessimism 0.0
proc judge {key value_flat value_model sign} {
    if {$value_flat eq "" && $value_model eq ""} {
        lappend ::no_path $key
        return -
    }
    if {$value_flat eq "" || $value_model eq ""} {
        lappend ::one_sided $key
        return "ONE SIDE"
    }
    set diff [expr {$sign * ($value_model - $value_flat)}]
    set ::largest_optimism [expr {max($::largest_optimism, $diff)}]
    set ::largest_pessimism [expr {min($::largest_pessimism, $diff)}]
    if {$diff > $::rounding} {
        lappend ::optimistic "$key [format %+.2f $diff]"
    } elseif {$diff < -$::bound} {
        lappend ::pessimistic "$key [format %+.2f $diff]"
    }
    return [format %+.2f $diff]
}
set show {{value} {expr {$value eq "" ? "-" : $value}}}
foreach point $points {
    lassign $point clock_slew data_slew load
    lappend lines "" "Clock slew $clock_slew ps at the clock ports, data slew $data_slew ps at the inputs, $load fF on the outputs" \
        [format $layout "" "" "" setup "" "" hold "" ""] [format $layout interface port dir flat model diff flat model diff]
    foreach entry $compared {
        lassign $entry interface name direction
        set row [list $interface $name [expr {$direction eq "input" ? "in" : "out"}]]
        foreach check {setup hold} index {0 1} {
            set value_flat [lindex [expr {[dict exists $flat $point $name] ? [dict get $flat $point $name] : {{} {}}}] $index]
            set value_model [lindex [dict get $found $point $name] $index]
            lappend row [apply $show $value_flat] [apply $show $value_model] [judge "$name $check at $point" $value_flat $value_model 1]
        }
        lappend lines [format $layout {*}$row]
    }
    if {[dict size $reset_arcs]} {
        lappend lines [format $layout "" "" "" latest "" "" earliest "" ""]
        dict for {name arcs} $reset_arcs {
            foreach reset [dict keys $arcs] {
                set key "$reset>$name"
                set row [list reset $key arc]
                foreach index {0 1} sign {-1 1} kind {latest earliest} {
                    set value_flat [lindex [expr {[dict exists $flat $point $key] ? [dict get $flat $point $key] : {{} {}}}] $index]
                    set value_model [lindex [dict get $found $point $key] $index]
                    lappend row [apply $show $value_flat] [apply $show $value_model] [judge "$key $kind at $point" $value_flat $value_model $sign]
                }
                lappend lines [format $layout {*}$row]
            }
        }
    }
}
set checks [expr {2 * [llength $points] * ([llength $compared] + [llength [concat {*}[dict values $reset_arcs]]] / 2)}]
lappend lines "" "[llength $compared] ports and [expr {[llength [concat {*}[dict values $reset_arcs]]] / 2}] reset arcs at [llength $points] points: $checks comparisons,\
    [expr {$checks - [llength $no_path]}] with a path; [llength $no_path] without a path on either side."
lappend lines [format "Largest optimism %+.2f ps (fails above +%.2f), largest pessimism %+.2f ps (fails below -%.1f)." \
    $largest_optimism $rounding $largest_pessimism $bound]
foreach {label list} [list "Optimistic" $optimistic "Too pessimistic" $pessimistic "Path on one side only" $one_sided] {
    if {[llength $list]} {
        lappend lines "$label: [llength $list]" {*}[lmap item [lrange $list 0 39] {string cat "  " $item}]
    }
}
if {[llength $no_path]} {
    lappend lines "Without a path on either side: [join [lsort -unique [lmap key $no_path {lindex $key 0}]] {, }]"
}
set failed [expr {[llength $optimistic] + [llength $pessimistic] + [llength $one_sided]}]
lappend lines [expr {$failed ? "compare $level $corner: FAILED" : "compare $level $corner: passed"}]
set stream [open $table w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
progress "table written to $table"
exit [expr {$failed ? 1 : 0}]
