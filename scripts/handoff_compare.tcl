# Top timing model against flat timing

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set side [setting COMPARE_SIDE]
set corner [setting COMPARE_CORNER]
set figures [setting COMPARE_FIGURES]
set table [setting COMPARE_TABLE]
if {$side ni {flat model} || $corner ni {SS FF} || $figures eq ""} {
    puts "compare: COMPARE_SIDE must be flat or model, COMPARE_CORNER SS or FF, and COMPARE_FIGURES set"
    exit 1
}
set started [clock seconds]
proc progress {text} {
    puts "compare $::side $::corner: [expr {[clock seconds] - $::started}] s, $text"
}

# Ports of each interface
set ports {
    streams {ld_valid ld_data[0] ld_data[127] ld_ready rs_ready rs_valid rs_data[0] rs_data[126] rs_last}
    transcript {tr_poly_ready tr_poly_valid tr_poly_data[0] tr_poly_data[94] tr_chal_valid tr_chal_data[0] tr_chal_ready}
    register {reg_req reg_we reg_addr[0] reg_wdata[0] reg_ack reg_rdata[0]}
}

# Check the inputs
set top_netlist [setting COMPARE_TOP_NETLIST]
set inputs [list $top_netlist]
set kit_libs [setting [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]]
if {$side eq "flat"} {
    set sram_dir [setting PLATFORM]/lib/NLDM
    set libs [concat $kit_libs [list $sram_dir/fakeram_256x128.lib $sram_dir/fakeram7_128x64.lib views/scu_pll_$corner.lib]]
    set slice_netlist [setting COMPARE_SLICE_NETLIST]
    set top_spef [setting COMPARE_TOP_SPEF]
    set slice_spef [setting COMPARE_SLICE_SPEF]
    lappend inputs $slice_netlist $top_spef $slice_spef
} else {
    set libs [list [setting COMPARE_MODEL]]
    lappend inputs $figures
}
lappend inputs {*}$libs
set missing [lmap path $inputs {expr {[file readable $path] && [file size $path] ? [continue] : $path}}]
if {![llength $kit_libs] || [llength $missing]} {
    puts "compare: FAILED, missing or empty inputs: [join $missing {, }][expr {[llength $kit_libs] ? "" : " and the kit's Liberty"}]"
    exit 1
}

# Read the libraries
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}

# Link both levels flat, as the flat timing check does
# The slice netlist is read first and linked under the top, and the top's SPEF is read before the slices'.
if {$side eq "flat"} {
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design scu_top
    progress "scu_top linked flat"
    read_spef $top_spef
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $slice $slice_spef
    }
    progress "parasitics read"
} else {
    # Wrap the model in a netlist with the top's ports
    set stream [open $top_netlist]
    set header ""
    while {[gets $stream line] >= 0} {
        if {$header eq "" && ![regexp {^module scu_top\s*\(} $line]} continue
        if {$header ne "" && [regexp {^\s*(wire\s|endmodule|\S+\s+\S+\s*\()} $line]} break
        append header $line \n
    }
    close $stream
    set names [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;} $header]
    set names [lmap {match name} $names {set name}]
    set wrapper [file rootname $figures]_wrapper.v
    set stream [open $wrapper w]
    puts $stream [string map {"module scu_top " "module scu_top_wrapper "} $header]
    puts $stream " scu_top u_model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design scu_top_wrapper
    progress "model [lindex $libs 0] linked, [llength $names] ports"
}

# Constrain the ports alike in both sessions
# Every port is timed against its own clock at the port with no delay outside, no uncertainty and no driving
# cell, so a slack is the arc itself, as the model was written without a driving cell.
create_clock -name net_clk -period 1000 [get_ports net_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name ref_clk -period 8000 [get_ports ref_clk]
if {$side eq "flat"} {
    create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 9 [get_pins u_pll/CLKOUT]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
foreach {interface names} $ports {
    foreach name $names {
        set port [get_ports $name]
        set clock [expr {$interface eq "register" ? "reg_clk" : "net_clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}
progress "constraints set"

# Find the worst slack each way at every port
proc worst {name delay} {
    set port [get_ports $name]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc time_ports {} {
    set found {}
    foreach {interface names} $::ports {
        foreach name $names {
            dict set found $name [list [worst $name max] [worst $name min]]
        }
    }
    return $found
}

# Time the flat design with the sign-off derates and without them
# The model carries no derate, so it is compared with the flat figures without one.
if {$side eq "flat"} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach sram {fakeram7_128x64 fakeram_256x128} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
    }
    set derated [time_ports]
    progress "ports timed with the derates"
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach sram {fakeram7_128x64 fakeram_256x128} {
        set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$sram]
        set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$sram]
    }
    set nominal [time_ports]
    progress "ports timed without them"

    # Keep the flat figures for the model session
    set stream [open $figures w]
    dict for {name values} $nominal {
        puts $stream [list $name {*}[dict get $derated $name] {*}$values]
    }
    close $stream
    progress "figures written to $figures"
    exit 0
}
set found [time_ports]
progress "ports timed"

# Tabulate both against each other
set stream [open $figures]
set flat {}
foreach line [split [string trim [read $stream]] \n] {
    dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $stream
set layout "%-11s %-16s %-4s %8s %8s %8s %7s   %8s %8s %8s %7s"
set lines [list "Top timing model against flat timing at $corner" \
    "Slack in ps of each port against its clock at the port, with no delay outside and 10 fF on outputs." \
    "Flat 5% has the sign-off derates, flat none. The model carries no derate; diff is model less flat without one." ""]
lappend lines [format $layout "" "" "" setup "" "" "" hold "" "" ""]
lappend lines [format $layout interface port dir "flat 5%" flat model diff "flat 5%" flat model diff]
set missing {}
set largest 0.0
foreach {interface names} $ports {
    foreach name $names {
        set row [list $interface $name [expr {[get_property [get_ports $name] direction] eq "input" ? "in" : "out"}]]
        foreach check {setup hold} index {0 1} {
            set figures_flat [expr {[dict exists $flat $name] ? [dict get $flat $name] : {{} {} {} {}}}]
            set flat_derated [lindex $figures_flat $index]
            set flat_slack [lindex $figures_flat [expr {$index + 2}]]
            set model_slack [lindex [dict get $found $name] $index]
            if {$flat_slack eq "" || $flat_derated eq "" || $model_slack eq ""} {
                lappend missing "$name $check"
                lappend row {*}[lmap value [list $flat_derated $flat_slack $model_slack] {expr {$value eq "" ? "-" : $value}}] -
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            set largest [expr {max($largest, abs($difference))}]
            lappend row $flat_derated $flat_slack $model_slack [format %+.1f $difference]
        }
        lappend lines [format $layout {*}$row]
    }
}
lappend lines "" [format "Largest difference %.1f ps over %d ports." $largest [llength [concat {*}[dict values $ports]]]]
if {[llength $missing]} {
    lappend lines "No path found for [join $missing {, }]."
}
set stream [open $table w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
progress "table written to $table"
exit [expr {[llength $missing] ? 1 : 0}]
