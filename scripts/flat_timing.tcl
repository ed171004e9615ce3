# Flat timing across the slice and the top

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
file mkdir $out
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

# Stop at once on a session that can't run
proc give_up {why} {
    puts "flat check inputs: FAILED ($why)"
    puts "flat $::mode $::corner: FAILED, $why"
    exit 1
}

if {$mode ni {func shift}} {
    give_up "FLAT_MODE must be func or shift, not '$mode'"
}
if {$corner ni {SS FF}} {
    give_up "FLAT_CORNER must be SS or FF, not '$corner'"
}

# Gather the inputs
set kit_libs [setting [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]]
set sram_dir [setting PLATFORM]/lib/NLDM
set macro_libs [list $sram_dir/fakeram_256x128.lib $sram_dir/fakeram7_128x64.lib views/scu_pll_$corner.lib]
set slice_netlist [setting FLAT_SLICE_NETLIST build/scu_slice/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/scu_top/final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/scu_slice/final.spef]
set top_spef [setting FLAT_TOP_SPEF build/scu_top/final.spef]
set sdc constraints/scu_top.$mode.sdc
set case [setting FLAT_CASE]
set with_spef [expr {[setting FLAT_SPEF 1] ne "0"}]
set ideal_clocks [expr {[setting FLAT_IDEAL_CLOCKS 0] ne "0"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Check that every input exists
if {![llength $kit_libs]} {
    give_up "no kit Liberty for $corner (run from make, which exports SLOW_LIBS and FAST_LIBS)"
}
set inputs [concat $kit_libs $macro_libs [list $slice_netlist $top_netlist $sdc /opt/signoff/sdc.tcl]]
if {$with_spef} {
    lappend inputs $slice_spef $top_spef
}
if {$case ne ""} {
    lappend inputs $case
}
set missing {}
foreach path $inputs {
    if {![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    give_up "missing: [join $missing {, }]"
}
puts "flat check inputs: ok ([llength $inputs] files)"

# Read the corner's libraries
# The kit's cells come first, so that the SDC's units (ps, fF) are theirs.
suppress_msg 1212
foreach lib [concat $kit_libs $macro_libs] {
    read_liberty $lib
}
progress "libraries of $corner read"

# Link both levels
# The top netlist leaves scu_slice undefined, so the slice netlist is read first and linked under it.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design scu_top
progress "scu_top linked, [llength [get_cells -hierarchical *]] instances"

# Check that every leaf cell has a timing model
# Tap and filler cells have none and carry no signal, so they may stay black boxes.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
        set master [get_property $instance ref_name]
        if {![string match {TAPCELL*} $master] && ![string match {FILLER*} $master] && ![string match {DECAP*} $master]} {
            lappend black_boxes "[get_full_name $instance] ($master)"
        }
    }
}
foreach slice $slices {
    set found [get_cells -quiet $slice]
    if {$found eq "" || [get_property $found ref_name] ne "scu_slice"} {
        lappend black_boxes "$slice (not a linked scu_slice)"
    }
}
verdict link [expr {![llength $black_boxes]}] "[llength $black_boxes] cells without a timing model[expr {[llength $black_boxes] ? {: } : {}}][join [lrange $black_boxes 0 9] {, }]"

# Read the parasitics, each slice copy under its own instance
if {$with_spef} {
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
    progress "parasitics read"
} else {
    lappend notes "no SPEF read (FLAT_SPEF=0)"
}

# Read the mode's constraints with clocks propagated
# at_mean_arrival in the SDC picks the register nearest the mean clock arrival. Plain sta can't tell it which cells
# are macros, and the flat netlist adds the slices' own registers, so while the SDC is read the register query
# returns the top's own standard-cell registers only, the candidates that sign-off of the top level has.
set ::clock_tree_built [expr {!$ideal_clocks}]
if {$ideal_clocks} {
    lappend notes "ideal clocks (FLAT_IDEAL_CLOCKS=1)"
}
rename ::sta::all_registers ::sta::all_registers_unfiltered
proc ::sta::all_registers {args} {
    set kept {}
    foreach object [::sta::all_registers_unfiltered {*}$args] {
        set instance [expr {[string match *Pin* $object] ? [$object instance] : $object}]
        if {[$instance parent] ne [sta::top_instance]} continue
        if {[get_property $instance ref_name] in {fakeram_256x128 fakeram7_128x64 scu_pll}} continue
        lappend kept $object
    }
    return $kept
}
read_sdc $sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_unfiltered ::sta::all_registers
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "flat: $clock port budgets count from $pin"
}
progress "$sdc read"

# Derate the slices' table SRAMs as the slice constraints do
# They have a typical view only. The top constraints derate the mask SRAM alone, since at the top the slice is a
# timing model.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Apply a test case
if {$case ne ""} {
    puts "flat: applying case $case"
    source $case
}

# Report a list of paths into a file
proc report_ends {file title ends} {
    set options {-format full_clock_expanded -fields {input_pins nets fanout cap slew}}
    sta::parse_report_path_options report_ends options full_clock_expanded 1
    set stream [open $file w]
    puts $stream $title
    close $stream
    sta::redirect_file_append_begin $file
    sta::report_path_ends $ends
    sta::redirect_file_end
}

# Find the worst slack and the total negative slack of a group
# Every path search frees the path ends of the one before, so each slack is read at once.
proc group_figures {group side} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $worst]} {
        return {}
    }
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set tns 0.0
    foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10000000 -slack_max 0] {
        set tns [expr {$tns + [$end slack]}]
    }
    return [list $wns [sta::time_sta_ui $tns]]
}

