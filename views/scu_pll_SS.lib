/* PLL timing view at SS, written by views/make_pll_views.tcl */
library (scu_pll_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDPLL, 0.63);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  default_max_transition : 320;
  lu_table_template (load_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 10, 40");
  }
  type (fbdiv_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (scu_pll) {
    area : 1080;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    /* The data sheet's 6 mW is entered per instance in power analysis, so no power is modelled here. */
    cell_leakage_power : 0;

    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* The data sheet gives no duty-cycle range, so 25% to 75% of the 8 ns reference is allowed. */
    pin (REFCLK) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      max_transition : 100;
      min_pulse_width_high : 2000;
      min_pulse_width_low : 2000;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    /* FBDIV and EN have no setup or hold arc. The PLL samples FBDIV when EN rises, not at a REFCLK edge,
       and needs it stable 20 ns before, which the PLL control's sequence provides. The SDC bounds both. */
    bus (FBDIV) {
      bus_type : fbdiv_bus;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    pin (EN) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    /* CLKOUT is nine times REFCLK and phase-aligned to it at the pins by the PLL's own feedback. The zero
       delay arc stands for that alignment and lets the timer trace the core clock back to its reference. */
    pin (CLKOUT) {
      direction : output;
      clock : true;
      max_capacitance : 40;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "REFCLK";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (load_template) { values ("0, 0, 0"); }
        cell_fall (load_template) { values ("0, 0, 0"); }
        rise_transition (load_template) { values ("14, 24, 52"); }
        fall_transition (load_template) { values ("14, 24, 52"); }
      }
    }

    /* LOCK is asynchronous to every clock and is synchronised where it is read. */
    pin (LOCK) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
  }
}
