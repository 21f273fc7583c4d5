/* Imaging PLL timing view, TT corner, from the clock team's description */
library (imaging_pll_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  voltage_map (VDDPLL, 0.70);
  voltage_map (VSSPLL, 0);
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;

  type (divider_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (divider_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (imaging_pll) {
    area : 560;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    is_pll_cell : true;

    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type : primary_power;
    }
    pg_pin (VSSPLL) {
      voltage_name : VSSPLL;
      pg_type : primary_ground;
    }

    /* reference and output clock */
    pin (ref_clk) {
      direction : input;
      clock : true;
      is_pll_reference_pin : true;
      capacitance : 1.2;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    pin (clk_out) {
      direction : output;
      is_pll_output_pin : true;
      max_capacitance : 20;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* control, sampled inside the PLL on its own clock */
    pin (pd) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    bus (fb_div) {
      bus_type : divider_8;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    bus (ref_div) {
      bus_type : divider_4;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    bus (out_div) {
      bus_type : divider_4;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    pin (lock) {
      direction : output;
      max_capacitance : 10;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
  }
}
