#!/usr/bin/env tclsh
# PLL abstract and timing views

# Write beside this script, or into the folder given, where sign-off compares a rebuilt copy with the committed one
set folder [file dirname [file normalize [info script]]]
if {$argc} {
    set folder [lindex $argv 0]
    file mkdir $folder
}

# Pin plan on the north edge
# Centres sit on M7 tracks (offset 0.016, pitch 0.064) when the cell is placed on the 0.064 grid.
set signal_pins {REFCLK FBDIV[0] FBDIV[1] FBDIV[2] FBDIV[3] FBDIV[4] FBDIV[5] EN LOCK CLKOUT}
set directions {REFCLK INPUT LOCK OUTPUT CLKOUT OUTPUT}
set uses {REFCLK CLOCK CLKOUT CLOCK}

# Write the LEF
set lef [open [file join $folder scu_pll.lef] w]
puts $lef "# PLL abstract, written by views/make_pll_views.tcl"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO scu_pll"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN scu_pll 0 0 ;"
puts $lef "  SIZE 30.000 BY 36.000 ;"
puts $lef "  SYMMETRY X Y ;"
set index 0
foreach pin $signal_pins {
    set centre [expr {0.016 + 0.064 * (47 + 40 * $index)}]
    set left [format %.3f [expr {$centre - 0.032}]]
    set right [format %.3f [expr {$centre + 0.032}]]
    set direction [expr {[dict exists $directions $pin] ? [dict get $directions $pin] : "INPUT"}]
    set use [expr {[dict exists $uses $pin] ? [dict get $uses $pin] : "SIGNAL"}]
    puts $lef "  PIN $pin"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    # Reach 3 um down on M7, since the router found no access point on a 1 um pin with M5 blocked below it
    puts $lef "      LAYER M7 ;"
    puts $lef "        RECT $left 33.000 $right 36.000 ;"
    puts $lef "      LAYER M6 ;"
    puts $lef "        RECT $left 35.000 $right 36.000 ;"
    puts $lef "    END"
    puts $lef "  END $pin"
    incr index
}

# Supply bars on M6, below the signal pins
foreach {pin use starts} {VDDPLL POWER {2 10 18 26} VSS GROUND {6 14 22 30}} {
    puts $lef "  PIN $pin"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M6 ;"
    foreach y $starts {
        puts $lef [format "        RECT 0.500 %.3f 29.500 %.3f ;" $y [expr {$y + 1}]]
    }
    puts $lef "    END"
    puts $lef "  END $pin"
}

