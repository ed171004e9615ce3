# Top floorplan
source flow/libraries.tcl
source flow/scan.tcl
set out $::env(OUT)
read_verilog $out/synth.v
link_design scu_top
set_parasitics
read_sdc $::env(SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap flip-flops for scan flip-flops
swap_scan_flops

# Size the outline around the slices
# Two columns of two slices stand either side of a 60 um spine, with 10.8 um channels between the rows.
set slice_master [$db findMaster scu_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set spine 60.0
set channel 10.8
set edge 2.16
set margin 1.08
set width [expr {ceil((2 * $slice_width + $spine + 2 * $edge) / 0.432) * 0.432}]
set height [expr {ceil((2 * $slice_height + $channel + 2 * $edge) / 0.432) * 0.432}]
puts [format "floorplan: %d cells, die %.3f x %.3f um" [llength [$block getInsts]] $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# Place the slices in mirrored pairs
# Each slice's pins, at the north end of its east edge in its own frame, then face the spine at the middle row.
set west [expr {$edge}]
set east [expr {$width - $edge - $slice_width}]
set south [expr {$edge}]
set north [expr {$height - $edge - $slice_height}]
set spine_left [expr {$west + $slice_width}]
set spine_right $east
foreach {name x y orient} [list u_slice2 $west $south R0 u_slice0 $west $north MX u_slice1 $east $north R180 u_slice3 $east $south MY] {
    set x [expr {round($x / 0.048) * 0.048}]
    set y [expr {round($y / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
}

# Place the PLL at the south end of the spine
# Its 10 um halo is a hard placement blockage, and M1 to M5 are blocked over the PLL and the halo.
set pll_master [$db findMaster scu_pll]
set pll_width [ord::dbu_to_microns [$pll_master getWidth]]
set pll_height [ord::dbu_to_microns [$pll_master getHeight]]
set pll_x [expr {round((($spine_left + $spine_right) / 2 - $pll_width / 2) / 0.064) * 0.064}]
set pll_y [expr {round(($margin + 15.0) / 0.064) * 0.064}]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0
[$block findInst u_pll] setPlacementStatus FIRM
set halo 10.0
set keep_out [lmap value [list [expr {$pll_x - $halo}] [expr {$pll_y - $halo}] [expr {$pll_x + $pll_width + $halo}] [expr {$pll_y + $pll_height + $halo}]] {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keep_out
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keep_out
}

# Place the mask SRAM in the spine, pins facing west into the logic
set sram_master [$db findMaster fakeram7_128x64]
set sram_x [expr {round(($spine_right - 2.0 - [ord::dbu_to_microns [$sram_master getWidth]]) / 0.048) * 0.048}]
set sram_y [expr {round(($height / 2 - 40.0) / 0.048) * 0.048}]
place_macro -macro_name u_mask_sram.u_macro -location [list $sram_x $sram_y] -orientation R0
[$block findInst u_mask_sram.u_macro] setPlacementStatus FIRM

# Cut the rows under the PLL halo
# Tap insertion keeps only 2 um from macros, so the rows inside the halo are cut here first.
lassign $keep_out left bottom right top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($left - $origin_x) / $site_width}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
    }
    set start [expr {$origin_x + int(ceil(double($right - $origin_x) / $site_width)) * $site_width}]
    set sites [expr {($row_right - $start) / $site_width}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_east $site $start $origin_y $orient HORIZONTAL $sites $site_width
    }
}

# Reserve a third of M7 for the chip's network
# Four bands, two over each column of slices, keep the spine's M7 free for its vertical buses.
set band [expr {$width / 12.0}]
foreach column [list $west $east] {
    foreach fraction {0.25 0.75} {
        set centre [expr {$column + $fraction * $slice_width}]
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
            [ord::microns_to_dbu [expr {$centre - $band / 2}]] [ord::microns_to_dbu 0] \
            [ord::microns_to_dbu [expr {$centre + $band / 2}]] [ord::microns_to_dbu $height]
    }
}

# Place the pins by edge
# Streams enter at the north end of the spine, the transcript link through the west channel, and the register
# port, clocks, resets and scan at the south end of the spine.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach term [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]] {
            if {[string match $pattern $term] && $term ni $names} {
                lappend names $term
            }
        }
    }
    return $names
}
set north_ports [ports {net_clk net_rst_n ld_* rs_*}]
set west_ports [ports {tr_*}]
set south_ports [ports {ref_clk reg_clk core_rst_n reg_rst_n reg_* test_mode scan_*}]
set channel_bottom [expr {$south + $slice_height}]
set_io_pin_constraint -pin_names $north_ports -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names $west_ports -region left:$channel_bottom-[expr {$channel_bottom + $channel}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_left-$spine_right
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.096 -corner_avoidance 0

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 2 -halo_width_y 2

write_db $out/floorplan.odb
