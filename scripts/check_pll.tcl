# PLL rules check
# Usage: openroad -exit scripts/check_pll.tcl with ODB (a top database), PLL_RULES (layout, timing or both),
# SIGNOFF_MODE for the timing rule, and optionally CASE (a Tcl file that edits the database), SDC_CASE (a Tcl file
# sourced ahead of the SDC) and PLL_SDC (another SDC of the mode).

source flow/libraries.tcl
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "check: applying $::env(CASE)"
    source $::env(CASE)
}
set rules [expr {[info exists ::env(PLL_RULES)] ? $::env(PLL_RULES) : "layout timing"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "check $name: ok ($detail)"
    } else {
        puts "check $name: FAILED ($detail)"
        incr ::failures
    }
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
    lassign $a left bottom right top
    lassign $b other_left other_bottom other_right other_top
    expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}
}

proc inside {inner outer} {
    lassign $inner left bottom right top
    lassign $outer outer_left outer_bottom outer_right outer_top
    expr {$left >= $outer_left && $bottom >= $outer_bottom && $right <= $outer_right && $top <= $outer_top}
}

proc describe {shape} {
    lassign $shape layer left bottom right top
    return "$layer ([um $left], [um $bottom]) to ([um $right], [um $top])"
}

set pll [$block findInst u_pll]
if {$pll eq "NULL" || [[$pll getMaster] getName] ne "scu_pll"} {
    puts "check pll: FAILED (no instance u_pll of scu_pll in $::env(ODB))"
    exit 1
}
set pll_box [$pll getBBox]
set pll_rect [list [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]]
puts "check: u_pll at ([um [lindex $pll_rect 0]], [um [lindex $pll_rect 1]]) [$pll getOrient] in $::env(ODB)"

# Metal shapes of a net
# Each shape is {layer left bottom right top} in database units. Vias give their metal enclosures only, so a via
# counts on both of its metal layers and never by its cut.
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

set wire_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]

