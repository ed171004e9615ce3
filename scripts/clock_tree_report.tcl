# Top clock tree latency
source flow/libraries.tcl
source scripts/clock_latency.tcl
set database $::env(TREE_ODB)
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set out $::env(TREE_OUT)
foreach file [concat $database $spef] {
    if {![file exists $file]} {
        error "tree: $file does not exist"
    }
}
puts "tree: reading $database at $corner"

# Load the design with the tree's parasitics
# A routed database comes with its extracted SPEF; before routing the wires are estimated from placement.
read_db $database
if {$spef ne ""} {
    read_spef $spef
} else {
    set_parasitics
    estimate_parasitics -placement
}

# Read the functional constraints with clocks propagated
# The functional mode holds scan_en at 0, so that only the ports' own paths mark port registers, as in sign-off.
set ::clock_tree_built 1
set sdc_mode func
read_sdc $::env(SDC)
set clocks {core_clk net_clk reg_clk}
foreach clock_name $clocks {
    if {[sta::find_clock $clock_name] eq "NULL"} {
        error "tree: the SDC defines no clock $clock_name"
    }
}

# Measure every register of each clock
set lines {}
foreach clock_name $clocks {
    set latencies($clock_name) [register_latencies $clock_name]
    lassign [latency_summary $latencies($clock_name)] count mean($clock_name) low high
    if {$count == 0} {
        error "tree: $clock_name reaches no register of the top"
    }
    set summary($clock_name) [list $count $mean($clock_name) $low $high]
    lappend lines [format "tree: %s %s registers %d mean %.1f min %.1f max %.1f spread %.1f" \
        $clock_name $corner $count $mean($clock_name) $low $high [expr {$high - $low}]]
}

# Collect the registers on port paths
# A port register captures from an input or launches to an output. Clock and reset ports are left out, and so
# are the test controls, which the functional mode holds constant.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set port_instances {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_sources || [string match *_rst_n $name]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set port_instances [get_full_name [$pin instance]] 1
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        dict set port_instances [get_full_name [$pin instance]] 1
    }
}

# Measure each port register against its clock's mean
foreach clock_name $clocks {
    set worst_pin ""
    set worst 0.0
    set port_count 0
    dict for {pin latency} $latencies($clock_name) {
        if {![dict exists $port_instances [get_full_name [$pin instance]]]} continue
        set distance [expr {$latency - $mean($clock_name)}]
        lappend lines [format "port: %s %s %s latency %.2f distance %.2f" $clock_name $corner [get_full_name $pin] \
            $latency $distance]
        incr port_count
        if {$worst_pin eq "" || abs($distance) > abs($worst)} {
            set worst_pin [get_full_name $pin]
            set worst $distance
        }
    }
    set ports($clock_name) [list $port_count $worst_pin $worst]
    lappend lines [format "tree: %s %s port_registers %d worst %s distance %.1f" $clock_name $corner $port_count \
        [expr {$worst_pin eq "" ? "none" : $worst_pin}] $worst]
}

# Read the slice's own register latency at this corner
set slice_file [file join $::env(SLICE_LATENCY) scu_slice_$corner.txt]
if {![file exists $slice_file]} {
    error "tree: $slice_file does not exist, run make slice-latency"
}
set handle [open $slice_file]
set slice_own ""
foreach line [split [read $handle] \n] {
    regexp "^slice-latency: scu_slice $corner mean (\\S+)" $line -> slice_own
}
close $handle
if {$slice_own eq ""} {
    error "tree: $slice_file has no mean for $corner"
}

# Measure the slices' registers as the arrival at each slice's clock pin plus the slice's own latency
set slice_sum 0.0
set slice_count 0
foreach inst [get_cells -hierarchical *] {
    if {[[$inst cell] name] ne "scu_slice"} continue
    set pin [get_pins [get_full_name $inst]/core_clk]
    set arrival [pin_latency $pin rise core_clk]
    if {$arrival eq ""} {
        error "tree: core_clk does not reach [get_full_name $pin]"
    }
    set registers [expr {$arrival + $slice_own}]
    lappend lines [format "slice: %s %s pin %.1f own %.1f registers %.1f" [get_full_name $inst] $corner $arrival \
        $slice_own $registers]
    set slice_sum [expr {$slice_sum + $registers}]
    incr slice_count
}
if {$slice_count == 0} {
    error "tree: the design has no scu_slice instance"
}
set slice_mean [expr {$slice_sum / $slice_count}]
set offset [expr {$mean(core_clk) - $slice_mean}]
lappend lines [format "offset: core_clk %s top %.1f slices %.1f offset %.1f" $corner $mean(core_clk) $slice_mean $offset]

# Print the table and write the figures
puts [format "%-8s %-6s %9s %8s %8s %8s %8s %6s %-9s" clock corner registers mean min max spread ports "worst(ps)"]
foreach clock_name $clocks {
    lassign $summary($clock_name) count average low high
    lassign $ports($clock_name) port_count worst_pin worst
    puts [format "%-8s %-6s %9d %8.1f %8.1f %8.1f %8.1f %6d %9.1f" $clock_name $corner $count $average $low $high \
        [expr {$high - $low}] $port_count $worst]
}
puts [format "core_clk against the slices at %s: top %.1f ps, slices %.1f ps, offset %.1f ps" $corner $mean(core_clk) \
    $slice_mean $offset]
foreach line $lines {
    if {![string match port:* $line]} {
        puts $line
    }
}
file mkdir $out
set handle [open [file join $out tree_$corner.txt.part] w]
puts $handle "source: $database [expr {$spef eq {} ? {placement estimate} : $spef}]"
puts $handle [join $lines \n]
close $handle
file rename -force [file join $out tree_$corner.txt.part] [file join $out tree_$corner.txt]
puts "tree: wrote [file join $out tree_$corner.txt]"
