# Flat timing across both levels

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
set started [clock seconds]
set failures {}
set notes {}

proc verdict {name ok detail} {
    if {$ok} {
        puts "flat check $name: ok ($detail)"
    } else {
        puts "flat check $name: FAILED ($detail)"
        lappend ::failures $name
    }
}

proc progress {text} {
    puts "flat: [expr {[clock seconds] - $::started}] s, $text"
}

# Run a step and return the warnings it printed, which are shown as well
proc warnings_of {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} {
        return -options $options $result
    }
    return [lsearch -all -inline -regexp [split $text \n] {^Warning}]
}

proc give_up {why} {
    puts "flat check inputs: FAILED ($why)"
    set summary "flat $::mode $::corner: setup none, hold none, unannotated unparsed, FAILED (inputs: $why)"
    if {[file isdirectory $::out]} {
        set stream [open $::out/summary.txt w]
        puts $stream $summary
        close $stream
    }
    puts $summary
    exit 1
}

file mkdir $out
if {$mode ni {func shift}} {
    give_up "FLAT_MODE must be func or shift, not '$mode'"
}
if {$corner ni {SS FF}} {
    give_up "FLAT_CORNER must be SS or FF, not '$corner'"
}
foreach report [glob -nocomplain $out/*.rpt $out/summary.txt] {
    file delete $report
}

# Gather the inputs
set kit_libs [setting [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]]
set sram_dir [setting PLATFORM]/lib/NLDM
set macro_libs [list $sram_dir/fakeram_256x128.lib $sram_dir/fakeram7_128x64.lib views/scu_pll_$corner.lib]
set slice_netlist [setting FLAT_SLICE_NETLIST build/scu_slice/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/scu_top/final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/scu_slice/final.spef]
set top_spef [setting FLAT_TOP_SPEF build/scu_top/final.spef]
set sdc [setting FLAT_SDC constraints/scu_top.$mode.sdc]
set case [setting FLAT_CASE]
set unconstrained_list [setting FLAT_UNCONSTRAINED doc/flat_unconstrained.txt]
set with_spef [expr {[setting FLAT_SPEF 1] ne "0"}]
set ideal_clocks [expr {[setting FLAT_IDEAL_CLOCKS 0] ne "0"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Check that every input exists
if {![llength $kit_libs]} {
    give_up "no kit Liberty for $corner, since SLOW_LIBS or FAST_LIBS is not set (make exports both)"
}
set inputs [concat $kit_libs $macro_libs [list $slice_netlist $top_netlist $sdc constraints/scu_top.sdc /opt/signoff/sdc.tcl $unconstrained_list]]
if {$with_spef} {
    lappend inputs $top_spef $slice_spef
}
if {$case ne ""} {
    lappend inputs $case
}
set missing [lmap path $inputs {expr {[file readable $path] ? [continue] : $path}}]
if {[llength $missing]} {
    give_up "missing [join $missing {, }]"
}
# Read the list of endpoints that may stay unconstrained: modes, endpoint pattern and reason, tab-separated
set allowed {}
set stream [open $unconstrained_list]
set number 0
while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 3 || [string trim [lindex $fields 2]] eq ""} {
        close $stream
        give_up "$unconstrained_list line $number is not modes, endpoint and reason separated by tabs"
    }
    lappend allowed [lmap field $fields {string trim $field}]
}
close $stream
puts "flat check inputs: ok ([llength $inputs] files, $slice_netlist, $top_netlist[expr {$with_spef ? ", $top_spef, $slice_spef" : ""}])"

# Time the clock gates as sign-off does
# The kit's ICG has three CLK to GCLK arcs: a falling one for ENA or SE high, a falling one for both low, and a
# default arc for both edges. OpenSTA takes the default arc only while no conditional arc holds, so with SE held at 1
# by test_mode in shift the gate passes the falling edge alone and every register behind it is unclocked
# (tests/cases/flat_gate.v shows it on one gate). Sign-off's timing sessions read the kit's sequential Liberty with
# that first condition left out, so that the default arc carries the rising edge in every mode, and time SE at its
# constant. This check does the same on a copy in its output folder. FLAT_KIT_GATES=1 reads the kit's file
# unchanged, a test run.
set kit_gates [expr {[setting FLAT_KIT_GATES 0] ne "0"}]
source scripts/gate_liberty.tcl
set read_libs {}
foreach lib $kit_libs {
    lappend read_libs [expr {$kit_gates ? $lib : [gate_liberty $lib $out/liberty]}]
}
if {$kit_gates} {
    lappend notes "kit's clock gate arcs read unchanged (FLAT_KIT_GATES=1), a test run"
}

# Read the corner's libraries
# The kit's cells come first, so that the SDC's units (ps, fF) are theirs.
suppress_msg 1212
foreach lib [concat $read_libs $macro_libs] {
    read_liberty $lib
}
progress "libraries of $corner read"

# Link both levels
# The top netlist leaves scu_slice undefined, so the slice netlist is read first and linked under it.
set link_warnings [warnings_of {
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design scu_top
}]
progress "scu_top linked, [llength [get_cells -hierarchical *]] instances"

# Check that every leaf cell has a timing model
# Tap, fill and decap cells have none and carry no signal, so their black boxes are the only warning allowed.
set link_warnings [lsearch -all -inline -not -regexp $link_warnings {module (TAPCELL|FILLER|DECAP)\S* not found}]
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
        set master [get_property $instance ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            lappend black_boxes "[get_full_name $instance] ($master)"
        }
    }
}
foreach slice $slices {
    set found [get_cells -quiet $slice]
    if {$found eq "" || [get_property $found ref_name] ne "scu_slice" || [$found is_leaf]} {
        lappend black_boxes "$slice (no linked scu_slice)"
    }
}
verdict link [expr {![llength $black_boxes] && ![llength $link_warnings]}] \
    "[llength $black_boxes] cells without a timing model[expr {[llength $black_boxes] ? " ([join [lrange $black_boxes 0 9] {, }])" : ""}], [llength $link_warnings] other warnings"

# Read the parasitics, the top first
# OpenSTA joins a slice's port nets to the top's nets at the slice pins only when the top's SPEF is already read.
# Read the other way round, a net driven inside a slice loses its top-level wire.
set left_out [setting FLAT_SPEF_LEAVE_OUT]
if {$with_spef} {
    set spef_warnings [warnings_of {read_spef $top_spef}]
    foreach slice $slices {
        if {$slice eq $left_out} {
            lappend notes "SPEF of $slice left out (FLAT_SPEF_LEAVE_OUT), a test run"
            continue
        }
        lappend spef_warnings {*}[warnings_of {read_spef -path $slice $slice_spef}]
    }
    verdict parasitics [expr {![llength $spef_warnings]}] "[llength $spef_warnings] warnings while reading SPEF"
    progress "parasitics read"
} else {
    verdict parasitics 0 "no SPEF read (FLAT_SPEF=0), a development run"
}

# Read the mode's constraints with clocks propagated
# at_mean_arrival picks the register nearest the mean clock arrival. Plain sta can't tell it which cells are
# macros, and the flat netlist adds the slices' own registers, so while the SDC is read the register query returns
# the top's own standard-cell registers only, the candidates that the top level has on its own.
set ::clock_tree_built [expr {!$ideal_clocks}]
if {$ideal_clocks} {
    lappend notes "ideal clocks (FLAT_IDEAL_CLOCKS=1), a development run"
}
rename ::sta::all_registers ::sta::all_registers_unfiltered
proc ::sta::all_registers {args} {
    set kept {}
    foreach object [all_registers_unfiltered {*}$args] {
        set instance [expr {[string match *_p_Pin $object] ? [$object instance] : $object}]
        if {[$instance parent] ne [top_instance]} continue
        if {[get_property $instance ref_name] in {fakeram_256x128 fakeram7_128x64 scu_pll}} continue
        lappend kept $object
    }
    return $kept
}
read_sdc $sdc
# Time with sign-off's analysis settings: on-chip variation, recovery and removal at asynchronous resets, and
# clock gating checks where logic other than a clock gate cell gates a clock
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
rename ::sta::all_registers {}
rename ::sta::all_registers_unfiltered ::sta::all_registers
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "flat: $clock port budgets count from $pin"
}
progress "$sdc read"

# The clock gates and the registers behind them
# Each gate's GCLK is followed through buffers and inverters to the clock pins that it drives.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
proc gated_clock_pins {gate} {
    set found {}
    set others {}
    set frontier [list [$gate find_pin GCLK]]
    while {[llength $frontier]} {
        set next {}
        foreach load [get_fanout -from $frontier -pin_levels 1 -flat] {
            if {[get_property $load direction] ne "input"} continue
            set cell [[$load instance] liberty_cell]
            if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                foreach pin [get_pins -of_objects [$load instance] -filter "direction == output"] {
                    lappend next $pin
                }
            } elseif {[get_property $load is_register_clock]} {
                lappend found $load
            } else {
                lappend others $load
            }
        }
        set frontier $next
    }
    return [list $found $others]
}

# Derate the slices' table SRAMs as the slice constraints do
# They have a typical view only. The top constraints derate the mask SRAM alone, since at the top the slice is a
# timing model.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Apply a test case
# A case file sets case_through, the pins of the paths that it spoils, and defines apply_case. The paths through
# those pins are found among the 10 worst of each endpoint that the pins feed, without -through, which takes hours
# on this netlist.
proc worst_through {pins} {
    set loads [lmap pin [get_fanout -from $pins -pin_levels 1 -flat] {get_full_name $pin}]
    set ends [get_fanout -from $pins -endpoints_only -flat]
    foreach end [find_timing_paths -to $ends -path_delay max -group_path_count 100000 -endpoint_path_count 10 \
        -unique_paths_to_endpoint -sort_by_slack] {
        foreach pin [[$end path] pins] {
            if {[get_full_name $pin] in $loads} {
                return [format %.1f [sta::time_sta_ui [$end slack]]]
            }
        }
    }
    return none
}

if {$case ne ""} {
    source $case
    set before [worst_through $case_through]
    puts "flat: applying case $case"
    apply_case
    puts "flat: case paths through [join [lmap pin $case_through {get_full_name $pin}] {, }]: setup slack $before ps before, [worst_through $case_through] ps after"
    lappend notes "case $case applied"
}

# Report paths into a file
proc report_ends {file title ends} {
    set options {-format full_clock_expanded -fields {input_pins hier_pins net fanout cap slew}}
    sta::parse_report_path_options report_ends options full_clock_expanded 1
    set stream [open $file a]
    puts $stream $title
    close $stream
    sta::redirect_file_append_begin $file
    sta::report_path_ends $ends
    sta::redirect_file_end
}

# Find the worst slack and the total negative slack of a group
# Every path search frees the path ends of the search before, so each slack is read at once.
# The violating endpoints are also counted by the levels of their start and end points.
proc level_of {pin} {
    expr {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice] ? $slice : "top"}
}

set levels {}
proc group_figures {group side} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $worst]} {
        return {}
    }
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set tns 0.0
    foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 -slack_max 0] {
        set tns [expr {$tns + [$end slack]}]
        set key [list $side "[level_of [[[$end path] start_path] pin]] to [level_of [$end pin]]"]
        dict update ::levels $key figures {
            lassign [expr {[info exists figures] ? $figures : {0 0.0}}] count sum
            set figures [list [incr count] [expr {$sum + [sta::time_sta_ui [$end slack]]}]]
        }
    }
    return [list $wns [sta::time_sta_ui $tns]]
}

# Report each path group
# Search once, so that the path groups exist.
report_checks -path_delay max -format end > /dev/null
set groups [lsort [sta::path_group_names]]
set table [open $out/groups.rpt w]
puts $table "Path groups, $mode $corner (ps)\n"
puts $table [format "%-16s %12s %14s %12s %14s" group "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set setup_worst {}
set hold_worst {}
foreach group $groups {
    set setup [group_figures $group max]
    set hold [group_figures $group min]
    set row [list $group]
    foreach figures [list $setup $hold] {
        lappend row {*}[expr {[llength $figures] ? [lmap value $figures {format %.1f $value}] : {- -}}]
    }
    puts $table [format "%-16s %12s %14s %12s %14s" {*}$row]
    if {[llength $setup]} {
        lappend setup_worst [lindex $setup 0]
    }
    if {[llength $hold]} {
        lappend hold_worst [lindex $hold 0]
    }
}
puts $table "\nViolating endpoints by level, $mode $corner (ps)\n"
puts $table [format "%-6s %-24s %10s %14s" side levels endpoints TNS]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $levels]]] {
    lassign [dict get $levels $key] count sum
    puts $table [format "%-6s %-24s %10d %14.1f" [dict get {max setup min hold} [lindex $key 0]] [lindex $key 1] $count $sum]
}
close $table
puts [string trimright [read [set stream [open $out/groups.rpt]]][close $stream]]
progress "[llength $groups] path groups"

# Report the worst paths each way
foreach side {max min} name {setup hold} {
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 20 -sort_by_slack] 0 19]
    report_ends $out/$name.rpt "Worst [llength $ends] $name paths, $mode $corner\n" $ends
}
progress "worst paths reported"

# Collect the start and end points of each slice boundary
# Every slice port is registered inside the slice, so a path across a boundary either ends at a register that a
# slice input feeds and starts outside that slice, or starts at a register that drives a slice output and ends
# outside it. The paths are searched from those points, because -through the slices' pins takes hours on this
# netlist. The clock port carries no data and is left out.
proc under {slice objects inside} {
    lmap object $objects {
        expr {[string match $slice/* [get_full_name $object]] == $inside ? $object : [continue]}
    }
}

proc start_objects {pins} {
    set found {}
    foreach pin $pins {
        lappend found [expr {[$pin is_top_level_port] ? [get_ports [get_full_name $pin]] : [$pin instance]}]
    }
    return [lsort -unique $found]
}

set crossings {}
foreach slice $slices {
    set inputs [lmap pin [get_pins -filter "direction == input" $slice/*] {
        expr {[string match */core_clk [get_full_name $pin]] ? [continue] : $pin}
    }]
    set ends [get_fanout -from $inputs -endpoints_only -flat]
    set starts [under $slice [start_objects [get_fanin -to $ends -startpoints_only -flat]] 0]
    lappend crossings [dict create name "$slice in" slice $slice inward 1 starts $starts ends $ends]
    set outputs [get_pins -filter "direction == output" $slice/*]
    set starts [under $slice [start_objects [get_fanin -to $outputs -startpoints_only -flat]] 1]
    set ends [under $slice [get_fanout -from $outputs -endpoints_only -flat] 0]
    lappend crossings [dict create name "$slice out" slice $slice inward 0 starts $starts ends $ends]
}

# Find the worst boundary paths of a crossing, one an endpoint
# A search with -from never ends when the set holds the register whose clock pin the SDC's port delays take as
# reference, which is a top register and can feed a slice. Paths into a slice are therefore searched with -to
# alone, the 10 worst of each endpoint, and those that start inside the slice are dropped. An endpoint whose 10
# paths all start inside the slice is counted as hidden, since its boundary path can only be better than them.
set paths_per_end 10
proc crossing_paths {crossing side count {slack_max 1e30}} {
    if {![dict get $crossing inward]} {
        set found [find_timing_paths -from [dict get $crossing starts] -to [dict get $crossing ends] -path_delay $side \
            -group_path_count $count -sort_by_slack -slack_max $slack_max]
        return [lrange $found 0 [expr {$count - 1}]]
    }
    set found [find_timing_paths -to [dict get $crossing ends] -path_delay $side -group_path_count 10000000 \
        -endpoint_path_count $::paths_per_end -unique_paths_to_endpoint -sort_by_slack -slack_max $slack_max]
    set kept {}
    set paths {}
    foreach end $found {
        set endpoint [get_full_name [$end pin]]
        dict incr paths $endpoint
        if {[dict exists $kept $endpoint]} continue
        if {[string match [dict get $crossing slice]/* [get_full_name [[[$end path] start_path] pin]]]} continue
        dict set kept $endpoint $end
    }
    set ::hidden 0
    dict for {endpoint total} $paths {
        if {$total >= $::paths_per_end && ![dict exists $kept $endpoint]} {
            incr ::hidden
        }
    }
    return [lrange [dict values $kept] 0 [expr {$count - 1}]]
}

# Rank the crossings and report the worst 20 boundary paths each way
set boundary_figures {}
set empty_crossings {}
foreach side {max min} name {setup hold} {
    set ranked {}
    set table {}
    set violating 0
    set hidden_ends 0
    foreach crossing $crossings {
        set starts [dict get $crossing starts]
        set ends [dict get $crossing ends]
        if {![llength $starts] || ![llength $ends]} {
            lappend empty_crossings "[dict get $crossing name] ([llength $starts] start and [llength $ends] end points)"
            continue
        }
        set slacks [lmap end [crossing_paths $crossing $side 20] {sta::time_sta_ui [$end slack]}]
        set hidden [expr {[dict get $crossing inward] ? $::hidden : "-"}]
        foreach slack $slacks {
            lappend ranked [list $slack [dict get $crossing name]]
        }
        set tns 0.0
        set violators [crossing_paths $crossing $side 10000000 0]
        foreach end $violators {
            set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
        }
        incr violating [llength $violators]
        if {[string is integer $hidden]} {
            incr hidden_ends $hidden
        }
        lappend table [format "%-14s %8d %8d %12s %14.1f %10d %8s" [dict get $crossing name] [llength $starts] [llength $ends] \
            [expr {[llength $slacks] ? [format %.1f [lindex $slacks 0]] : "-"}] $tns [llength $violators] $hidden]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 19]
    set file $out/boundary_$name.rpt
    set stream [open $file w]
    puts $stream "Paths across a slice boundary, $name, $mode $corner (ps)\n"
    puts $stream [format "%-14s %8s %8s %12s %14s %10s %8s" crossing starts ends worst TNS violating hidden]
    puts $stream [join $table \n]
    close $stream
    foreach crossing $crossings {
        set count [llength [lsearch -all -index 1 -exact $ranked [dict get $crossing name]]]
        if {$count} {
            report_ends $file "\n[dict get $crossing name]: $count of the worst [llength $ranked]\n" [crossing_paths $crossing $side $count]
        }
    }
    set worst [expr {[llength $ranked] ? [format %.1f [lindex $ranked 0 0]] : "none"}]
    dict set boundary_figures $name [list $worst $violating $hidden_ends]
    puts "flat: boundary $name worst $worst ps, $violating violating endpoints, $hidden_ends hidden"
    puts [join $table \n]
}
progress "boundary paths reported"

# Count the unannotated drivers
# A driver whose net has no load carries no timing and is listed apart.
sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set lines [split [read [set stream [open $out/annotation.rpt]]][close $stream] \n]
set unannotated ""
set partial ""
set loaded {}
set dangling {}
set listing 0
foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
        set listing 1
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set listing 0
    } elseif {$listing && [regexp {^ (\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        set loads [lmap pin [get_fanout -from $driver -pin_levels 1 -flat] {
            expr {$pin eq $driver || [get_full_name $pin] eq [get_full_name $driver] ? [continue] : $pin}
        }]
        if {$driver ne "" && ![llength $loads]} {
            lappend dangling $name
        } else {
            lappend loaded $name
        }
    }
}
set stream [open $out/annotation.rpt a]
puts $stream "\nUnannotated drivers with loads: [llength $loaded]"
puts $stream [join [lmap name $loaded {string cat "  " $name}] \n]
puts $stream "Unannotated drivers without loads: [llength $dangling]"
puts $stream [join [lmap name $dangling {string cat "  " $name}] \n]
close $stream
set unannotated_count [expr {$unannotated eq "" || $partial eq "" ? "unparsed" : [llength $loaded] + $partial}]

# Check the endpoints and clocks
# The multiple-clock check is left out, because it ignores case analysis and lists every register behind the
# clock mux as clocked by both of its clocks.
sta::redirect_file_begin $out/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
sta::redirect_file_end
set findings {}
set unconstrained {}
set spare_clocks 0
set unclocked_header {}
set listing 0
foreach line [split [read [set stream [open $out/check_setup.rpt]]][close $stream] \n] {
    if {[string trim $line] eq ""} continue
    # Accept a spare flip-flop whose clock pin is on its group's tie net, since it has no path to time
    if {[regexp {^\s+((?:\S+/)?spare_\d+_\d+)_flop\d+/CLK$} $line -> group]} {
        set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
        if {$net ne "" && [get_full_name $net] eq "${group}_low_net"} {
            incr spare_clocks
            continue
        }
    }
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins} $line -> count]} {
        set unclocked_header [list $count $line]
        continue
    }
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    if {$listing && [string match "  *" $line]} {
        lappend unconstrained [string trim $line]
        continue
    }
    set listing 0
    lappend findings $line
}
if {[llength $unclocked_header] && [lindex $unclocked_header 0] != $spare_clocks} {
    lappend findings [lindex $unclocked_header 1]
}

# Accept an unconstrained endpoint only where the list names it for this mode with a reason
# An accepted endpoint is also reported with whether a set_max_delay bounds a path into it.
set accepted {}
set unlisted {}
set stream [open $out/check_setup.rpt a]
puts $stream "\nUnconstrained endpoints: [llength $unconstrained], against $unconstrained_list"
foreach name $unconstrained {
    set reason ""
    foreach entry $allowed {
        lassign $entry modes pattern why
        if {$mode in [split $modes ,] && [string match $pattern $name]} {
            set reason $why
            break
        }
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set bound [expr {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] ? "bounded by set_max_delay" : "no path"}]
    if {$reason eq ""} {
        lappend unlisted $name
        puts $stream "  $name ($bound): NOT LISTED"
    } else {
        lappend accepted $name
        puts $stream "  $name ($bound): listed, $reason"
    }
}
close $stream
puts "flat: [llength $unconstrained] unconstrained endpoints, [llength $accepted] listed, [llength $unlisted] not listed"

# Check that every clock gate's enable is timed and every register behind a gate is
# A register counts as timed when its clock pin has a clock and none of its pins is an unconstrained endpoint. With a
# falling edge alone through the gate the clock pin still has its clock, but the register's inputs have no check.
set unconstrained_instances [dict create]
foreach name $unconstrained {
    dict set unconstrained_instances [file dirname $name] 1
}
set gate_lines {}
set untimed_enables {}
set unclocked {}
set gated_count 0
foreach gate $gates {
    lassign [gated_clock_pins $gate] clock_pins other_loads
    set enable [$gate find_pin ENA]
    set test_enable [$gate find_pin SE]
    set timed [expr {[llength [find_timing_paths -to $enable -path_delay max]] && [llength [find_timing_paths -to $enable -path_delay min]]}]
    if {!$timed} {
        lappend untimed_enables [get_full_name $enable]
    }
    set missing [lmap pin $clock_pins {
        expr {[llength [get_property $pin clocks]] && ![dict exists $unconstrained_instances [get_full_name [$pin instance]]] ? \
            [continue] : [get_full_name $pin]}
    }]
    lappend unclocked {*}$missing
    incr gated_count [llength $clock_pins]
    set se_value [sta::pin_sim_logic_value $test_enable]
    lappend gate_lines [format "  %-32s ENA %-9s SE %-2s %6d registers, %d untimed, %d other loads" [get_full_name $gate] \
        [expr {$timed ? "timed" : "UNTIMED"}] $se_value [llength $clock_pins] [llength $missing] [llength $other_loads]]
}
set stream [open $out/check_setup.rpt a]
puts $stream "\nClock gates: [llength $gates], [llength $untimed_enables] with an untimed ENA, $gated_count registers behind them, [llength $unclocked] untimed"
puts $stream [join $gate_lines \n]
foreach name [lrange $unclocked 0 49] {
    puts $stream "  untimed: $name"
}
close $stream
puts [join $gate_lines \n]
progress "annotation and endpoints checked"

# Judge the session
proc figure {value} {
    expr {$value eq "" ? "none" : [format %.1f $value]}
}

set setup_wns [expr {[llength $setup_worst] ? [tcl::mathfunc::min {*}$setup_worst] : ""}]
set hold_wns [expr {[llength $hold_worst] ? [tcl::mathfunc::min {*}$hold_worst] : ""}]
verdict setup [expr {$setup_wns ne "" && $setup_wns >= 0}] "worst [figure $setup_wns] ps over [llength $setup_worst] path groups"
verdict hold [expr {$hold_wns ne "" && $hold_wns >= 0}] "worst [figure $hold_wns] ps over [llength $hold_worst] path groups"
lassign [dict get $boundary_figures setup] boundary_setup boundary_setup_count boundary_setup_hidden
lassign [dict get $boundary_figures hold] boundary_hold boundary_hold_count boundary_hold_hidden
set boundary_detail "setup $boundary_setup ps with $boundary_setup_count violating and $boundary_setup_hidden hidden"
append boundary_detail ", hold $boundary_hold ps with $boundary_hold_count violating and $boundary_hold_hidden hidden"
if {[llength $empty_crossings]} {
    append boundary_detail ", nothing found for [join [lsort -unique $empty_crossings] {, }]"
}
verdict boundary [expr {![llength $empty_crossings] && "none" ni [list $boundary_setup $boundary_hold] \
    && !$boundary_setup_count && !$boundary_hold_count}] $boundary_detail
set annotation_detail "[llength $loaded] unannotated and [expr {$partial eq "" ? "unparsed" : $partial}] partially annotated drivers, [llength $dangling] unannotated without loads"
if {$unannotated eq "" || $partial eq ""} {
    append annotation_detail ", report unparsed"
}
if {!$with_spef} {
    append annotation_detail ", no SPEF read"
}
verdict annotation [expr {$with_spef && $unannotated_count eq "0"}] $annotation_detail
verdict constrained [expr {![llength $findings] && ![llength $unlisted]}] \
    "[llength $unconstrained] unconstrained endpoints, [llength $unlisted] of them not listed in $unconstrained_list, [llength $findings] other check_setup findings, $spare_clocks spare flip-flop clocks tied low"
verdict gates [expr {[llength $gates] > 0 && ![llength $untimed_enables] && ![llength $unclocked] && $gated_count > 0}] \
    "[llength $gates] clock gates, [llength $untimed_enables] with an untimed ENA, $gated_count registers behind them, [llength $unclocked] untimed"
foreach line [lrange $findings 0 19] {
    puts "  $line"
}
set ideal [lmap clock [all_clocks] {expr {[$clock is_propagated] ? [continue] : [get_name $clock]}}]
verdict clocks [expr {!$ideal_clocks && ![llength $ideal]}] [expr {$ideal_clocks ? "ideal, a development run" : \
    "[llength [all_clocks]] clocks, [expr {[llength $ideal] ? "ideal: [join $ideal {, }]" : "all propagated"}]"}]

# Check that every report section was written
set empty {}
foreach section {groups setup hold boundary_setup boundary_hold annotation check_setup} {
    if {![file exists $out/$section.rpt] || [file size $out/$section.rpt] == 0} {
        lappend empty $section
    }
}
foreach section {setup hold boundary_setup boundary_hold} {
    set text [read [set stream [open $out/$section.rpt]]][close $stream]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        lappend empty "$section (no path)"
    }
}
verdict sections [expr {![llength $empty]}] [expr {[llength $empty] ? "missing [join $empty {, }]" : "7 reports in $out"}]

# Write the summary
set summary "flat $mode $corner: setup [figure $setup_wns] ps, hold [figure $hold_wns] ps, unannotated $unannotated_count"
set result [expr {[llength $failures] ? "FAILED ([join $failures {, }])" : "passed"}]
set stream [open $out/summary.txt w]
puts $stream "$summary, $result"
foreach note $notes {
    puts $stream "note: $note"
}
close $stream
foreach note $notes {
    puts "flat: note: $note"
}
progress "done"
puts "$summary, $result"
exit [expr {[llength $failures] ? 1 : 0}]
