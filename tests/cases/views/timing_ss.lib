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
  nom_temperature : 100.0;
  nom_voltage : 0.63;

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
    index_1("0,20,40,80,160,320");
    index_2("0,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("0,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,320");
    index_2("0,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,160,320");
    index_2("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_9) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,320");
    index_2("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }

  cell ("timing_case") {
    area : 0.948;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("a") {
      direction : input;
      capacitance : 0.5788;
      rise_capacitance : 0.578766;
      rise_capacitance_range (0.419969, 0.578766);
      fall_capacitance : 0.578112;
      fall_capacitance_range (0.418268, 0.578112);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("35.86,33.83,31.8,28.33,23.53,17.15,8.01,-2.39",\
 "37.84,35.81,33.78,30.31,25.51,19.13,9.99,-0.42",\
 "39.82,37.79,35.76,32.29,27.49,21.11,11.96,1.56",\
 "43.63,41.59,39.56,36.09,31.29,24.91,15.77,5.37",\
 "50.99,48.96,46.92,43.45,38.65,32.27,23.13,12.73",\
 "62.23,60.2,58.17,54.7,49.9,43.52,34.38,23.98",\
 "77.95,75.92,73.89,70.42,65.62,59.24,50.09,39.69",\
 "99.48,97.45,95.41,91.94,87.14,80.76,71.62,61.22");
        }
        fall_constraint(template_1) {
 values("10.64,8.81,6.98,3,-2.66,-8.23,-15.38,-27.33",\
 "12.62,10.79,8.96,4.98,-0.68,-6.25,-13.4,-25.35",\
 "14.6,12.77,10.94,6.96,1.3,-4.27,-11.42,-23.37",\
 "18.4,16.57,14.74,10.76,5.1,-0.47,-7.62,-19.57",\
 "25.66,23.83,22,18.02,12.36,6.79,-0.36,-12.31",\
 "36.64,34.81,32.98,29,23.34,17.77,10.62,-1.33",\
 "51.87,50.04,48.21,44.23,38.57,33,25.85,13.9",\
 "72.37,70.54,68.71,64.73,59.08,53.51,46.35,34.41");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-10.24,-7.99,-5.73,-1.75,3.95,11.62,22.67,35.63",\
 "-12.03,-9.77,-7.52,-3.54,2.16,9.83,20.88,33.85",\
 "-13.81,-11.56,-9.3,-5.32,0.38,8.05,19.1,32.06",\
 "-17.27,-15.01,-12.76,-8.78,-3.08,4.59,15.64,28.61",\
 "-24.02,-21.77,-19.51,-15.53,-9.83,-2.16,8.89,21.85",\
 "-34.41,-32.15,-29.9,-25.92,-20.22,-12.55,-1.5,11.47",\
 "-49.05,-46.79,-44.54,-40.55,-34.86,-27.19,-16.14,-3.17",\
 "-69.08,-66.82,-64.57,-60.59,-54.89,-47.22,-36.17,-23.2");
        }
        fall_constraint(template_1) {
 values("4.82,6.83,8.83,13.19,19.6,27.89,38.66,52.47",\
 "3.03,5.04,7.05,11.41,17.81,26.1,36.87,50.69",\
 "1.25,3.25,5.26,9.62,16.03,24.32,35.09,48.9",\
 "-2.2,-0.2,1.81,6.17,12.58,20.87,31.64,45.45",\
 "-8.88,-6.87,-4.87,-0.5,5.9,14.19,24.96,38.77",\
 "-19.06,-17.05,-15.04,-10.68,-4.28,4.01,14.78,28.6",\
 "-33.3,-31.29,-29.28,-24.92,-18.52,-10.23,0.54,14.35",\
 "-51.69,-49.68,-47.68,-43.32,-36.91,-28.62,-17.85,-4.04");
        }
      }
    }
    pin("b") {
      direction : input;
      ways_through : "1 21.22030";
      capacitance : 0.9374;
      rise_capacitance : 0.937384;
      rise_capacitance_range (0.626555, 0.937384);
      fall_capacitance : 0.927542;
      fall_capacitance_range (0.612801, 0.927542);
      max_transition : 320.00000;
    }
    pin("c") {
      direction : input;
      ways_through : "1 20.66550";
      capacitance : 0.4904;
      rise_capacitance : 0.489888;
      rise_capacitance_range (0.282547, 0.489888);
      fall_capacitance : 0.490388;
      fall_capacitance_range (0.282587, 0.490388);
      max_transition : 320.00000;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5065;
      rise_capacitance : 0.506500;
      rise_capacitance_range (0.366815, 0.506500);
      fall_capacitance : 0.506375;
      fall_capacitance_range (0.360785, 0.506375);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("52.52,52.93,53.34,53.7,54.16,54.42,55.53,58.9");
        }
        fall_constraint(template_2) {
 values("47.93,47.88,47.83,48.18,49.11,51.03,52.89,56.38");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("94.85480");
        }
        fall_constraint(scalar) {
          values("94.85480");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("19.6,21.48,23.37,26.98,33.78,43.89,57.74,76.23");
        }
        cell_fall(template_3) {
 values("23.44,25.1,26.76,30.37,37.4,48.32,62.53,80.8");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("20.51,22.4,24.28,27.89,34.69,44.83,58.74,77.36");
        }
        cell_fall(template_3) {
 values("24.27,25.93,27.58,31.19,38.22,49.2,63.51,81.89");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.4475;
      rise_capacitance : 0.447496;
      rise_capacitance_range (0.344008, 0.447496);
      fall_capacitance : 0.437154;
      fall_capacitance_range (0.330214, 0.437154);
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
 values("112.61,123.16,132.83,151.51,262.32,409.79",\
 "120,130.55,140.22,158.9,269.71,417.18",\
 "127.08,137.63,147.3,165.98,276.79,424.26",\
 "137.92,148.48,158.15,176.83,287.64,435.11",\
 "153.17,163.72,173.39,192.07,302.88,450.35",\
 "173.67,184.22,193.9,212.57,323.38,470.85");
        }
        rise_transition(template_5) {
 values("7.22,26.55,46.31,86.58,167.92,331.11,657.7");
        }
        cell_fall(template_4) {
 values("117.09,126.4,134.29,148.75,232.74,344.29",\
 "124.49,133.79,141.68,156.14,240.13,351.69",\
 "131.56,140.86,148.75,163.21,247.21,358.76",\
 "142.4,151.7,159.59,174.05,258.04,369.59",\
 "157.62,166.92,174.81,189.27,273.26,384.81",\
 "178.12,187.42,195.31,209.77,293.77,405.32");
        }
        fall_transition(template_6) {
 values("8.28,35.56,63.23,119.54,233.3,461.76");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_7) {
 values("116.52,127.08,136.75,192.42,266.23,413.7",\
 "123.91,134.47,144.14,199.82,273.63,421.09",\
 "130.98,141.54,151.21,206.88,280.69,428.16",\
 "141.84,152.4,162.07,217.75,291.56,439.03",\
 "157.09,167.65,177.32,233,306.81,454.27",\
 "177.67,188.22,197.9,253.57,327.38,474.85");
        }
        rise_transition(template_5) {
 values("7.32,26.6,46.34,86.59,167.93,331.12,657.7");
        }
        cell_fall(template_4) {
 values("121.14,130.44,138.33,152.78,236.76,348.31",\
 "128.53,137.84,145.73,160.17,244.15,355.71",\
 "135.6,144.9,152.79,167.23,251.22,362.77",\
 "146.45,155.75,163.64,178.08,262.07,373.62",\
 "161.68,170.98,178.87,193.31,277.3,388.85",\
 "182.26,191.56,199.45,213.9,297.88,409.43");
        }
        fall_transition(template_6) {
 values("8.35,35.6,63.26,119.56,233.31,461.77");
        }
      }
    }
    pin("z") {
      direction : output;
      ways_through : "2 20.66550";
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
        cell_rise(template_8) {
 values("21.22,32.59,42.59,61.45,98.53,172.35,319.96",\
 "24.08,35.44,45.45,64.32,101.41,175.29,322.84",\
 "26.72,38.04,48.05,66.93,104.02,177.9,325.45",\
 "31.66,42.84,52.84,71.82,108.92,182.8,330.36",\
 "38.94,50.62,60.8,79.82,116.9,190.78,338.35",\
 "49.34,61.56,71.98,91.05,128.69,202.33,349.73",\
 "62.9,76.25,87.15,106.33,143.55,217.55,365.14");
        }
        rise_transition(template_9) {
 values("8.78,28.26,47.96,87.98,169.1,332.17,659.18",\
 "8.7,28.24,47.91,87.97,169.09,332.27,659.18",\
 "9.22,28.68,48.18,88.07,169.13,332.27,659.18",\
 "10.62,29.86,49.03,88.61,169.39,332.33,659.18",\
 "13.4,31.78,50.66,90.37,170.3,332.82,659.31",\
 "18.22,36,53.99,92.2,171.42,333.47,659.76");
        }
        cell_fall(template_8) {
 values("23.42,32.87,40.9,55.45,83.64,139.56,251.21",\
 "26.62,36.1,44.12,58.69,86.89,142.82,254.45",\
 "30.15,39.66,47.67,62.25,90.46,146.42,258.05",\
 "37.58,47.05,55.1,69.66,97.89,153.84,265.47",\
 "49.47,59.41,67.63,82.23,110.45,166.35,277.99",\
 "65.3,76.2,84.87,99.81,128.06,183.92,295.54",\
 "86.64,98.92,108.4,123.93,152.46,208.43,320.04");
        }
        fall_transition(template_9) {
 values("8.6,22.4,36,63.65,119.97,233.88,462.5",\
 "8.59,22.34,35.97,63.64,119.96,233.82,462.5",\
 "9.01,22.59,36.09,63.72,119.97,233.83,462.5",\
 "11.46,24.42,37.47,64.53,120.38,233.98,462.52",\
 "15.37,27.97,40.69,67.03,121.95,234.64,462.76",\
 "21.09,33.45,45.44,70.83,124.41,236.32,463.55");
        }
      }
      timing() {
        related_pin : "b";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_8) {
 values("21.22,32.59,42.59,61.45,98.53,172.35,319.96",\
 "24.08,35.44,45.45,64.32,101.41,175.29,322.84",\
 "26.72,38.04,48.05,66.93,104.02,177.9,325.45",\
 "31.66,42.84,52.84,71.82,108.92,182.8,330.36",\
 "38.94,50.62,60.8,79.82,116.9,190.78,338.35",\
 "49.34,61.56,71.98,91.05,128.69,202.33,349.73",\
 "62.9,76.25,87.15,106.33,143.55,217.55,365.14");
        }
        rise_transition(template_9) {
 values("8.88,28.36,48.06,88.08,169.19,332.27,659.27",\
 "8.79,28.33,48,88.06,169.19,332.36,659.28",\
 "9.32,28.77,48.28,88.16,169.22,332.37,659.28",\
 "10.72,29.96,49.13,88.71,169.49,332.43,659.27",\
 "13.5,31.87,50.76,90.47,170.4,332.91,659.41",\
 "18.32,36.09,54.09,92.3,171.52,333.56,659.85");
        }
        cell_fall(template_8) {
 values("23.42,32.87,40.9,55.45,83.64,139.56,251.21",\
 "26.62,36.1,44.12,58.69,86.89,142.82,254.45",\
 "30.15,39.66,47.67,62.25,90.46,146.42,258.05",\
 "37.58,47.05,55.1,69.66,97.89,153.84,265.47",\
 "49.47,59.41,67.63,82.23,110.45,166.35,277.99",\
 "65.3,76.2,84.87,99.81,128.06,183.92,295.54",\
 "86.64,98.92,108.4,123.93,152.46,208.43,320.04");
        }
        fall_transition(template_9) {
 values("8.65,22.45,36.05,63.7,120.02,233.93,462.54",\
 "8.64,22.39,36.02,63.68,120.01,233.87,462.55",\
 "9.06,22.64,36.14,63.77,120.02,233.88,462.55",\
 "11.51,24.46,37.51,64.57,120.43,234.02,462.57",\
 "15.41,28.01,40.74,67.08,122,234.69,462.81",\
 "21.14,33.49,45.49,70.87,124.46,236.37,463.59");
        }
      }
      timing() {
        related_pin : "c";
        timing_sense : positive_unate;
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(template_9) {
 values("20.64,32.02,42.06,60.88,97.98,171.88,319.4",\
 "27.17,38.51,48.52,67.39,104.49,178.37,325.93",\
 "33.49,44.78,54.77,73.63,110.77,184.77,332.29",\
 "42.54,54.16,64.34,83.28,120.38,194.28,341.86",\
 "54.97,67.06,77.07,96.34,133.56,207.4,354.96",\
 "70.62,84.07,94.63,113.6,150.66,225.04,372.51");
        }
        rise_transition(template_9) {
 values("8.79,28.25,47.96,87.96,169.11,332.28,659.15",\
 "8.72,28.27,47.95,87.98,169.11,332.28,659.19",\
 "9.44,28.67,48.2,88.1,169.13,332.28,659.19",\
 "11.21,30.27,49.28,88.83,169.52,332.4,659.19",\
 "15.06,32.57,51.29,90.37,170.49,333.01,659.51",\
 "20.94,37.43,54.8,92.49,172.84,333.95,660.09");
        }
        cell_fall(template_8) {
 values("22.1,31.55,39.43,53.93,82.04,137.97,249.55",\
 "25.43,34.84,42.8,57.31,85.47,141.35,252.94",\
 "29.01,38.41,46.39,60.91,89.13,145,256.54",\
 "36.3,45.52,53.41,67.85,96.03,151.86,263.44",\
 "47.01,57.09,65.3,79.91,107.98,163.35,274.89",\
 "61.91,72.75,81.44,96.44,124.6,180.21,290.63",\
 "81.37,93.7,103.13,118.59,147.11,203.06,314.6");
        }
        fall_transition(template_9) {
 values("8.33,22.05,35.75,63.46,119.78,233.67,462.33",\
 "8.28,22.05,35.72,63.41,119.77,233.65,462.33",\
 "8.79,22.34,35.95,63.56,119.82,233.65,462.33",\
 "11.38,24.6,37.51,64.56,120.28,233.79,462.34",\
 "15.29,28.24,40.84,67.07,121.84,234.6,462.63",\
 "21.27,33.75,45.83,71,124.61,236.97,463.43");
        }
      }
      timing() {
        related_pin : "c";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise(template_9) {
 values("20.72,32.1,42.14,60.96,98.06,171.96,319.48",\
 "27.25,38.59,48.6,67.47,104.57,178.45,326.01",\
 "33.57,44.86,54.85,73.71,110.85,184.85,332.37",\
 "42.62,54.24,64.42,83.36,120.46,194.37,341.94",\
 "55.05,67.14,77.15,96.42,133.64,207.49,355.04",\
 "70.7,84.15,94.71,113.69,150.74,225.12,372.59");
        }
        rise_transition(template_9) {
 values("8.84,28.31,48.01,88.02,169.16,332.34,659.2",\
 "8.77,28.33,48,88.04,169.16,332.34,659.25",\
 "9.49,28.73,48.26,88.15,169.19,332.34,659.25",\
 "11.26,30.33,49.34,88.88,169.57,332.45,659.24",\
 "15.11,32.62,51.35,90.43,170.54,333.06,659.56",\
 "20.99,37.48,54.86,92.55,172.89,334.01,660.14");
        }
        cell_fall(template_8) {
 values("22.1,31.55,39.43,53.93,82.04,137.97,249.55",\
 "25.43,34.84,42.8,57.31,85.47,141.35,252.94",\
 "29.01,38.41,46.39,60.91,89.13,145,256.54",\
 "36.3,45.52,53.41,67.85,96.03,151.86,263.44",\
 "47.01,57.09,65.3,79.91,107.98,163.35,274.89",\
 "61.91,72.75,81.44,96.44,124.6,180.21,290.63",\
 "81.37,93.7,103.13,118.59,147.11,203.06,314.6");
        }
        fall_transition(template_9) {
 values("8.38,22.09,35.8,63.51,119.82,233.72,462.38",\
 "8.33,22.09,35.76,63.45,119.82,233.7,462.38",\
 "8.83,22.38,35.99,63.6,119.87,233.69,462.38",\
 "11.42,24.64,37.55,64.6,120.32,233.83,462.38",\
 "15.33,28.29,40.89,67.12,121.89,234.64,462.67",\
 "21.32,33.79,45.87,71.04,124.65,237.01,463.48");
        }
      }
    }
  }

}
