library (timing_case) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  define (ways_through, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,320");
    index_2("0,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,320");
    index_2("0,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,320");
    index_2("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,80,160,320");
    index_2("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_9) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,320");
    index_2("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_10) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,40,80,160,320");
    index_2("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }

  cell ("timing_case") {
    area : 0.948;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("a") {
      direction : input;
      capacitance : 0.6837;
      rise_capacitance : 0.683678;
      rise_capacitance_range (0.513683, 0.683678);
      fall_capacitance : 0.683716;
      fall_capacitance_range (0.510914, 0.683716);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("18.68,17.48,16.29,14.81,12.93,10.65,7.66,3.89",\
 "20.3,19.11,17.91,16.43,14.55,12.28,9.28,5.52",\
 "21.93,20.73,19.54,18.06,16.18,13.9,10.91,7.14",\
 "24.9,23.7,22.51,21.03,19.15,16.87,13.88,10.11",\
 "28.95,27.76,26.56,25.08,23.2,20.93,17.93,14.17",\
 "34.26,33.07,31.87,30.39,28.51,26.24,23.24,19.48",\
 "41.03,39.84,38.65,37.16,35.29,33.01,30.02,26.25",\
 "48.77,47.58,46.39,44.91,43.03,40.75,37.76,33.99");
        }
        fall_constraint(template_1) {
 values("8.6,7.11,5.61,3.5,0.58,-3.47,-9.98,-20.37",\
 "10.22,8.73,7.23,5.12,2.21,-1.84,-8.36,-18.75",\
 "11.85,10.35,8.86,6.75,3.83,-0.22,-6.73,-17.13",\
 "14.77,13.27,11.78,9.67,6.75,2.7,-3.81,-14.2",\
 "18.73,17.24,15.74,13.63,10.72,6.67,0.16,-10.24",\
 "23.89,22.39,20.89,18.78,15.87,11.82,5.31,-5.09",\
 "30.49,28.99,27.5,25.39,22.47,18.42,11.91,1.51",\
 "38.09,36.6,35.1,32.99,30.08,26.03,19.51,9.12");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-2.16,-0.83,0.51,2.2,4.5,7.71,11.17,13.88",\
 "-3.63,-2.29,-0.96,0.73,3.03,6.24,9.7,12.42",\
 "-5.1,-3.76,-2.43,-0.74,1.56,4.77,8.24,10.95",\
 "-7.72,-6.38,-5.05,-3.36,-1.06,2.15,5.61,8.33",\
 "-11.25,-9.91,-8.58,-6.89,-4.59,-1.38,2.09,4.8",\
 "-15.81,-14.47,-13.13,-11.45,-9.14,-5.94,-2.47,0.24",\
 "-21.74,-20.41,-19.07,-17.38,-15.08,-11.87,-8.41,-5.7",\
 "-30.29,-28.96,-27.62,-25.93,-23.63,-20.42,-16.96,-14.24");
        }
        fall_constraint(template_1) {
 values("3.26,4.91,6.56,8.93,12.41,17.31,23.26,31.79",\
 "1.77,3.42,5.08,7.44,10.92,15.83,21.77,30.31",\
 "0.29,1.94,3.59,5.96,9.44,14.34,20.29,28.82",\
 "-2.69,-1.04,0.61,2.98,6.46,11.36,17.31,25.85",\
 "-6.87,-5.21,-3.56,-1.2,2.28,7.19,13.14,21.67",\
 "-12.6,-10.94,-9.29,-6.93,-3.45,1.46,7.41,15.94",\
 "-19.86,-18.21,-16.56,-14.19,-10.71,-5.81,0.14,8.67",\
 "-26.54,-24.89,-23.23,-20.87,-17.39,-12.48,-6.53,2");
        }
      }
    }
    pin("b") {
      direction : input;
      ways_through : "1 10.83190";
      capacitance : 1.1417;
      rise_capacitance : 1.141666;
      rise_capacitance_range (0.754082, 1.141666);
      fall_capacitance : 1.131247;
      fall_capacitance_range (0.745909, 1.131247);
      max_transition : 320.00000;
    }
    pin("c") {
      direction : input;
      ways_through : "1 10.04430";
      capacitance : 0.5770;
      rise_capacitance : 0.576139;
      rise_capacitance_range (0.320398, 0.576139);
      fall_capacitance : 0.577011;
      fall_capacitance_range (0.318798, 0.577011);
      max_transition : 320.00000;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5770;
      rise_capacitance : 0.577042;
      rise_capacitance_range (0.448689, 0.577042);
      fall_capacitance : 0.576706;
      fall_capacitance_range (0.441381, 0.576706);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("26.55,26.62,26.69,26.59,26,24.78,22.48,17.19");
        }
        fall_constraint(template_2) {
 values("22.08,22.34,22.59,23.27,24.73,27.13,31.26,39.54");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("45.79678");
        }
        fall_constraint(scalar) {
          values("45.79678");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("10.28,11.82,13.37,16.11,19.78,24.51,30.48,37.12");
        }
        cell_fall(template_3) {
 values("10.79,12.43,14.06,17.19,21.88,28.42,37.48,50.46");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("10.64,12.18,13.73,16.46,20.15,24.9,30.91,37.61");
        }
        cell_fall(template_3) {
 values("11.15,12.79,14.42,17.55,22.27,28.84,37.93,50.98");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.5655;
      rise_capacitance : 0.565527;
      rise_capacitance_range (0.433684, 0.565527);
      fall_capacitance : 0.554236;
      fall_capacitance_range (0.427111, 0.554236);
      max_transition : 320.00000;
    }
    pin("w") {
      direction : output;
      same_signal : "0";
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
    }
    pin("y") {
      direction : output;
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("55.33,59.94,64.04,87.05,117.44,178.15",\
 "58.43,63.04,67.14,90.15,120.54,181.25",\
 "61.3,65.91,70.01,93.02,123.41,184.12",\
 "65.21,69.82,73.92,96.93,127.32,188.03",\
 "70.36,74.97,79.07,102.08,132.47,193.18",\
 "76.92,81.53,85.64,108.65,139.03,199.74",\
 "84.3,88.91,93.02,116.03,146.41,207.12");
        }
        rise_transition(template_5) {
 values("3.53,19.91,36.78,71,139.86,277.82");
        }
        cell_fall(template_6) {
 values("54.55,58.98,62.76,69.7,109.95,163.44",\
 "57.65,62.08,65.86,72.8,113.05,166.54",\
 "60.51,64.94,68.72,75.66,115.91,169.4",\
 "64.41,68.84,72.63,79.56,119.81,173.3",\
 "69.55,73.97,77.76,84.69,124.94,178.43",\
 "76.09,80.52,84.31,91.24,131.49,184.98",\
 "83.52,87.95,91.73,98.67,138.92,192.41");
        }
        fall_transition(template_5) {
 values("3.64,17.3,31.16,59.37,116.36,230.78");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("56.8,61.41,65.51,88.52,118.91,179.62",\
 "59.9,64.51,68.61,91.62,122.01,182.72",\
 "62.76,67.37,71.47,94.48,124.87,185.58",\
 "66.68,71.29,75.39,98.4,128.79,189.5",\
 "71.84,76.45,80.55,103.56,133.95,194.66",\
 "78.4,83.01,87.11,110.12,140.51,201.22",\
 "85.85,90.46,94.56,117.57,147.96,208.67");
        }
        rise_transition(template_5) {
 values("3.64,20,36.86,71.08,139.93,277.89");
        }
        cell_fall(template_6) {
 values("56.09,60.52,64.3,71.24,111.49,164.98",\
 "59.19,63.62,67.4,74.33,114.58,168.08",\
 "62.04,66.47,70.26,77.19,117.44,170.93",\
 "65.95,70.38,74.17,81.1,121.35,174.84",\
 "71.1,75.53,79.31,86.24,126.49,179.99",\
 "77.66,82.09,85.87,92.81,133.06,186.55",\
 "85.16,89.58,93.37,100.3,140.55,194.04");
        }
        fall_transition(template_5) {
 values("3.68,17.32,31.18,59.38,116.37,230.79");
        }
      }
    }
    pin("z") {
      direction : output;
      ways_through : "2 10.04430";
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "b";
        timing_sense : positive_unate;
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(template_7) {
 values("11.17,16.19,20.53,28.42,43.75,74.2,134.98",\
 "13.13,18.15,22.47,30.39,45.72,76.18,136.97",\
 "14.86,19.91,24.24,32.17,47.51,77.96,138.77",\
 "17.33,22.47,26.88,34.9,50.27,80.72,141.52",\
 "20.63,25.94,30.42,38.46,53.89,84.43,145.21",\
 "24.36,30.03,34.63,42.78,58.22,88.71,149.59",\
 "27.44,33.85,38.84,47.2,62.84,93.36,154.28");
        }
        rise_transition(template_8) {
 values("4.17,12.53,20.83,37.62,71.73,140.49,278.73",\
 "4.17,12.52,20.81,37.62,71.69,140.54,278.73",\
 "5.81,13.88,21.93,38.47,72.23,140.82,278.83",\
 "7.45,15.36,23.12,39.27,72.97,141.11,279.05",\
 "10.08,18.04,25.57,41.13,74.1,141.97,280.21");
        }
        cell_fall(template_9) {
 values("10.83,15.34,19.17,26.14,39.64,66.5,119.99",\
 "17.55,22.07,25.91,32.91,46.43,73.26,126.78",\
 "22.72,27.43,31.36,38.41,51.96,78.75,132.27",\
 "29.98,35.09,39.17,46.32,59.94,86.71,140.21",\
 "40.46,46.14,50.54,57.87,71.44,98.25,151.79",\
 "56.18,62.63,67.5,75.27,89.03,115.71,169.2");
        }
        fall_transition(template_7) {
 values("3.86,10.7,17.51,31.35,59.57,116.7,231.3",\
 "3.87,10.7,17.51,31.37,59.58,116.66,231.3",\
 "4.09,10.84,17.6,31.39,59.6,116.68,231.3",\
 "5.08,11.65,18.23,31.82,59.79,116.72,231.29",\
 "6.61,13,19.39,32.7,60.37,116.95,231.43",\
 "8.67,15.07,21.22,34.12,61.38,117.6,231.57",\
 "11.48,18.1,24.18,36.47,62.84,118.35,232.59");
        }
      }
      timing() {
        related_pin : "b";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_7) {
 values("11.17,16.19,20.53,28.42,43.75,74.2,134.98",\
 "13.13,18.15,22.47,30.39,45.72,76.18,136.97",\
 "14.86,19.91,24.24,32.17,47.51,77.96,138.77",\
 "17.33,22.47,26.88,34.9,50.27,80.72,141.52",\
 "20.63,25.94,30.42,38.46,53.89,84.43,145.21",\
 "24.36,30.03,34.63,42.78,58.22,88.71,149.59",\
 "27.44,33.85,38.84,47.2,62.84,93.36,154.28");
        }
        rise_transition(template_8) {
 values("4.33,12.69,20.99,37.78,71.89,140.65,278.89",\
 "4.34,12.69,20.98,37.78,71.85,140.7,278.89",\
 "5.97,14.04,22.1,38.63,72.4,140.98,279",\
 "7.61,15.52,23.28,39.43,73.13,141.27,279.22",\
 "10.25,18.21,25.74,41.29,74.26,142.13,280.37");
        }
        cell_fall(template_9) {
 values("10.88,15.39,19.22,26.2,39.7,66.55,120.04",\
 "17.61,22.12,25.97,32.97,46.49,73.32,126.84",\
 "22.77,27.49,31.41,38.46,52.01,78.81,132.33",\
 "30.03,35.14,39.22,46.38,59.99,86.77,140.27",\
 "40.51,46.19,50.59,57.92,71.49,98.3,151.85",\
 "56.23,62.69,67.56,75.32,89.08,115.77,169.25");
        }
        fall_transition(template_7) {
 values("3.86,10.7,17.51,31.35,59.57,116.7,231.3",\
 "3.87,10.7,17.51,31.37,59.58,116.66,231.3",\
 "4.09,10.84,17.6,31.39,59.6,116.68,231.3",\
 "5.08,11.65,18.23,31.82,59.79,116.72,231.29",\
 "6.61,13,19.39,32.7,60.37,116.95,231.43",\
 "8.67,15.07,21.22,34.12,61.38,117.6,231.57",\
 "11.48,18.1,24.18,36.47,62.84,118.35,232.59");
        }
      }
      timing() {
        related_pin : "c";
        timing_sense : positive_unate;
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(template_6) {
 values("10.56,15.61,19.91,27.83,73.6,134.38",\
 "13.49,18.5,22.83,30.75,76.54,137.34",\
 "16.16,21.16,25.51,33.43,79.23,140.02",\
 "19.64,24.74,29.14,37.18,82.99,143.8",\
 "24.18,29.37,33.81,41.81,87.77,148.58",\
 "29.44,35.07,39.62,47.64,93.45,154.59",\
 "35.12,41.53,46.45,54.64,100.32,161.18");
        }
        rise_transition(template_10) {
 values("4.15,12.51,20.81,37.59,71.68,140.63,278.7",\
 "4.16,12.52,20.81,37.6,71.69,140.48,278.72",\
 "5.09,13.34,21.5,38.07,72.01,140.63,278.72",\
 "6.41,14.24,22.12,38.7,72.43,140.93,278.95",\
 "8.5,16,23.47,39.38,73.22,141.48,279.38",\
 "11.45,19.04,26.17,41.34,73.92,141.69,280.03");
        }
        cell_fall(template_9) {
 values("10.04,14.53,18.35,25.29,38.79,65.62,119.09",\
 "16.54,21,24.84,31.81,45.3,72.11,125.68",\
 "21.21,25.95,29.89,36.93,50.43,77.24,130.76",\
 "27.83,32.93,37.08,44.21,57.77,84.57,138.11",\
 "37.26,43.01,47.4,54.75,68.35,95.11,148.68",\
 "51.32,57.68,62.62,70.5,84.3,110.9,164.38");
        }
        fall_transition(template_7) {
 values("3.66,10.53,17.39,31.27,59.52,116.69,231.35",\
 "3.67,10.55,17.39,31.28,59.53,116.59,231.35",\
 "4.02,10.77,17.53,31.36,59.54,116.65,231.28",\
 "5.03,11.64,18.27,31.82,59.78,116.71,231.35",\
 "6.48,13.04,19.43,32.76,60.41,116.98,231.4",\
 "8.63,15.2,21.41,34.31,61.48,117.55,231.56",\
 "11.74,18.37,24.5,36.83,63.12,118.5,232.81");
        }
      }
      timing() {
        related_pin : "c";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_6) {
 values("10.67,15.72,20.02,27.94,73.71,134.49",\
 "13.6,18.61,22.94,30.86,76.65,137.45",\
 "16.27,21.27,25.62,33.54,79.34,140.13",\
 "19.75,24.85,29.25,37.29,83.1,143.91",\
 "24.29,29.48,33.92,41.92,87.88,148.69",\
 "29.55,35.18,39.73,47.75,93.56,154.7",\
 "35.23,41.64,46.56,54.75,100.43,161.29");
        }
        rise_transition(template_10) {
 values("4.25,12.61,20.91,37.69,71.78,140.74,278.8",\
 "4.26,12.62,20.91,37.7,71.79,140.58,278.82",\
 "5.19,13.44,21.6,38.17,72.11,140.73,278.82",\
 "6.51,14.34,22.22,38.8,72.53,141.03,279.05",\
 "8.6,16.1,23.57,39.48,73.32,141.58,279.49",\
 "11.55,19.14,26.28,41.44,74.02,141.79,280.13");
        }
        cell_fall(template_9) {
 values("10.11,14.6,18.42,25.35,38.86,65.69,119.16",\
 "16.61,21.07,24.91,31.87,45.37,72.18,125.74",\
 "21.28,26.02,29.96,37,50.5,77.31,130.83",\
 "27.9,33,37.14,44.28,57.84,84.64,138.18",\
 "37.33,43.08,47.47,54.82,68.42,95.18,148.75",\
 "51.39,57.75,62.69,70.57,84.37,110.97,164.45");
        }
        fall_transition(template_7) {
 values("3.66,10.53,17.39,31.27,59.52,116.69,231.35",\
 "3.67,10.55,17.39,31.28,59.53,116.59,231.35",\
 "4.02,10.77,17.53,31.36,59.54,116.65,231.28",\
 "5.03,11.64,18.27,31.82,59.78,116.71,231.36",\
 "6.48,13.04,19.43,32.76,60.41,116.98,231.4",\
 "8.63,15.2,21.41,34.31,61.48,117.55,231.56",\
 "11.75,18.37,24.5,36.83,63.12,118.5,232.81");
        }
      }
    }
  }

}
