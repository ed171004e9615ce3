# Clock gate case of the flat timing check
# Times tests/cases/flat_gate.v with SE held at 1, with the kit's sequential Liberty (GATE_LIBERTY=kit) or with the
# copy that scripts/gate_liberty.tcl writes (copy). make test-flat-timing runs both and expects the gated register
# untimed with the first and timed with the second.
set out $::env(GATE_OUT)
set label $::env(GATE_LIBERTY)
set kit [lsearch -inline [split $::env(FAST_LIBS)] *SEQ_RVT_FF*]
set buffers [lsearch -inline [split $::env(FAST_LIBS)] *INVBUF_RVT_FF*]
if {$kit eq "" || $buffers eq "" || $label ni {kit copy}} {
    puts "flat gate case: FAILED, no RVT sequential or buffer Liberty at FF in FAST_LIBS, or GATE_LIBERTY not kit or copy"
    exit 1
}
source scripts/gate_liberty.tcl
file mkdir $out
read_liberty $buffers
read_liberty [expr {$label eq "kit" ? $kit : [gate_liberty $kit $out]}]
read_verilog tests/cases/flat_gate.v
link_design flat_gate

# Hold SE at 1 as test_mode does in shift
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {en d}]
set_output_delay 0 -clock clk [get_ports q]
set_case_analysis 1 [get_ports se]

set paths [llength [find_timing_paths -to [get_pins u_gated/D] -path_delay max]]
set clocked [llength [get_property [get_pins u_gated/CLK] clocks]]
set enable [llength [find_timing_paths -to [get_pins u_icg/ENA] -path_delay max]]
puts "flat gate case: $label Liberty, u_gated/D has $paths setup paths, u_gated/CLK [expr {$clocked ? "has a clock" : "has no clock"}], u_icg/ENA has $enable setup paths"
