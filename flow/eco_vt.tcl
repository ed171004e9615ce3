# Threshold swap on the last setup misses
# A cell and its SLVT twin share footprint and pins, so the swap leaves every wire in place. Only data-path cells of
# failing setup paths are swapped, and a swap is undone when it leaves a hold miss.
source flow/libraries.tcl
set out $::env(OUT)
set input $::env(ECO_INPUT)
read_db $out/$input.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_fanout 32 [current_design]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/$input.spef
}
set db [ord::get_db]

# Swap the cells of the worst paths, one pass a path, until setup is met or nothing is left to swap
set swapped {}
for {set pass 1} {$pass <= 20 && [sta::worst_slack_cmd max] < 0} {incr pass} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
            if {[string match "SDF*" $base] || [string match "DFF*" $base] || [string match "ICG*" $base]} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL" || [lsearch -exact $candidates $inst] >= 0} continue
            lappend candidates $inst
        }
    }
    if {$candidates eq {}} break
    set before_hold [sta::worst_slack_cmd min]
    foreach inst $candidates {
        set old [$inst getMaster]
        regexp {^(.*)_ASAP7_75t_(R|L)$} [$old getName] -> base
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
        if {[sta::worst_slack_cmd min] < min(0.0, $before_hold)} {
            $inst swapMaster $old
            continue
        }
        lappend swapped "[$inst getName] [$old getName]"
    }
    puts [format "eco_vt: pass %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $pass [llength $swapped] \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
foreach entry $swapped {
    puts "eco_vt: [lindex $entry 0] from [lindex $entry 1]"
}
write_db $out/eco_vt.odb