proc net_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                lappend shapes {*}[via_shapes $via $x $y]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $::wire_iterator begin $wire
        while {[$::wire_iterator getNextPath $::wire_path]} {
            while {[$::wire_iterator getNextShape $::wire_shape]} {
                set shape [$::wire_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getVia]
                    if {$via eq "NULL"} {
                        set via [$shape getTechVia]
                    }
                    lassign [$shape getViaXY] x y
                    lappend shapes {*}[via_shapes $via $x $y]
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $shapes
}

proc low_metal {layer_name} {
    set level [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
    expr {$level >= 1 && $level <= 5}
}

if {"layout" in $rules} {
    # Take the halo from the data sheet: 10 um around the PLL for cells and for M1 to M5
    set halo [expr {round(10.0 * $dbu)}]
    lassign $pll_rect left bottom right top
    set keep_out [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
    puts "check: keep-out ([um [lindex $keep_out 0]], [um [lindex $keep_out 1]]) to ([um [lindex $keep_out 2]], [um [lindex $keep_out 3]])"

    # Cells and macros in the PLL and its halo
    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst eq $pll || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keep_out]} {
            lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    foreach name [lrange $intruders 0 9] {
        puts "  in the halo: $name"
    }
    verdict pll_halo [expr {![llength $intruders]}] "[llength $intruders] instances inside the PLL or its 10 um halo"

    # Collect the VDDPLL shapes, its pins included, in 10 um bins by layer
    set vddpll [$block findNet VDDPLL]
    set pll_shapes {}
    if {$vddpll ne "NULL"} {
        set pll_shapes [net_shapes $vddpll]
        foreach bterm [$vddpll getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pll_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set bin [expr {10 * $dbu}]
    set pll_bins {}
    foreach shape $pll_shapes {
        lassign $shape layer left bottom right top
        for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
            for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
                dict lappend pll_bins $layer,$x,$y $shape
            }
        }
    }
    set pll_layers [lsort -unique [lmap shape $pll_shapes {lindex $shape 0}]]

    proc touches_vddpll {shape} {
        lassign $shape layer left bottom right top
        for {set x [expr {$left / $::bin}]} {$x <= $right / $::bin} {incr x} {
            for {set y [expr {$bottom / $::bin}]} {$y <= $top / $::bin} {incr y} {
                if {![dict exists $::pll_bins $layer,$x,$y]} continue
                foreach pll_shape [dict get $::pll_bins $layer,$x,$y] {
                    if {[overlaps [lrange $shape 1 4] [lrange $pll_shape 1 4]]} {
                        return 1
                    }
                }
            }
        }
        return 0
    }

    # Read every net's shapes once
    # Signal, clock and supply nets alike, special and routed wires, vias by their metal enclosures.
    puts "check: reading the shapes of [llength [$block getNets]] nets"
    set low_over {}
    set merged {}
    set shape_count 0
    foreach net [$block getNets] {
        set shapes [net_shapes $net]
        incr shape_count [llength $shapes]
        foreach shape $shapes {
            if {[low_metal [lindex $shape 0]] && [overlaps [lrange $shape 1 4] $keep_out]} {
                lappend low_over [list [$net getName] $shape]
            }
            if {$net ne $vddpll && [lindex $shape 0] in $pll_layers && [touches_vddpll $shape]} {
                lappend merged "[$net getName] on [describe $shape]"
            }
        }
    }
    puts "check: $shape_count shapes read"

    # No M1 to M5 over the PLL or its halo
    foreach item [lrange $low_over 0 9] {
        lassign $item name shape
        puts "  over the keep-out: $name on [describe $shape]"
    }
    verdict pll_routing [expr {![llength $low_over]}] \
        "[llength $low_over] wire and via shapes on M1 to M5 over the PLL or its halo"

    # VDDPLL reaches the PLL's own supply pin alone
    set ties {}
    if {$vddpll eq "NULL"} {
        lappend ties "no net VDDPLL"
    } else {
        foreach term [$vddpll getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term getInst] ne $pll || $pin ne "VDDPLL"} {
                lappend ties "[[$term getInst] getName]/$pin ([[[$term getInst] getMaster] getName])"
            }
        }
        foreach term [$vddpll getBTerms] {
            if {[$term getName] ne "VDDPLL"} {
                lappend ties "port [$term getName]"
            }
        }
    }
    foreach term [$pll getITerms] {
        set pin [[$term getMTerm] getName]
        set type [[$term getMTerm] getSigType]
        set net [$term getNet]
        if {$type eq "POWER" && ($net eq "NULL" || $net ne $vddpll)} {
            lappend ties "u_pll/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
        if {$type ne "POWER" && $net ne "NULL" && $net eq $vddpll} {
            lappend ties "u_pll/$pin"
        }
    }
    foreach tie [lrange $ties 0 9] {
        puts "  VDDPLL joins: $tie"
    }
    verdict vddpll_pins [expr {![llength $ties]}] "[llength $ties] pins other than u_pll/VDDPLL on VDDPLL"

    # No pin of another net under a VDDPLL shape
    # Only masters with pins on a layer that VDDPLL uses can touch it.
    set pin_layers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $pin_layers [$master getName]]} {
            set layers {}
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] ne "NULL"} {
                            lappend layers [[$box getTechLayer] getName]
                        }
                    }
                }
            }
            dict set pin_layers [$master getName] [lsort -unique $layers]
        }
        set shared 0
        foreach layer [dict get $pin_layers [$master getName]] {
            if {$layer in $pll_layers} {
                set shared 1
            }
        }
        if {!$shared} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && $net eq $vddpll} continue
            foreach geometry [$term getGeometries] {
                lassign $geometry layer rect
                set shape [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                if {[touches_vddpll $shape]} {
                    lappend merged "pin [$inst getName]/[[$term getMTerm] getName] on [describe $shape]"
                }
            }
        }
    }
    foreach item [lrange $merged 0 9] {
        puts "  touches VDDPLL: $item"
    }
    verdict vddpll_shorts [expr {![llength $merged]}] \
        "[llength $merged] shapes of other nets and pins touch the [llength $pll_shapes] VDDPLL shapes on [join $pll_layers {, }]"

    # VDDPLL stays on the PLL's own grid, over the PLL and its halo
    set strays {}
    foreach shape $pll_shapes {
        if {![inside [lrange $shape 1 4] $keep_out]} {
            lappend strays $shape
        }
    }
    foreach shape [lrange $strays 0 9] {
        puts "  VDDPLL outside the PLL's grid: [describe $shape]"
    }
    set stray_layers [lsort -unique [lmap shape $strays {lindex $shape 0}]]
    verdict vddpll_extent [expr {![llength $strays]}] \
        "[llength $strays] VDDPLL shapes outside the PLL and its halo[expr {[llength $strays] ? " on [join $stray_layers {, }]" : ""}]"
}

