# Metal-only ECO routing
# scripts/eco_route.py runs this once a stage (ECO_STAGE edit, route, splice or check) with its files in ECO_WORK.
set stage $::env(ECO_STAGE)
set work $::env(ECO_WORK)

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# Read the touched nets: NET, extend NET or cut NET INST/PIN, one a line
proc read_net_list {path} {
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set words [lsearch -all -inline -not -exact [split [string trim $line]] ""]
        if {[llength $words] == 1} {
            set name [lindex $words 0]
        } elseif {[llength $words] == 2 && [lindex $words 0] eq "extend"} {
            set name [lindex $words 1]
        } elseif {[llength $words] == 3 && [lindex $words 0] eq "cut"} {
            set name [lindex $words 1]
        } elseif {$words eq ""} {
            continue
        } else {
            error "eco_route: cannot read touched-net line '$line'"
        }
        if {$name ni $names} {
            lappend names $name
        }
    }
    close $handle
    return $names
}

if {$stage eq "edit"} {
    # Load the routed level
    set input $::env(ECO_INPUT)
    if {[file extension $input] eq ".odb"} {
        read_db $input
        write_def $work/input.def
    } else {
        read_views
        read_def $input
    }
    set block [ord::get_db_block]

    # Edit connections
    set touched_file $::env(ECO_TOUCHED_NETS)
    file delete -force $touched_file
    source $::env(ECO_EDIT)
    if {![file exists $touched_file]} {
        error "eco_route: the edit script wrote no list of touched nets to $touched_file"
    }
    set touched [read_net_list $touched_file]
    if {[llength $touched] == 0} {
        error "eco_route: the edit script touched no net"
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: touched net $name is not in the design"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            error "eco_route: touched net $name is a special or supply net"
        }
        puts "eco_route: touched $name, [llength [$net getITerms]] pins and [llength [$net getBTerms]] ports"
    }

    # Open the reserved M2 of each revision cell that the edit connects
    foreach obstruction [$block getObstructions] {
        set owner [$obstruction getInstance]
        if {$owner eq "NULL"} continue
        set connected 0
        foreach iterm [$owner getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $touched} {
                set connected 1
            }
        }
        if {$connected} {
            odb::dbObstruction_destroy $obstruction
            puts "eco_route: opened the reserved M2 of [$owner getName]"
        }
    }

    write_db $work/edited.odb
    write_def $work/edited.def
} elseif {$stage eq "route"} {
    # Load the scratch design, in which every held net is special
    read_views
    read_def $work/scratch.def

    # Route the touched nets on the allowed layers
    set bottom $::env(ECO_BOTTOM_LAYER)
    set top $::env(ECO_TOP_LAYER)
    set_routing_layers -signal $bottom-$top -clock $bottom-$top
    global_route -guide_file $work/scratch.guide -verbose

    # Reach pins only through vias inside their own M1, with more access points than the default
    # The cut blockages around touched pins also pass a via in the corner between two open places, whose M1
    # pad leaves the pin.
    set pin_layer [[[[[ord::get_db] getTech] findLayer $bottom] getLowerLayer] getLowerLayer]
    detailed_route -output_drc $work/scratch_drc.rpt -droute_end_iter 64 -verbose 1 -min_access_points 8 \
        -via_in_pin_bottom_layer [$pin_layer getName] -via_in_pin_top_layer [$pin_layer getName] \
        -drc_report_iter_step 4

    write_def $work/routed.def
} elseif {$stage eq "splice"} {
    read_db $work/edited.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    # Replace or extend each touched net's wiring
    # The route file holds one command a line: net NAME (replace), append NAME (add to the old wiring),
    # path LAYER TYPE, point X Y [EXT], via NAME, rect DX1 DY1 DX2 DY2.
    set encoder [odb::dbWireEncoder]
    set net ""
    set handle [open $work/routes.txt]
    foreach line [split [read $handle] "\n"] {
        set words [split [string trim $line]]
        set words [lsearch -all -inline -not -exact $words ""]
        if {$words eq ""} continue
        switch [lindex $words 0] {
            net -
            append {
                if {$net ne ""} {
                    $encoder end
                }
                set name [lindex $words 1]
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "eco_route: routed net $name is not in the edited design"
                }
                set wire [$net getWire]
                if {[lindex $words 0] eq "append"} {
                    if {$wire eq "NULL"} {
                        error "eco_route: $name has no wiring to extend"
                    }
                    $encoder append $wire
                    puts "eco_route: extending the wiring of $name"
                } else {
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                    $encoder begin [odb::dbWire_create $net]
                }
            }
            clear {
                if {$net ne ""} {
                    $encoder end
                    set net ""
                }
                set name [lindex $words 1]
                set wire [[$block findNet $name] getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
            path {
                set layer [$tech findLayer [lindex $words 1]]
                $encoder newPath $layer [lindex $words 2]
            }
            point {
                $encoder addPoint {*}[lrange $words 1 end]
            }
            via {
                set via_name [lindex $words 1]
                set via [$block findVia $via_name]
                if {$via ne "NULL"} {
                    $encoder addVia $via
                } else {
                    set via [$tech findVia $via_name]
                    if {$via eq "NULL"} {
                        error "eco_route: via $via_name is neither in the design nor in the technology"
                    }
                    $encoder addTechVia $via
                }
            }
            rect {
                $encoder addRect {*}[lrange $words 1 end]
            }
            default {
                error "eco_route: unknown route command '$line'"
            }
        }
    }
    close $handle
    if {$net ne ""} {
        $encoder end
    }

    write_db $::env(ECO_OUTPUT)
    write_def [file rootname $::env(ECO_OUTPUT)].def
} elseif {$stage eq "check"} {
    # Run the detailed router's rule check over the window of the new wiring, in DEF units
    # The router of the route stage saw every held net as special wiring and checked no corner spacing against it;
    # this check reads the spliced database, in which every net is regular wiring again.
    read_db $::env(ECO_CHECK_DB)
    set window $::env(ECO_CHECK_WINDOW)
    if {[llength $window] != 4} {
        error "eco_route: the check window '$window' is not four coordinates"
    }
    file delete -force $::env(ECO_CHECK_REPORT)
    drt::check_drc -box $window -output_file $::env(ECO_CHECK_REPORT)
    if {![file exists $::env(ECO_CHECK_REPORT)]} {
        error "eco_route: check_drc wrote no report"
    }
    puts "eco_route: checked [file tail $::env(ECO_CHECK_DB)] in ($window)"
} else {
    error "eco_route: unknown stage $stage"
}
