# Top power grid
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/floorplan.odb
set block [ord::get_db_block]

# Connect supplies
# VDDPLL reaches the PLL alone.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# Rails, straps and the mesh
# M5 and M6 straps feed the spine's rows, M7 straps join them and the slices' M6 pins to the M8 and M9 mesh.
# The M7 strap pairs stand 2.7 um apart: sign-off feeds each slice's 50 mW at one point of its M6 pins, and with
# pairs 5.4 um apart the vias and straps next to it dropped VDD by 2.26% against the top's 2% (1.79% at 2.7 um;
# runs/closure.rst). The deck allows M7 no wider than 0.64 um (M7.W.2), so the straps stay 0.544 um wide. The top
# uses 8% of M7 for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
# Name the nets of every strap, or the domain's second supply, VDDPLL, would be striped across the spine too.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts 78 nm apart, since the default array breaks the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the M8 to M9 cuts 114 nm apart, since the default array breaks the written GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices, joined from M7 to their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells scu_slice -halo {1 1 1 1}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Mask SRAM supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# PLL, with VDDPLL and VSS on its own straps from M7 to M9
# The M7 straps stand midway between the PLL's pin columns (2.56 um apart), so that they clear the pins and the
# routes that leave them northwards. The M8 and M9 VSS straps lie on the core mesh's VSS tracks, so that they
# can be joined to it across the halo below.
set pll [$block findInst u_pll]
lassign [$pll getLocation] pll_x pll_y
set pll_x [ord::dbu_to_microns $pll_x]
set pll_y [ord::dbu_to_microns $pll_y]
set core_origin [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set vss_track [expr {$core_origin + 2.0 + 3.2}]
set m8_offset [expr {fmod($vss_track - $pll_y + 120.0, 12.0)}]
set m9_offset [expr {fmod($vss_track - $pll_x + 120.0, 12.0)}]
if {$m8_offset < 0.8} {
    set m8_offset [expr {$m8_offset + 12.0}]
}
if {$m9_offset < 0.8} {
    set m9_offset [expr {$m9_offset + 12.0}]
}
define_pdn_grid -name pll -voltage_domains CORE -macro -cells scu_pll -halo {10 10 10 10}
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 2.016 -pitch 5.12 -offset 1.744 -nets {VDDPLL VSS}
add_pdn_stripe -grid pll -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset $m8_offset -nets {VSS VDDPLL}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset $m9_offset -nets {VSS VDDPLL}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# Join the PLL's VSS straps to the core mesh across the halo
# Each PLL VSS strap on M8 or M9 is extended to the cut ends of the core VSS strap on the same track, on both
# sides, so the PLL's ground current reaches the mesh at several points.
set vss [$block findNet VSS]
set pll_box [[$block findInst u_pll] getBBox]
set straps {M8 {} M9 {}}
foreach wire [$vss getSWires] {
    foreach shape [$wire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        dict lappend straps $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}
set halo [ord::microns_to_dbu 5.0]
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach layer {M8 M9} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    # M8 runs east to west, M9 north to south
    set along [expr {$layer eq "M8" ? 0 : 1}]
    set across [expr {1 - $along}]
    set pll_low [lindex [list [$pll_box xMin] [$pll_box yMin]] $along]
    set pll_high [lindex [list [$pll_box xMax] [$pll_box yMax]] $along]
    foreach inner [dict get $straps $layer] {
        set inner_low [lindex $inner $along]
        set inner_high [lindex $inner [expr {$along + 2}]]
        if {$inner_low < $pll_low - $halo || $inner_high > $pll_high + $halo} continue
        set below ""
        set above ""
        foreach outer [dict get $straps $layer] {
            if {[lindex $outer $across] != [lindex $inner $across] \
                    || [lindex $outer [expr {$across + 2}]] != [lindex $inner [expr {$across + 2}]]} continue
            if {[lindex $outer [expr {$along + 2}]] < $pll_low \
                    && ($below eq "" || [lindex $outer [expr {$along + 2}]] > [lindex $below [expr {$along + 2}]])} {
                set below $outer
            }
            if {[lindex $outer $along] > $pll_high && ($above eq "" || [lindex $outer $along] < [lindex $above $along])} {
                set above $outer
            }
        }
        foreach {outer from to} [list $below [lindex $below [expr {$along + 2}]] $inner_low \
                $above $inner_high [lindex $above $along]] {
            if {$outer eq ""} continue
            set box $inner
            lset box $along [expr {$from - 100}]
            lset box [expr {$along + 2}] [expr {$to + 100}]
            odb::dbSBox_create $bridge $tech_layer {*}$box STRIPE
            incr bridges
        }
    }
}
puts "pdn: $bridges VSS bridges join the PLL grid to the core mesh"
if {$bridges < 4} {
    error "pdn: the PLL's VSS reaches the core mesh at only $bridges points"
}

# Make VDDPLL's M9 straps its supply pins, where its two bumps land
set pll_net [$block findNet VDDPLL]
set pll_term [$block findBTerm VDDPLL]
if {$pll_term eq "NULL"} {
    set pll_term [odb::dbBTerm_create $pll_net VDDPLL]
}
$pll_term setSigType POWER
$pll_term setIoType INOUT
set pins 0
foreach wire [$pll_net getSWires] {
    foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
        set pin [odb::dbBPin_create $pll_term]
        odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $pin setPlacementStatus FIRM
        incr pins
    }
}
puts "pdn: VDDPLL has $pins pins on M9"

# Check every supply
foreach net {VDD VSS VDDPLL} {
    check_power_grid -net $net
}
write_db $out/pdn.odb
