# Floorplan and scan check
# Usage: openroad -exit scripts/check_floorplan.tcl with LEVEL (scu_slice or scu_top), ODB and, optionally,
# CASE, a Tcl file that edits the database before it is checked.

source flow/libraries.tcl
source flow/scan.tcl
set level $::env(LEVEL)
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "check: applying $::env(CASE)"
    source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    expr {$value / double($::dbu)}
}

proc verdict {name ok detail} {
    if {$ok} {
        puts "check $name: ok ($detail)"
    } else {
        puts "check $name: FAILED ($detail)"
        incr ::failures
    }
}

proc box {object} {
    set bbox [$object getBBox]
    list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}

set die_rect [$block getDieArea]
set die [list [um [$die_rect xMin]] [um [$die_rect yMin]] [um [$die_rect xMax]] [um [$die_rect yMax]]]
lassign $die die_left die_bottom die_right die_top
set core_rect [$block getCoreArea]
set core [list [um [$core_rect xMin]] [um [$core_rect yMin]] [um [$core_rect xMax]] [um [$core_rect yMax]]]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
puts [format "check: %s, die %.2f x %.2f um" $level $die_width $die_height]

# Sort the instances
set macros {}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$inst getName] $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set macro_area 0.0
dict for {name inst} $macros {
    lassign [box $inst] left bottom right top
    set macro_area [expr {$macro_area + ($right - $left) * ($top - $bottom)}]
}
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Utilization, aspect and threshold voltages
# Utilization counts standard cells with taps and buffers, over the core area less the macros.
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$level eq "scu_slice"} {
    verdict utilization [expr {$utilization <= 0.52}] [format "%.1f%% of the area beside the SRAMs, limit 52%%" [expr {100 * $utilization}]]
} else {
    verdict utilization [expr {$utilization <= 0.70}] [format "%.1f%% of the spine and channels, limit 70%%" [expr {100 * $utilization}]]
}
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
verdict aspect [expr {$aspect >= 1.0 && $aspect <= 1.5}] [format "%.3f, limit 1 to 1.5" $aspect]
verdict slvt [expr {$slvt <= 0.32 * $cells}] [format "%d of %d cells (%.1f%%), limit 32%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

# Macros lie inside the core, on the grid, apart
set inside 1
set overlaps 0
set off_grid 0
set grid [[ord::get_db_tech] getManufacturingGrid]
dict for {name inst} $macros {
    lassign [box $inst] left bottom right top
    if {$left < $core_left - 1e-6 || $bottom < $core_bottom - 1e-6 || $right > $core_right + 1e-6 || $top > $core_top + 1e-6} {
        set inside 0
        puts "  $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        incr off_grid
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set inside 0
        puts "  $name is [$inst getPlacementStatus], not fixed"
    }
    dict for {other other_inst} $macros {
        if {[string compare $name $other] >= 0} continue
        lassign [box $other_inst] other_left other_bottom other_right other_top
        if {$left < $other_right - 1e-6 && $other_left < $right - 1e-6 && $bottom < $other_top - 1e-6 && $other_bottom < $top - 1e-6} {
            incr overlaps
            puts "  $name overlaps $other"
        }
    }
}
verdict macros [expr {$inside && !$overlaps && !$off_grid}] "[dict size $macros] macros, $overlaps overlaps, $off_grid off the grid"

# Signal pins by edge
proc pin_edge {term} {
    lassign $::die left bottom right top
    set edges {}
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
            set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2}]
            set distances [list [expr {$x - $left}] west [expr {$right - $x}] east [expr {$y - $bottom}] south [expr {$top - $y}] north]
            set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
            lappend edges [list $nearest $x $y [[$shape getTechLayer] getName]]
        }
    }
    return $edges
}

# Hold each level to its plan
if {$level eq "scu_slice"} {
    source scripts/check_floorplan_slice.tcl
} else {
    source scripts/check_floorplan_top.tcl
}

# Scan chains
# Trace each chain from its scan input through SI and QN, and through any buffers, to its scan output.
proc next_link {net index} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [$net getId] in $seen} continue
        lappend seen [$net getId]
        foreach term [$net getBTerms] {
            if {[$term getName] eq "scan_out\[$index\]"} {
                return port
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI"} {
                return $inst
            }
            if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set chained {}
set chains_ok 1
foreach index $scan_indices {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set domains {}
    while 1 {
        set link [next_link $net $index]
        if {$link eq "" || $link eq "port" || $length > [llength [$block getInsts]]} break
        lappend chained [$link getName]
        set sources [clock_sources [$link findITerm CLK]]
        lappend domains [expr {"net_clk" in $sources ? "net" : ("reg_clk" in $sources ? "reg" : "core")}]
        if {[string match *first_stage* [$link getName]]} {
            set chains_ok 0
            puts "  chain $index passes the synchronizer stage [$link getName]"
        }
        incr length
        set net [[$link findITerm QN] getNet]
    }
    if {$link ne "port" || $length == 0} {
        set chains_ok 0
        puts "  chain $index does not reach scan_out\[$index\]"
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] > 1} {
        set chains_ok 0
        puts "  chain $index mixes the clock domains $domains"
    }
    puts "  chain $index: $length flops in the [join $domains {, }] domain"
}
# Count the scan flops, with the spare flip-flops apart unless an ECO has put them on a chain
set scan_flops 0
set spare_flops 0
set chained [lsort -unique $chained]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]] && [lsearch -exact -sorted $chained [$inst getName]] < 0} {
        incr spare_flops
        continue
    }
    incr scan_flops
}
set missing [expr {$scan_flops - [llength $chained]}]
verdict scan [expr {$chains_ok && $missing == 0}] "[llength $scan_indices] chains, $scan_flops scan flops, $missing left out, $spare_flops unused spare flip-flops aside"

# Spare cells
# The spare logic cells must make at least 1% of the placed standard cells, taps and fill aside. A spare is unused
# while every input is on its group's tie net.
set spare_masters {flop SDFHx1 nand NAND2x1 nor NOR2x1 inv INVx2 buf BUFx2 aoi AOI22x1}
set placed 0
set spares 0
set unused 0
set groups {}
set resized {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set name [$inst getName]
    if {![string match spare_* $name]} {
        incr placed
        continue
    }
    if {[regexp {^TIE} $master]} continue
    incr spares
    regexp {^(spare_\d+_\d+)_([a-z]+)} $name -> group kind
    dict incr groups $group
    if {![string match [dict get $spare_masters $kind]_ASAP7_75t_L $master]} {
        lappend resized "$name ($master)"
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "${group}_low_net"} {
            set free 0
        }
    }
    incr unused $free
}
set spare_share [expr {$placed ? 100.0 * $spares / ($placed + $spares) : 0.0}]
set short [llength [lmap group [dict keys $groups] {expr {[dict get $groups $group] == 14 ? [continue] : $group}}]]
foreach cell $resized {
    puts "  spare $cell is not of its group's mix"
}
verdict spares [expr {$spare_share >= 1.0 && ![llength $resized] && !$short}] [format \
    "%d spare cells in %d groups, %.2f%% of %d placed cells, limit 1%%, %d unused, %d resized, %d groups short of 14" \
    $spares [dict size $groups] $spare_share [expr {$placed + $spares}] $unused [llength $resized] $short]

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
verdict supplies [expr {$unconnected == 0}] "$unconnected supply pins without a net"

if {$failures} {
    puts "check: $failures checks FAILED"
    exit 1
}
puts "check: all passed"
