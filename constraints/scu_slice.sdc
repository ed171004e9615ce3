# Caserta-SCU slice constraints

# Pick the mode
# The mode files and sign-off name the mode. Without a name the flow times the functional clocks and leaves
# scan_en free, so that shift paths get hold repair too.
if {[info exists sdc_mode]} {
    set mode $sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "scu_slice.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Core clock
set period [expr {$shift ? 10000.0 : 888.9}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$shift} {
    # Open every clock gate through its test enable while shifting
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is left free: it switches between the last shift edge and the capture edge, so the shift mode times
    # it as a data input with its 40% budget below
} else {
    # Keep the clock gates' test enables low in functional operation
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # Select the functional path
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The views are written without a driving cell, because the timing model would count it into every arc.
set_load 10 [all_outputs]
if {!([info exists sdc_views] && $sdc_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the table SRAMs by 10%, since they have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set functional_inputs [get_ports {rst_n ld_* rc_*}]
set functional_outputs [get_ports pt_*]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# In the flow the functional ports keep 10 ps of setup in hand. The flow times both corners in one session, where
# at_mean_arrival takes the register nearest the mean at both; sign-off, with the slow corner alone, took one whose
# clock arrives 9.2 ps later, and read two input paths 9 ps worse than the flow's last timing (runs/closure.rst).
set port_margin [expr {$mode eq "flow" ? 10.0 : 0.0}]

# Load and round control from the top's registers
set input_budget [expr {($shift ? 0.40 * $period : 480.0) + $port_margin}]
set_input_delay {*}$core -max $input_budget $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs

# Partial results to the top's registers
set output_budget [expr {($shift ? 0.40 * $period : 480.0) + $port_margin}]
set_output_delay {*}$core -max $output_budget $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# Scan and test ports
# In the flow the test inputs keep no setup budget, so scan_en's setup is timed at the functional period there.
# In the shift mode scan_en is timed with its 40% budget of the 10 ns period. test_mode is held by case analysis
# in both sign-off modes, so its budget times no path.
set test_budget [expr {$mode eq "flow" ? 0.0 : 0.40 * $period}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