if {"timing" in $rules} {
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
    set sdc constraints/scu_top.$mode.sdc
    if {[info exists ::env(PLL_SDC)] && $::env(PLL_SDC) ne ""} {
        set sdc $::env(PLL_SDC)
    }

    # Every LEF signal pin has a Liberty pin
    set lef_pins [lsort [lmap mterm [[$pll getMaster] getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]]
    set lib_pins [lsort [lmap pin [get_pins u_pll/*] {get_property $pin lib_pin_name}]]
    verdict pll_views [expr {$lef_pins eq $lib_pins}] "LEF signal pins {$lef_pins}, Liberty pins {$lib_pins}"

    # Record every exception that the SDC makes, with its file, line and the comment above it
    # OpenSTA reads the caller's command from the frame, so each call is passed on by eval of a plain list.
    set exceptions {}
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing} {
        rename $command ::sdc_$command
        proc $command {args} [string map [list COMMAND $command] {
            set frame [info frame -1]
            set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
            set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
            set pins {}
            foreach arg $args {
                foreach item $arg {
                    if {[sta::is_object $item] && [sta::object_type $item] eq "Pin"} {
                        lappend pins [get_full_name $item]
                    }
                }
            }
            lappend ::exceptions [list COMMAND $file $line $pins]
            eval [linsert $args 0 ::sdc_COMMAND]
        }]
    }
    if {[info exists ::env(SDC_CASE)] && $::env(SDC_CASE) ne ""} {
        puts "check: applying $::env(SDC_CASE) ahead of the SDC"
        source $::env(SDC_CASE)
    }
    read_sdc $sdc
    puts "check: mode $mode, [llength $exceptions] exceptions read from $sdc"

    proc commented {file line} {
        if {$file eq "" || ![file readable $file]} {
            return 0
        }
        set channel [open $file]
        set lines [split [read $channel] \n]
        close $channel
        for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
            set text [string trim [lindex $lines $index]]
            if {$text ne ""} {
                return [string match "#*" $text]
            }
        }
        return 0
    }

    # Each pin is a clock pin, ends or starts a checked path, or bounds a path under a commented exception
    set unexplained {}
    foreach pin [get_pins u_pll/*] {
        set name [get_full_name $pin]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set checked {}
        set bounded {}
        foreach option {-through -from -to} {
            foreach end [find_timing_paths $option $pin -path_delay min_max -group_path_count 4] {
                set summary [format "%s to %s, slack %.1f ps" [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]] [get_property $end slack]]
                if {[$end is_path_delay]} {
                    lappend bounded $summary
                } elseif {![$end is_unconstrained]} {
                    lappend checked $summary
                }
            }
        }
        set named {}
        set bare {}
        foreach exception $exceptions {
            lassign $exception command file line pins
            if {$name ni $pins} continue
            set place "$command at [file tail $file]:$line"
            if {[commented $file $line]} {
                lappend named $place
            } else {
                lappend bare $place
            }
        }
        if {[llength $clocks]} {
            puts "  $name: clock pin of [join [lsort -unique $clocks] {, }]"
        } elseif {[llength $checked]} {
            puts "  $name: timed, [lindex $checked 0]"
        } elseif {[llength $named] && ![llength $bare] && [llength $bounded]} {
            puts "  $name: under [join [lsort -unique $named] {, }], [lindex $bounded 0]"
        } else {
            lappend unexplained $name
            if {[llength $bare]} {
                set reason "exception without a comment at [join $bare {, }]"
            } elseif {[llength $named]} {
                set reason "named at [join [lsort -unique $named] {, }], but no path is left under it"
            } else {
                set reason "no check, path or exception"
            }
            puts "  $name: FAILED, $reason"
        }
    }
    verdict pll_timing_$mode [expr {![llength $unexplained]}] \
        "[llength [get_pins u_pll/*]] PLL pins, [llength $unexplained] neither timed nor bounded by a commented exception"
}

if {$failures} {
    puts "check: $failures checks FAILED"
    exit 1
}
puts "check: all passed"
