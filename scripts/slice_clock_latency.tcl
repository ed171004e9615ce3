# Slice register latency below the clock pin
source flow/libraries.tcl
source scripts/clock_latency.tcl
set slice $::env(OUT)
set out $::env(SLICE_LATENCY)
foreach file [list $slice/final.odb $slice/final.spef] {
    if {![file exists $file]} {
        error "slice-latency: $file does not exist"
    }
}
puts "slice-latency: reading $slice/final.odb at $corner"

# Load the routed slice
read_db $slice/final.odb
read_spef $slice/final.spef
set ::clock_tree_built 1
set sdc_mode func
read_sdc constraints/scu_slice.sdc

# Measure from the clock pin, so that the driving cell's own delay is left out
set latencies [register_latencies core_clk]
lassign [latency_summary $latencies] count mean low high
if {$count == 0} {
    error "slice-latency: core_clk reaches no register of the slice"
}
set pin_arrival [pin_latency [sta::get_port_pin [get_ports core_clk]] rise core_clk]
set line [format "slice-latency: scu_slice %s mean %.1f registers %d min %.1f max %.1f pin %.1f" $corner \
    [expr {$mean - $pin_arrival}] $count [expr {$low - $pin_arrival}] [expr {$high - $pin_arrival}] $pin_arrival]
puts $line

file mkdir $out
set handle [open [file join $out scu_slice_$corner.txt] w]
puts $handle $line
close $handle
