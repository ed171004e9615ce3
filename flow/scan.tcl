# Scan flops and chains

# Swap flip-flops for scan flip-flops
# The two masters differ in pins, so each flop is rebuilt under its own name with its nets. Synchronizer first
# stages stay plain, so that no chain passes through them.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set flops 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        set name [$inst getName]
        if {[string match *first_stage* $name]} continue
        set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        foreach pin {CLK D QN} net $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_en
        incr flops
    }
    puts "floorplan: $flops flip-flops swapped for SDFH"
}

# Find the clock port or macro pin that feeds a flop's clock pin, through buffers, inverters, clock gates and
# the clock mux
proc clock_sources {iterm} {
    set sources {}
    set pending [list [$iterm getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach term [$net getBTerms] {
            lappend sources [$term getName]
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend sources [$inst getName]/[[$driver getMTerm] getName]
                continue
            }
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set pin [[$input getMTerm] getName]
                if {[string match ICG* $master] && $pin ne "CLK"} continue
                lappend pending [$input getNet]
            }
        }
    }
    return $sources
}

# Order flops in a serpentine through rows of bands, so that each link is short
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Find the flop nearest a port's pin
proc nearest_flop {flops port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Stitch the scan flops of each domain into the chains given for it
# chains is a list of domain and scan port index lists, such as {core {0 1}}. A domain is named by the
# clock port that feeds it, and the core domain is everything else (the PLL and the reference clock).
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # Sort the scan flops by domain
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set sources [clock_sources [$inst findITerm CLK]]
        set domain core
        foreach port {net_clk reg_clk} name {net reg} {
            if {$port in $sources} {
                set domain $name
            }
        }
        dict lappend domains $domain $inst
    }

    # Link each chain and drive its scan output through a buffer
    set buffer [$db findMaster BUFx2_ASAP7_75t_L]
    dict for {domain indices} $chains {
        if {![dict exists $domains $domain]} {
            error "scan: no flops in the $domain domain"
        }
        # Reserve the flops nearest each chain's ports for its ends
        # The first and last flops then sit by the pins, so the port paths stay short and the port registers share
        # the clock tree's nearby leaves.
        set flops [dict get $domains $domain]
        set ends {}
        foreach index $indices {
            set first [nearest_flop $flops scan_in\[$index\]]
            set flops [lsearch -all -inline -not -exact $flops $first]
            set last [nearest_flop $flops scan_out\[$index\]]
            set flops [lsearch -all -inline -not -exact $flops $last]
            dict set ends $index [list $first $last]
        }
        set ordered [serpentine $flops [expr {10 * $dbu}]]
        set count [llength $indices]
        set size [expr {int(ceil([llength $ordered] / double($count)))}]
        foreach index $indices {
            lassign [dict get $ends $index] first last
            set links [concat [list $first] [lrange $ordered 0 [expr {$size - 1}]] [list $last]]
            set ordered [lrange $ordered $size end]
            set previous [[$block findBTerm scan_in\[$index\]] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_in_$index]
                [$block findBTerm scan_in\[$index\]] connect $previous
            }
            foreach inst $links {
                [$inst findITerm SI] connect $previous
                set output [$inst findITerm QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block [$inst getName]_scan]
                    $output connect $previous
                }
            }

            # Drive the scan output from the last flop through a buffer, in place of its tie
            set port [$block findBTerm scan_out\[$index\]]
            set tied [$port getNet]
            $port disconnect
            if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
                foreach term [$tied getITerms] {
                    odb::dbInst_destroy [$term getInst]
                }
                odb::dbNet_destroy $tied
            }
            set port_net [odb::dbNet_create $block scan_out_chain_$index]
            $port connect $port_net
            set last [lindex $links end]
            set drive [odb::dbInst_create $block $buffer scan_out_buffer_$index]
            lassign [$last getLocation] x y
            $drive setLocation $x $y
            $drive setPlacementStatus PLACED
            [$drive findITerm A] connect $previous
            [$drive findITerm Y] connect $port_net
            puts "scan: chain $index in the $domain domain has [llength $links] flops"
        }
    }
}
