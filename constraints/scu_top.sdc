# Caserta-SCU top constraints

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
    error "scu_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Clocks
# In shift every clock runs at 10 ns and ref_clk reaches the core through the clock mux. In the functional
# modes the core runs on the PLL's output, nine times ref_clk.
if {$shift} {
    set core ref_clk
    set core_period 10000.0
    set net_period 10000.0
    set reg_period 10000.0
    create_clock -name ref_clk -period $core_period [get_ports ref_clk]
    create_clock -name net_clk -period $net_period [get_ports net_clk]
    create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
} else {
    set core_period [expr {8000.0 / 9}]
    set net_period 1000.0
    set reg_period 4000.0
    create_clock -name ref_clk -period 8000 [get_ports ref_clk]
    create_clock -name net_clk -period $net_period [get_ports net_clk]
    create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
    # Create the core clock on the PLL output, traced to ref_clk through the view's zero-delay arc
    create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 9 [get_pins u_pll/CLKOUT]
    set core core_clk
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$shift} {
    # Select ref_clk as the core clock, open the clock gates and bypass the core reset synchronizer
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is left free: it switches between the last shift edge and the capture edge, so the shift mode times
    # it as a data input with its 40% budget below
} else {
    # Select the PLL as the core clock and keep the test enables low
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # Select the functional path
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The timing models are written without a driving cell, because write_timing_model would count it into every arc.
set_load 10 [all_outputs]
if {!([info exists sdc_views] && $sdc_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Slew into the slices
# The slices' timing models carry no transition limit on their pins, so the kit's limit is set on the whole
# design, and repair buffers the long nets into the slices too.
set_max_transition 320 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the mask SRAM by 10%, since it has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
# The slices' fast views give each output's earliest clock-to-output divided by 0.95, so the early derate above
# gives the slice's own earliest arrival, as flat timing reads it (flow/timing_model.tcl).

# Port budgets
source /opt/signoff/sdc.tcl
set at_net [at_mean_arrival net_clk]
set at_reg [at_mean_arrival reg_clk]
set at_core [at_mean_arrival $core]

# In the flow the functional ports keep 15 ps of setup in hand. The flow times both corners in one session, where
# at_mean_arrival takes the register nearest the mean at both; sign-off, with the slow corner alone, took
# u_link.u_load.stage_data[44] for net_clk on the fifth build's top and read tr_chal_valid into u_chal_fifo at
# -8.8 ps where the flow's ECO had left +2.3 ps or more (runs/closure.rst, Fifth build).
set port_margin [expr {$mode eq "flow" ? 15.0 : 0.0}]

# Load and result streams
set stream_budget [expr {($shift ? 0.40 * $net_period : 400) + $port_margin}]
set_input_delay {*}$at_net -max $stream_budget [get_ports {ld_valid ld_data[*] rs_ready}]
set_input_delay {*}$at_net -min 0 [get_ports {ld_valid ld_data[*] rs_ready}]
set_output_delay {*}$at_net -max $stream_budget [get_ports {ld_ready rs_valid rs_data[*] rs_last}]
set_output_delay {*}$at_net -min 0 [get_ports {ld_ready rs_valid rs_data[*] rs_last}]

# Transcript link
set transcript_budget [expr {($shift ? 0.40 * $net_period : 500) + $port_margin}]
set_input_delay {*}$at_net -max $transcript_budget [get_ports {tr_poly_ready tr_chal_valid tr_chal_data[*]}]
set_input_delay {*}$at_net -min 0 [get_ports {tr_poly_ready tr_chal_valid tr_chal_data[*]}]
set_output_delay {*}$at_net -max $transcript_budget [get_ports {tr_poly_valid tr_poly_data[*] tr_chal_ready}]
set_output_delay {*}$at_net -min 0 [get_ports {tr_poly_valid tr_poly_data[*] tr_chal_ready}]

# Register port
set register_budget [expr {($shift ? 0.40 * $reg_period : 2000) + $port_margin}]
set_input_delay {*}$at_reg -max $register_budget [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$at_reg -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$at_reg -max $register_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$at_reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chains by clock
# Chains 0 to 9 shift in the core clock, chain 10 in net_clk and chain 11 in reg_clk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
# In the flow the core chains' inputs keep the ports' 15 ps of setup in hand as well. Chains 0 to 7 enter the slices
# at their first scan flops, which the slices' views time against the pin's slew; on the sixth build's top the SS view
# still read u_slice0/scan_in[1] at -6.2 ps where flat timing read -11.0 ps (runs/closure.rst, Seventh build).
set_input_delay {*}$at_core -max [expr {0.40 * $core_period + $port_margin}] $core_chains
# In the flow the core chains' inputs keep 25 ps of hold in hand. In shift the clock comes through the bypass gate
# and the port budget counts from another register, so the same scan-in path read 19.5 ps less hold there than in
# the flow on the fourth build's top (scan_in[8] into u_final's first scan flop: +11.9 ps in the flow, -7.6 ps in
# shift at FF; runs/closure.rst, Fourth build).
set_input_delay {*}$at_core -min [expr {$mode eq "flow" ? -25.0 : 0.0}] $core_chains
set_input_delay {*}$at_net -max [expr {0.40 * $net_period}] [get_ports {scan_in[10]}]
set_input_delay {*}$at_net -min 0 [get_ports {scan_in[10]}]
set_input_delay {*}$at_reg -max [expr {0.40 * $reg_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$at_reg -min 0 [get_ports {scan_in[11]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$at_core -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$at_core -min 0 $core_outputs
set_output_delay {*}$at_net -max [expr {0.40 * $net_period}] [get_ports {scan_out[10]}]
set_output_delay {*}$at_net -min 0 [get_ports {scan_out[10]}]
set_output_delay {*}$at_reg -max [expr {0.40 * $reg_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$at_reg -min 0 [get_ports {scan_out[11]}]

# Test controls
# They reach every domain but are timed against the core clock, the fastest, so their paths into net_clk and
# reg_clk registers fall under the crossing bounds below. The shift mode times scan_en with its 40% budget of the
# 10 ns period. test_mode is held by case analysis in both sign-off modes, so its budget times no path.
set test_controls [get_ports {test_mode scan_en}]
set test_budget [expr {$mode eq "flow" ? 0.0 : 0.40 * $core_period}]
set_input_delay {*}$at_core -max $test_budget $test_controls
if {$mode eq "flow"} {
    # Leave scan_en's setup out of the flow, which times the functional period
    # At the core period its fanout into the slices' 500 ps of internal enable tree can never close, so repair
    # would only load the tree with buffers. The shift mode times it at 10 ns.
    set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$at_core -min 0 $test_controls

# Crossings between the network and the core
# Bound the FIFO pointers and words, net_clk to core, to one core period, the faster clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks net_clk] -to [get_clocks $core]
# Leave their hold unchecked, since each pointer passes a two-stage synchronizer and each word is held.
set_false_path -hold -from [get_clocks net_clk] -to [get_clocks $core]
# Bound the FIFO pointers and words, core to net_clk, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core] -to [get_clocks net_clk]
# Leave their hold unchecked, for the same reason.
set_false_path -hold -from [get_clocks $core] -to [get_clocks net_clk]

# Crossings between the registers and the core
# Bound the command handshake and its held data, reg_clk to core, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks $core]
# Leave their hold unchecked, since the request passes a synchronizer and the data is held until it is seen.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks $core]
# Bound the acknowledge and the status, core to reg_clk, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks $core] -to [get_clocks reg_clk]
# Leave their hold unchecked, for the same reason.
set_false_path -hold -from [get_clocks $core] -to [get_clocks reg_clk]

# Crossings between the registers and the network
# Bound the core-down level, reg_clk to net_clk, to one net_clk period, the faster clock.
set_max_delay $net_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks net_clk]
# Leave its hold unchecked, since it passes a two-stage synchronizer.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks net_clk]

# Asynchronous resets
# Bound core_rst_n to its synchronizer in the core clock, one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks $core]
# Bound core_rst_n to the reg_clk flops that capture it asynchronously, one reg_clk period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks reg_clk]
# Bound net_rst_n to its synchronizer and to the ready outputs that it gates, one net_clk period.
set_max_delay $net_period -ignore_clock_latency -from [get_ports net_rst_n] -to [get_clocks net_clk]
# Bound reg_rst_n to its synchronizer and to the acknowledge that it gates, one reg_clk period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks reg_clk]
# Leave the resets' hold unchecked, since each is asserted asynchronously and released through a synchronizer.
set_false_path -hold -from [get_ports {core_rst_n net_rst_n reg_rst_n}]

# PLL
# The PLL's view has no arc or check at LOCK, FBDIV and EN. A zero output delay against reg_clk makes FBDIV and EN
# endpoints of the bounds below.
set_output_delay 0 -clock reg_clk [get_pins {u_pll/FBDIV[*] u_pll/EN}]
# Bound LOCK to its synchronizer and to the loss-of-lock capture flops, one reg_clk period.
# The timer warns that LOCK is no valid startpoint (STA-1554) but keeps the bound and starts a path-delay path at the
# pin, which check_pll reports in both modes.
set_max_delay $reg_period -ignore_clock_latency -from [get_pins u_pll/LOCK] -to [get_clocks reg_clk]
# Leave its hold unchecked, since LOCK is asynchronous.
set_false_path -hold -from [get_pins u_pll/LOCK]
# Bound FBDIV and EN from the PLL control to one reg_clk period. EN rises 8 reg_clk cycles after the last divider
# change, so FBDIV is stable at least 7 periods (28 ns) before EN at the pins, against the data sheet's 20 ns.
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins {u_pll/FBDIV[*] u_pll/EN}]
# Bound reg_rst_n, which drops EN as soon as it falls, to one reg_clk period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_pins u_pll/EN]
# Leave their hold unchecked, since the PLL samples FBDIV when EN rises and at no clock edge.
set_false_path -hold -to [get_pins {u_pll/FBDIV[*] u_pll/EN}]
