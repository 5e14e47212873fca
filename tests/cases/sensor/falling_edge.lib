/* Written by make_cases.py from views/tsense_ss.lib: CODE and VALID are launched by the falling edge */
/* Thermal sensor timing and power, SS corner */
library (tsense_ss) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDTS, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  lu_table_template (delay_template_2x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }

  type (tsense_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (tsense_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (tsense) {
    area : 120;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;

    /* Draws 0.2 mW from its own supply whether converting or not */
    cell_leakage_power : 200000000;
    leakage_power () {
      value : 200000000;
      related_pg_pin : VDDTS;
    }

    pg_pin (VDDTS) {
      pg_type : primary_power;
      voltage_name : "VDDTS";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.6;
      rise_capacitance : 0.6;
      fall_capacitance : 0.6;
      related_power_pin : VDDTS;
      related_ground_pin : VSS;
    }

    /* Static trims, so they carry no timing check */
    bus (TRIM) {
      bus_type : tsense_trim;
      direction : input;
      capacitance : 0.5;
      rise_capacitance : 0.5;
      fall_capacitance : 0.5;
      related_power_pin : VDDTS;
      related_ground_pin : VSS;
    }

    pin (VALID) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDTS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : falling_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x7) {
          values ("3000, 3000, 3000, 3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000, 3000, 3000, 3000");
        }
        cell_fall (delay_template_2x7) {
          values ("3000, 3000, 3000, 3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000, 3000, 3000, 3000");
        }
        rise_transition (delay_template_2x7) {
          values ("18, 22, 30, 46, 80, 146, 280", \
                  "18, 22, 30, 46, 80, 146, 280");
        }
        fall_transition (delay_template_2x7) {
          values ("16, 20, 27, 42, 72, 132, 252", \
                  "16, 20, 27, 42, 72, 132, 252");
        }
      }
    }

    bus (CODE) {
      bus_type : tsense_code;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDTS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : falling_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x7) {
          values ("3000, 3000, 3000, 3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000, 3000, 3000, 3000");
        }
        cell_fall (delay_template_2x7) {
          values ("3000, 3000, 3000, 3000, 3000, 3000, 3000", \
                  "3000, 3000, 3000, 3000, 3000, 3000, 3000");
        }
        rise_transition (delay_template_2x7) {
          values ("18, 22, 30, 46, 80, 146, 280", \
                  "18, 22, 30, 46, 80, 146, 280");
        }
        fall_transition (delay_template_2x7) {
          values ("16, 20, 27, 42, 72, 132, 252", \
                  "16, 20, 27, 42, 72, 132, 252");
        }
      }
    }
  }
}
