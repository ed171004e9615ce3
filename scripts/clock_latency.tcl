# Clock latency at register pins

# Return the edge (rise or fall) at which a register's clock pin launches, or nothing for a gate or latch
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Return the latency of one clock at a pin in ps, midway between its early and late arrival
# The arrival counts from the source edge that the path started on, so an inverted or falling leaf is measured
# from its own edge. An empty result means that the clock does not reach the pin.
proc pin_latency {pin edge clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set clock [sta::find_clock $clock_name]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
            if {$name ne $clock_name} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            lappend times [expr {([$path arrival] - [$clock time $source]) * 1e12}]
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Return {pin latency ...} for every flip-flop that the clock reaches, macros and clock gates aside
proc register_latencies {clock_name} {
    sta::worst_slack_cmd max
    set latencies {}
    foreach pin [all_registers -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock]} continue
        set edge [active_edge $pin]
        if {$edge eq ""} continue
        set latency [pin_latency $pin $edge $clock_name]
        if {$latency ne ""} {
            lappend latencies $pin $latency
        }
    }
    return $latencies
}

# Return {count mean min max} of a latency list
proc latency_summary {latencies} {
    set values [dict values $latencies]
    if {![llength $values]} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