# Keep M1 to M5 off the whole cell
puts $lef "  OBS"
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 30.000 36.000 ;"
}
puts $lef "  END"
puts $lef "END scu_pll"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# Write one Liberty view a corner
# Corner names, supply and temperature follow the kit's SS, TT and FF libraries. CLKOUT drives like a strong
# clock buffer, with edges for 1, 10 and 40 fF.
foreach {corner volts degrees edges} {SS 0.63 100 {14, 24, 52} TT 0.70 25 {11, 19, 41} FF 0.77 0 {9, 16, 34}} {
    set condition [format "PVT_%sV_%sC" [string map {. P} [format %.2f $volts]] $degrees]
    set lib [open [file join $folder scu_pll_$corner.lib] w]
    puts $lib "/* PLL timing view at $corner, written by views/make_pll_views.tcl */"
    puts $lib "library (scu_pll_$corner) {"
    puts $lib "  delay_model : table_lookup;"
    puts $lib "  capacitive_load_unit (1,ff);"
    puts $lib "  current_unit : \"1mA\";"
    puts $lib "  leakage_power_unit : \"1pW\";"
    puts $lib "  pulling_resistance_unit : \"1kohm\";"
    puts $lib "  time_unit : \"1ps\";"
    puts $lib "  voltage_unit : \"1V\";"
    puts $lib "  voltage_map (VDDPLL, $volts);"
    puts $lib "  voltage_map (VSS, 0);"
    puts $lib "  nom_process : 1;"
    puts $lib "  nom_temperature : $degrees;"
    puts $lib "  nom_voltage : $volts;"
    puts $lib "  operating_conditions ($condition) {"
    puts $lib "    process : 1;"
    puts $lib "    temperature : $degrees;"
    puts $lib "    voltage : $volts;"
    puts $lib "  }"
    puts $lib "  default_operating_conditions : $condition;"
    puts $lib "  input_threshold_pct_fall : 50;"
    puts $lib "  input_threshold_pct_rise : 50;"
    puts $lib "  output_threshold_pct_fall : 50;"
    puts $lib "  output_threshold_pct_rise : 50;"
    puts $lib "  slew_derate_from_library : 1;"
    puts $lib "  slew_lower_threshold_pct_fall : 10;"
    puts $lib "  slew_lower_threshold_pct_rise : 10;"
    puts $lib "  slew_upper_threshold_pct_fall : 90;"
    puts $lib "  slew_upper_threshold_pct_rise : 90;"
    puts $lib "  default_max_transition : 320;"
    puts $lib "  lu_table_template (load_template) {"
    puts $lib "    variable_1 : total_output_net_capacitance;"
    puts $lib "    index_1 (\"1, 10, 40\");"
    puts $lib "  }"
    puts $lib "  type (fbdiv_bus) {"
    puts $lib "    base_type : array;"
    puts $lib "    data_type : bit;"
    puts $lib "    bit_width : 6;"
    puts $lib "    bit_from : 5;"
    puts $lib "    bit_to : 0;"
    puts $lib "    downto : true;"
    puts $lib "  }"
    puts $lib ""
    puts $lib "  cell (scu_pll) {"
    puts $lib "    area : 1080;"
    puts $lib "    is_macro_cell : true;"
    puts $lib "    dont_touch : true;"
    puts $lib "    dont_use : true;"
    puts $lib "    interface_timing : true;"
    puts $lib ""
    puts $lib "    /* The data sheet's 6 mW is entered per instance in power analysis, so no power is modelled here. */"
    puts $lib "    cell_leakage_power : 0;"
    puts $lib ""
    puts $lib "    pg_pin (VDDPLL) {"
    puts $lib "      voltage_name : VDDPLL;"
    puts $lib "      pg_type : primary_power;"
    puts $lib "    }"
    puts $lib "    pg_pin (VSS) {"
    puts $lib "      voltage_name : VSS;"
    puts $lib "      pg_type : primary_ground;"
    puts $lib "    }"
    puts $lib ""
    puts $lib "    /* The data sheet gives no duty-cycle range, so 25% to 75% of the 8 ns reference is allowed. */"
    puts $lib "    pin (REFCLK) {"
    puts $lib "      direction : input;"
    puts $lib "      clock : true;"
    puts $lib "      capacitance : 1.0;"
    puts $lib "      max_transition : 100;"
    puts $lib "      min_pulse_width_high : 2000;"
    puts $lib "      min_pulse_width_low : 2000;"
    puts $lib "      related_power_pin : VDDPLL;"
    puts $lib "      related_ground_pin : VSS;"
    puts $lib "    }"
    puts $lib ""
    puts $lib "    /* FBDIV and EN have no setup or hold arc. The PLL samples FBDIV when EN rises, not at a REFCLK edge,"
    puts $lib "       and needs it stable 20 ns before, which the PLL control's sequence provides. The SDC bounds both. */"
    puts $lib "    bus (FBDIV) {"
    puts $lib "      bus_type : fbdiv_bus;"
    puts $lib "      direction : input;"
    puts $lib "      capacitance : 0.5;"
    puts $lib "      related_power_pin : VDDPLL;"
    puts $lib "      related_ground_pin : VSS;"
    puts $lib "    }"
    puts $lib "    pin (EN) {"
    puts $lib "      direction : input;"
    puts $lib "      capacitance : 0.5;"
    puts $lib "      related_power_pin : VDDPLL;"
    puts $lib "      related_ground_pin : VSS;"
    puts $lib "    }"
    puts $lib ""
    puts $lib "    /* CLKOUT is nine times REFCLK and phase-aligned to it at the pins by the PLL's own feedback. The zero"
    puts $lib "       delay arc stands for that alignment and lets the timer trace the core clock back to its reference. */"
    puts $lib "    pin (CLKOUT) {"
    puts $lib "      direction : output;"
    puts $lib "      clock : true;"
    puts $lib "      max_capacitance : 40;"
    puts $lib "      related_power_pin : VDDPLL;"
    puts $lib "      related_ground_pin : VSS;"
    puts $lib "      timing () {"
    puts $lib "        related_pin : \"REFCLK\";"
    puts $lib "        timing_sense : positive_unate;"
    puts $lib "        timing_type : combinational;"
    puts $lib "        cell_rise (load_template) { values (\"0, 0, 0\"); }"
    puts $lib "        cell_fall (load_template) { values (\"0, 0, 0\"); }"
    puts $lib "        rise_transition (load_template) { values (\"$edges\"); }"
    puts $lib "        fall_transition (load_template) { values (\"$edges\"); }"
    puts $lib "      }"
    puts $lib "    }"
    puts $lib ""
    puts $lib "    /* LOCK is asynchronous to every clock and is synchronised where it is read. */"
    puts $lib "    pin (LOCK) {"
    puts $lib "      direction : output;"
    puts $lib "      max_capacitance : 20;"
    puts $lib "      related_power_pin : VDDPLL;"
    puts $lib "      related_ground_pin : VSS;"
    puts $lib "    }"
    puts $lib "  }"
    puts $lib "}"
    close $lib
}
