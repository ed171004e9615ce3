# Top power grid
source flow/libraries.tcl
set out $::env(OUT)
read_db $out/floorplan.odb

# Connect supplies
# VDDPLL reaches the PLL alone.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDPLL

# Rails, straps and the mesh
# M5 and M6 straps feed the spine's rows, M7 straps join them and the slices' M6 pins to the M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
# Name the nets of every strap, or the domain's second supply, VDDPLL, would be striped across the spine too.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0 -nets {VDD VSS}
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

# PLL, with VDDPLL on its own straps from M7 to M9 over the PLL and its halo
define_pdn_grid -name pll -voltage_domains CORE -macro -cells scu_pll -halo {10 10 10 10}
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0 -nets {VDDPLL VSS}
add_pdn_stripe -grid pll -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0 -nets {VDDPLL VSS}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0 -nets {VDDPLL VSS}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# Make VDDPLL's M9 straps its supply pins, where its two bumps land
set block [ord::get_db_block]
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
