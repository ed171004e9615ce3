# Slice floorplan
source flow/libraries.tcl
set out $::env(OUT)
read_verilog $out/synth.v
link_design scu_slice
set_parasitics
read_sdc $::env(SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap flip-flops for scan flip-flops
source flow/scan.tcl
swap_scan_flops

# Size the outline
# Two rows of standing SRAMs set the height. The width gives the standard cells, after 15% of growth, 52% of the
# area beside the SRAMs. The routed two-multiplier slice grew 8.6% from the scan netlist through the tree, repair
# and the ECO, and its taps add 2.7% more; 8% of growth left it at 53.6%. In the third build it grew 11.7% and its
# taps 2.4% more (4,242 to 4,855 um2), and 13% of growth left it at 52.4%.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}]]
set sram_master [$db findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row 0.27
set height [expr {ceil((2 * $sram_height + 2.0) / $row) * $row}]
set free_area [expr {1.15 * $cell_area / 0.52}]
set width [expr {ceil(($free_area + [llength $srams] * $sram_width * $sram_height) / $height / 0.432) * 0.432}]

# Keep the rows two rows clear of the die's north and south edges, so the edge rails get their vias, and 0.432 um
# clear of its west and east edges, which keeps the die width a multiple of 0.432 um and within the specification's
# 21,000 um2. The die height is an odd multiple of 0.024 um, so that the M4 pins stay on track in the copies that
# the top mirrors top to bottom.
set margin 0.54
set side_margin 0.432
set die_width [expr {ceil(($width + 2 * $side_margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($height + 2 * $margin - 0.024) / 0.048) * 0.048 + 0.024}]
puts [format "floorplan: %d cells of %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    [llength [$block getInsts]] $cell_area $width $height $die_width $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $margin [expr {$side_margin + $width}] [expr {$margin + $height}]] -site asap7sc7p5t
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# Place the SRAMs
# Each table's two banks face each other across a 9 um channel that holds their muxes, registers and hold
# buffers. The eq and A pairs form the north row, B and C the south row, all on the west side away from the pins.
set channel 9.0
set pair_width [expr {2 * $sram_width + $channel}]
set rows {eq 1 a 1 b 0 c 0}
set slot 0
foreach {table north} $rows {
    set x [expr {$side_margin + ($slot % 2) * $pair_width}]
    set y [expr {$north ? floor(($margin + $height - $sram_height) / 0.048) * 0.048 : ceil($margin / 0.048) * 0.048}]
    foreach bank {0 1} orient {MY R0} {
        set name u_bank_${table}_$bank.u_macro
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no SRAM $name"
        }
        set left [expr {$x + $bank * ($sram_width + $channel)}]
        place_macro -macro_name $name -location [list $left $y] -orientation $orient
        $inst setPlacementStatus FIRM
    }
    incr slot
}
if {$slot * 2 != [llength $srams]} {
    error "expected [expr {$slot * 2}] SRAMs, found [llength $srams]"
}

# Place the pins
# Every pin sits on M4 at the north end of the east edge, ordered by interface, so the top can reach them from the spine.
set ordered {}
foreach pattern {ld_valid ld_table* ld_addr* ld_data* rst_n core_clk test_mode scan_en scan_in* scan_out* rc_* pt_*} {
    foreach port [lsort -dictionary [lmap term [$block getBTerms] {expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}}]] {
        if {$port ni $ordered} {
            lappend ordered $port
        }
    }
}
set supplies {VDD VSS}
set signals [lmap term [$block getBTerms] {expr {[[$term getNet] getSigType] in {POWER GROUND} ? [continue] : [$term getName]}}]
if {[llength $ordered] != [llength $signals]} {
    error "pin plan covers [llength $ordered] of [llength $signals] ports"
}
set span [expr {ceil([llength $ordered] * 0.216)}]
set_io_pin_constraint -pin_names $ordered -region right:[expr {$die_height - $span - 2}]-[expr {$die_height - 2}] -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 0

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 2 -halo_width_y 2

write_db $out/floorplan.odb
