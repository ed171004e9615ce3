# Threshold voltage share check
# Usage: openroad -exit scripts/check_vt.tcl with LEVEL, ODB and optionally CASE, a Tcl file that edits the database.

source flow/libraries.tcl
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "check: applying $::env(CASE)"
    source $::env(CASE)
}
set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $level in $::env(ODB)"

# Count cells and area by threshold voltage
# Macros, taps, end caps, fill and decap carry no logic and are left out of both counts.
set limit 0.32
set counts {LVT 0 RVT 0 SLVT 0}
set areas {LVT 0.0 RVT 0.0 SLVT 0.0}
set unknown {}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    switch -regexp -matchvar match -- $name {
        {_SL$} { set vt SLVT }
        {_R$} { set vt RVT }
        {_L$} { set vt LVT }
        default {
            lappend unknown $name
            continue
        }
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
    puts "check slvt: FAILED (no standard cells found in $::env(ODB))"
    exit 1
}

# Report both measures
puts [format "check: %d cells, %.1f um2, %d physical-only cells left out" $cells $area $physical]
puts [format "  %-5s %7s %7s %10s %7s" vt cells share "area um2" share]
foreach vt {LVT RVT SLVT} {
    puts [format "  %-5s %7d %6.1f%% %10.1f %6.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}] \
        [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $area}]]
}

# Judge by cell count, the measure that the limit is stated in
set share [expr {double([dict get $counts SLVT]) / $cells}]
set area_share [expr {[dict get $areas SLVT] / $area}]
set failures 0
if {[llength $unknown]} {
    puts "check cell_names: FAILED ([llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0])"
    incr failures
}
set detail [format "%s: %.1f%% of the cells (%d of %d), %.1f%% of the cell area, limit %.0f%% of the cells" \
    $level [expr {100 * $share}] [dict get $counts SLVT] $cells [expr {100 * $area_share}] [expr {100 * $limit}]]
if {$share <= $limit} {
    puts "check slvt: ok ($detail)"
} else {
    puts "check slvt: FAILED ($detail)"
    incr failures
}
if {$failures} {
    exit 1
}
puts "check: all passed"
