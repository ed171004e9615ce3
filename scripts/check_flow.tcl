# Constraint and supply check of a placed database
# Usage: openroad -exit scripts/check_flow.tcl with ODB, SDC, SIGNOFF_MODE and SUPPLIES set, and FLOW_STAGE set to
# global_place before legalization.

source flow/libraries.tcl
read_db $::env(ODB)
set_parasitics
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "check $name: ok ($detail)"
    } else {
        puts "check $name: FAILED ($detail)"
        incr ::failures
    }
}

# Read the SDC with object queries that fail when they match nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::strict_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::strict_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query $unmatched {
    puts "  matches nothing: $query"
}
verdict sdc_names [expr {![llength $unmatched]}] "mode $::env(SIGNOFF_MODE), [llength $unmatched] queries match nothing"

# Lift test_mode's case analysis while shifting
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so every gated register would read as
# unconstrained. With test_mode free the gates pass the clock, and the rest of the mode is checked as written.
if {$::env(SIGNOFF_MODE) eq "shift"} {
    unset_case_analysis [get_ports test_mode]
}

# Endpoints, clocks and loops
# The multiple-clock check is left out: it ignores case analysis, so it reports every register behind the clock
# mux as clocked by ref_clk too, which the timer itself does not do.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set findings {}
set bounded {}
set spare_clocks 0
set listing 0
foreach line [split [sta::redirect_string_end] \n] {
    if {[string trim $line] eq ""} continue
    # Accept a spare flip-flop whose clock pin is on its group's tie net, since it has no path to time
    if {[regexp {^\s+(spare_\d+_\d+)_flop\d+/CLK$} $line -> group]} {
        set net [[sta::sta_to_db_pin [get_pins [string trim $line]]] getNet]
        if {$net ne "NULL" && [$net getName] eq "${group}_low_net"} {
            incr spare_clocks
            continue
        }
    }
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins} $line]} {
        lappend unclocked_header $line
        continue
    }
    # Accept an endpoint whose only path starts unclocked but is bounded by a set_max_delay
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    if {$listing && [string match "  *" $line]} {
        set pin [get_pins -quiet [string trim $line]]
        if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
            lappend bounded [string trim $line]
            continue
        }
    } else {
        set listing 0
    }
    lappend findings $line
}
# Keep the unclocked-pin warning if anything but the tied spare clocks is listed under it
foreach header [expr {[info exists unclocked_header] ? $unclocked_header : {}}] {
    regexp {There are (\d+) } $header -> count
    if {$count != $spare_clocks} {
        lappend findings $header
    }
}
foreach pin $bounded {
    puts "  bounded by set_max_delay alone: $pin"
}
if {[llength $findings]} {
    puts [join [lrange $findings 0 40] \n]
}
verdict constrained [expr {![llength $findings]}] "mode $::env(SIGNOFF_MODE), [llength $findings] check_setup findings, [llength $bounded] endpoints bounded by set_max_delay alone, $spare_clocks spare flip-flop clocks tied low"

# Report the worst setup path of this mode, with wires estimated from the placement
estimate_parasitics -placement
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$worst ne ""} {
    puts [format "check: mode %s, worst setup slack %.1f ps from %s to %s, total negative slack %.1f ps" $::env(SIGNOFF_MODE) \
        [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] \
        [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
}

# Supplies reach the grid
# Before legalization the cells are off their rails, so only the grid itself and the fixed instances are checked.
set grid_options {}
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "global_place"} {
    set grid_options -floorplanning
}
foreach net $::env(SUPPLIES) {
    set ok [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
    verdict supply_$net $ok [expr {$ok ? "every shape and instance connected" : $message}]
}

if {$failures} {
    puts "check: $failures checks FAILED"
    exit 1
}
puts "check: all passed"