# Report each path group
report_checks -path_delay max -format end > /dev/null
set groups [lsort [sta::path_group_names]]
set table [open $out/groups.rpt w]
puts $table [format "%-16s %12s %12s %12s %12s" group "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
set setup_worst {}
set hold_worst {}
foreach group $groups {
    progress "group $group"
    set setup [group_figures $group max]
    set hold [group_figures $group min]
    set row [list $group]
    foreach figures [list $setup $hold] {
        if {[llength $figures]} {
            lappend row {*}[lmap value $figures {format %.1f $value}]
        } else {
            lappend row - -
        }
    }
    puts $table [format "%-16s %12s %12s %12s %12s" {*}$row]
    if {[llength $setup]} {
        lappend setup_worst [lindex $setup 0]
    }
    if {[llength $hold]} {
        lappend hold_worst [lindex $hold 0]
    }
}
close $table
puts [string trimright [read [set file [open $out/groups.rpt]]][close $file]]
progress "[llength $groups] path groups"

# Report the worst paths each way
foreach side {max min} name {setup hold} {
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 20 -sort_by_slack] 0 19]
    report_ends $out/$name.rpt "Worst [llength $ends] $name paths, $mode $corner" $ends
}
progress "worst paths reported"

# Report the paths across a slice boundary
set boundary [get_pins [lmap slice $slices {string cat $slice /*}]]
set boundary_figures {}
foreach side {max min} name {setup hold} {
    set ends [lrange [find_timing_paths -through $boundary -path_delay $side -group_path_count 20 -sort_by_slack] 0 19]
    report_ends $out/boundary_$name.rpt "Worst [llength $ends] $name paths through a slice boundary, $mode $corner" $ends
    set worst [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
    set violators [llength [find_timing_paths -through $boundary -path_delay $side -group_path_count 10000000 -slack_max 0]]
    dict set boundary_figures $name [list $worst $violators]
    puts "flat: boundary $name worst $worst ps, $violators violating endpoints"
}
progress "boundary paths reported"

# Count unannotated nets
sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated ""
set partial ""
set stream [open $out/annotation.rpt]
foreach line [split [read $stream] \n] {
    regexp {Found (\d+) unannotated drivers} $line -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $line -> partial
}
close $stream

# Check the endpoints and clocks
# The multiple-clock check is left out, because it ignores case analysis and lists every register behind the
# clock mux as clocked twice.
sta::redirect_file_begin $out/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
sta::redirect_file_end
set findings {}
set bounded {}
set listing 0
set stream [open $out/check_setup.rpt]
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    # Accept an endpoint whose only path starts unclocked but is bounded by a set_max_delay
    if {$listing && [string match "  *" $line]} {
        set pin [get_pins -quiet [string trim $line]]
        if {$pin eq ""} {
            set pin [get_ports -quiet [string trim $line]]
        }
        if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
            lappend bounded [string trim $line]
            continue
        }
    } else {
        set listing 0
    }
    lappend findings $line
}
close $stream
progress "annotation and endpoints checked"

# Judge the session
set setup_wns [expr {[llength $setup_worst] ? [tcl::mathfunc::min {*}$setup_worst] : ""}]
set hold_wns [expr {[llength $hold_worst] ? [tcl::mathfunc::min {*}$hold_worst] : ""}]
verdict setup [expr {$setup_wns ne "" && $setup_wns >= 0}] "worst [expr {$setup_wns eq "" ? "none" : [format %.1f $setup_wns]}] ps over [llength $setup_worst] groups"
verdict hold [expr {$hold_wns ne "" && $hold_wns >= 0}] "worst [expr {$hold_wns eq "" ? "none" : [format %.1f $hold_wns]}] ps over [llength $hold_worst] groups"
lassign [dict get $boundary_figures setup] boundary_setup boundary_setup_count
lassign [dict get $boundary_figures hold] boundary_hold boundary_hold_count
verdict boundary [expr {$boundary_setup ne "none" && $boundary_hold ne "none" && !$boundary_setup_count && !$boundary_hold_count}] \
    "setup $boundary_setup ps with $boundary_setup_count violating, hold $boundary_hold ps with $boundary_hold_count violating"
verdict annotation [expr {$with_spef && $unannotated eq "0" && $partial eq "0"}] \
    "[expr {$unannotated eq "" ? "unparsed" : $unannotated}] unannotated and [expr {$partial eq "" ? "unparsed" : $partial}] partially annotated drivers[expr {$with_spef ? "" : ", no SPEF read"}]"
verdict constrained [expr {![llength $findings]}] "[llength $findings] check_setup findings, [llength $bounded] endpoints bounded by set_max_delay alone"
foreach line [lrange $findings 0 20] {
    puts "  $line"
}
verdict clocks [expr {!$ideal_clocks}] [expr {$ideal_clocks ? "ideal, a development run" : "propagated"}]

# Check that every report section was written
set empty {}
foreach section {groups setup hold boundary_setup boundary_hold annotation check_setup} {
    if {![file exists $out/$section.rpt] || [file size $out/$section.rpt] == 0} {
        lappend empty $section
    }
}
foreach section {setup hold boundary_setup boundary_hold} {
    set stream [open $out/$section.rpt]
    set text [read $stream]
    close $stream
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        lappend empty "$section (no path)"
    }
}
verdict sections [expr {![llength $empty]}] "[expr {[llength $empty] ? "missing: [join $empty {, }]" : "7 reports"}]"

# Write the summary
set summary [format "flat %s %s: setup %s ps, hold %s ps, unannotated %s" $mode $corner \
    [expr {$setup_wns eq "" ? "none" : [format %.1f $setup_wns]}] \
    [expr {$hold_wns eq "" ? "none" : [format %.1f $hold_wns]}] \
    [expr {$unannotated eq "" ? "unparsed" : $unannotated}]]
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
