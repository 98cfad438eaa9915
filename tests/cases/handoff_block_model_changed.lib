/* Model of handoff_block at SS, written by handoff_block_model.tcl, with one
   arc changed by hand: the late clock-to-output arc of q is 30 ps slower
   (cell_rise and cell_fall of its second timing group), so that the comparison
   fails. */
library (handoff_block_SS) {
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
    index_1("0,1.406,2.813,5,10,20,40,80,90");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,1.406,2.813,5,10,20,40,80,90");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,1.406,2.813,5,10,20,40,80,90");
    index_2("0,1.406,2.813,5,10,20,40,80,90");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,90");
    index_2("0,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,90");
    index_2("0,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("0,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,90");
    index_2("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_9) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20,40,80,90");
    index_2("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }

  cell ("handoff_block") {
    area : 1.400;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.5255;
      rise_capacitance : 0.525515;
      rise_capacitance_range (0.389151, 0.525515);
      fall_capacitance : 0.524471;
      fall_capacitance_range (0.381287, 0.524471);
      max_transition : 90.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("44.57,44.66,44.75,44.88,45.19,45.67,46.35,46.6,46.57");
        }
        fall_constraint(template_1) {
 values("42.47,42.52,42.57,42.64,42.8,43.35,45.15,49.58,50.42");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("111.02014");
        }
        fall_constraint(scalar) {
          values("111.02014");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("21.85,22.24,22.63,23.24,24.62,27.54,33.42,41.59,42.87");
        }
        cell_fall(template_2) {
 values("26.02,26.39,26.76,27.33,28.64,31.6,37.95,48.1,49.79");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("22.43,22.82,23.21,23.82,25.2,28.12,33.99,42.18,43.47");
        }
        cell_fall(template_2) {
 values("26.59,26.95,27.32,27.9,29.21,32.16,38.51,48.68,50.38");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 0.4648;
      rise_capacitance : 0.464794;
      rise_capacitance_range (0.361469, 0.464794);
      fall_capacitance : 0.458653;
      fall_capacitance_range (0.350748, 0.458653);
      max_transition : 90.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("6.95,6.72,6.49,6.14,5.33,3.66,1.15,-2.01,-2.47",\
 "7.39,7.16,6.93,6.58,5.77,4.1,1.59,-1.57,-2.03",\
 "7.83,7.6,7.37,7.02,6.21,4.54,2.03,-1.14,-1.59",\
 "8.51,8.28,8.06,7.7,6.89,5.22,2.71,-0.45,-0.91",\
 "10.07,9.84,9.62,9.26,8.46,6.78,4.27,1.11,0.65",\
 "13.35,13.12,12.89,12.54,11.73,10.06,7.55,4.39,3.93",\
 "20.05,19.82,19.6,19.24,18.43,16.76,14.25,11.09,10.63",\
 "29.59,29.36,29.13,28.78,27.97,26.3,23.79,20.63,20.17",\
 "31.09,30.87,30.64,30.29,29.48,27.8,25.29,22.13,21.68");
        }
        fall_constraint(template_3) {
 values("24.33,23.97,23.6,23.03,21.74,18.84,13.23,5.21,3.75",\
 "24.77,24.41,24.04,23.47,22.18,19.28,13.67,5.65,4.19",\
 "25.21,24.85,24.48,23.91,22.62,19.72,14.11,6.09,4.63",\
 "25.89,25.53,25.17,24.6,23.3,20.4,14.79,6.78,5.31",\
 "27.46,27.09,26.73,26.16,24.87,21.97,16.36,8.34,6.88",\
 "30.74,30.37,30.01,29.44,28.14,25.25,19.64,11.62,10.15",\
 "37.52,37.16,36.79,36.23,34.93,32.03,26.42,18.41,16.94",\
 "47.32,46.96,46.59,46.03,44.73,41.83,36.22,28.21,26.74",\
 "48.88,48.52,48.15,47.58,46.29,43.39,37.78,29.76,28.3");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("12.59,12.86,13.13,13.54,14.5,16.48,19.45,23.19,23.73",\
 "12.22,12.48,12.75,13.17,14.13,16.11,19.08,22.82,23.36",\
 "11.84,12.11,12.38,12.8,13.75,15.73,18.7,22.45,22.99",\
 "11.26,11.53,11.8,12.22,13.18,15.15,18.12,21.87,22.41",\
 "9.94,10.21,10.48,10.9,11.85,13.83,16.8,20.55,21.09",\
 "7.17,7.43,7.7,8.12,9.08,11.06,14.03,17.77,18.31",\
 "1.4,1.67,1.94,2.36,3.31,5.29,8.26,12.01,12.55",\
 "-6.93,-6.66,-6.39,-5.97,-5.02,-3.04,-0.07,3.68,4.22",\
 "-8.25,-7.98,-7.72,-7.3,-6.34,-4.36,-1.39,2.35,2.89");
        }
        fall_constraint(template_3) {
 values("4.99,5.42,5.86,6.53,8.07,11.49,18.13,27.62,29.34",\
 "4.62,5.05,5.48,6.15,7.69,11.12,17.75,27.25,28.97",\
 "4.24,4.67,5.11,5.78,7.32,10.74,17.38,26.87,28.59",\
 "3.66,4.09,4.52,5.19,6.73,10.16,16.79,26.29,28.01",\
 "2.32,2.75,3.19,3.86,5.4,8.82,15.46,24.95,26.67",\
 "-0.46,-0.03,0.41,1.08,2.62,6.04,12.68,22.17,23.89",\
 "-6.58,-6.15,-5.71,-5.04,-3.5,-0.08,6.56,16.05,17.77",\
 "-16.02,-15.58,-15.15,-14.48,-12.94,-9.51,-2.88,6.61,8.33",\
 "-17.56,-17.12,-16.69,-16.02,-14.48,-11.05,-4.42,5.08,6.8");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 90.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("94.9,103.25,110.88,155.08,213.68,330.8",\
 "100.61,108.96,116.59,160.79,219.39,336.51",\
 "106.71,115.06,122.68,166.88,225.49,342.61",\
 "115.57,123.92,131.54,175.75,234.35,351.47",\
 "116.98,125.33,132.96,177.16,235.77,352.88");
        }
        rise_transition(template_5) {
 values("6.43,21.93,37.93,70.64,136.94,270.15,536.89");
        }
        cell_fall(template_6) {
 values("96.45,103.9,110.2,121.76,188.78,277.85",\
 "102.16,109.61,115.91,127.47,194.49,283.56",\
 "108.25,115.7,122,133.57,200.58,289.65",\
 "117.1,124.55,130.85,142.42,209.43,298.51",\
 "118.51,125.96,132.27,143.83,210.84,299.92");
        }
        fall_transition(template_7) {
 values("7.2,29.34,51.95,98.22,192.04,380.56");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("129.72,138.11,145.75,189.95,248.56,365.67",\
 "135.43,143.82,151.46,195.65,254.26,371.38",\
 "141.51,149.9,157.55,201.74,260.35,377.46",\
 "150.39,158.78,166.42,210.62,269.23,386.34",\
 "151.8,160.2,167.84,212.03,270.64,387.76");
        }
        rise_transition(template_5) {
 values("6.72,22.12,38.04,70.7,136.96,270.16,536.89");
        }
        cell_fall(template_8) {
 values("131.34,138.83,145.13,156.69,179.13,223.69,312.75",\
 "137.05,144.54,150.84,162.4,184.83,229.39,318.46",\
 "143.14,150.62,156.92,168.49,190.92,235.48,324.54",\
 "152,159.49,165.79,177.35,199.79,244.35,333.41",\
 "153.42,160.91,167.2,178.77,201.2,245.76,334.83");
        }
        fall_transition(template_7) {
 values("7.51,29.49,52.05,98.28,192.08,380.59");
        }
      }
    }
    pin("ready") {
      direction : output;
      same_signal : "=q";
      ways_through : "1 77.56334";
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 90.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_6) {
 values("96.39,105.33,113.29,128.27,216.43,333.64",\
 "102.1,111.04,119,133.98,222.14,339.35",\
 "108.19,117.14,125.09,140.08,228.24,345.45",\
 "117.05,126,133.95,148.94,237.1,354.31",\
 "118.47,127.41,135.37,150.35,238.51,355.72");
        }
        rise_transition(template_7) {
 values("7.25,39.08,71.69,137.83,271.09,538.17");
        }
        cell_fall(template_6) {
 values("97.03,104.56,110.94,122.54,189.59,278.71",\
 "102.74,110.27,116.65,128.25,195.3,284.42",\
 "108.84,116.37,122.74,134.34,201.4,290.51",\
 "117.69,125.22,131.59,143.19,210.25,299.36",\
 "119.1,126.63,133.01,144.6,211.66,300.77");
        }
        fall_transition(template_7) {
 values("7.35,29.52,52.15,98.49,192.4,381.18");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_6) {
 values("110.82,119.81,127.76,142.75,230.9,348.1",\
 "116.53,125.52,133.47,148.46,236.61,353.81",\
 "122.63,131.62,139.57,154.55,242.7,359.9",\
 "131.53,140.52,148.47,163.46,251.61,368.81",\
 "132.95,141.94,149.89,164.88,253.03,370.23");
        }
        rise_transition(template_5) {
 values("7.86,23.52,39.41,71.9,137.96,271.17,538.25");
        }
        cell_fall(template_8) {
 values("109.76,117.56,123.92,135.59,158.08,202.74,291.89",\
 "115.47,123.27,129.63,141.29,163.79,208.45,297.6",\
 "121.57,129.37,135.73,147.4,169.9,214.55,303.7",\
 "130.5,138.3,144.66,156.32,178.82,223.48,312.63",\
 "131.92,139.73,146.08,157.75,180.25,224.9,314.05");
        }
        fall_transition(template_7) {
 values("7.66,29.68,52.32,98.67,192.54,381.31");
        }
      }
      timing() {
        related_pin : "rst_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_fall(template_9) {
 values("77.56,85.34,91.71,103.37,125.87,170.53,259.68",\
 "80.33,88.1,94.47,106.14,128.64,173.29,262.44",\
 "83.48,91.26,97.63,109.29,131.79,176.45,265.6",\
 "88.79,96.57,102.94,114.6,137.1,181.76,270.9",\
 "97.18,104.96,111.33,122.99,145.49,190.15,279.29",\
 "98.87,106.64,113.01,124.68,147.18,191.83,280.98");
        }
        fall_transition(template_7) {
 values("7.44,29.67,52.32,98.67,192.54,381.31");
        }
      }
      timing() {
        related_pin : "rst_n";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_fall(template_9) {
 values("95.5,103.3,109.66,121.32,143.82,188.48,277.63",\
 "97.93,105.73,112.09,123.76,146.25,190.91,280.06",\
 "100.07,107.88,114.24,125.9,148.4,193.06,282.2",\
 "103.32,111.12,117.48,129.14,151.64,196.3,285.45",\
 "107.87,115.67,122.03,133.7,156.2,200.85,290",\
 "108.55,116.35,122.71,134.38,156.88,201.53,290.68");
        }
        fall_transition(template_7) {
 values("7.46,29.69,52.33,98.68,192.55,381.32");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      ways_through : "1 77.56334";
      capacitance : 0.7279;
      rise_capacitance : 0.727869;
      rise_capacitance_range (0.615121, 0.727869);
      fall_capacitance : 0.727136;
      fall_capacitance_range (0.575320, 0.727136);
      max_transition : 90.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-39.37,-39.48,-39.59,-39.76,-40.15,-40.87,-42.14,-40.98,-40.69",\
 "-39.74,-39.85,-39.96,-40.13,-40.52,-41.24,-42.51,-41.36,-41.07",\
 "-40.12,-40.23,-40.33,-40.5,-40.89,-41.62,-42.89,-41.73,-41.44",\
 "-40.7,-40.8,-40.91,-41.08,-41.47,-42.2,-43.47,-42.31,-42.02",\
 "-42.02,-42.13,-42.24,-42.41,-42.79,-43.52,-44.79,-43.63,-43.34",\
 "-44.79,-44.9,-45.01,-45.18,-45.57,-46.29,-47.56,-46.41,-46.12",\
 "-50.55,-50.66,-50.77,-50.94,-51.32,-52.05,-53.32,-52.16,-51.87",\
 "-58.86,-58.97,-59.07,-59.24,-59.63,-60.36,-61.63,-60.47,-60.18",\
 "-60.18,-60.29,-60.39,-60.56,-60.95,-61.68,-62.95,-61.79,-61.5");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.5077;
      rise_capacitance : 0.507230;
      rise_capacitance_range (0.281767, 0.507230);
      fall_capacitance : 0.507652;
      fall_capacitance_range (0.290269, 0.507652);
      max_transition : 90.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("7.55,7.2,6.86,6.32,5.1,2.62,-1.23,-5.93,-6.68",\
 "7.99,7.64,7.3,6.76,5.54,3.06,-0.79,-5.49,-6.24",\
 "8.43,8.08,7.74,7.2,5.98,3.5,-0.35,-5.05,-5.8",\
 "9.11,8.77,8.42,7.89,6.66,4.18,0.33,-4.37,-5.12",\
 "10.67,10.33,9.98,9.45,8.22,5.74,1.89,-2.8,-3.55",\
 "13.95,13.6,13.26,12.73,11.5,9.02,5.17,0.47,-0.28",\
 "20.65,20.31,19.96,19.43,18.2,15.72,11.87,7.17,6.42",\
 "30.19,29.84,29.5,28.96,27.74,25.26,21.41,16.71,15.96",\
 "31.69,31.35,31.01,30.47,29.25,26.76,22.92,18.22,17.47");
        }
        fall_constraint(template_3) {
 values("25.34,24.97,24.61,24.04,22.73,19.8,14.69,7.31,5.99",\
 "25.78,25.41,25.05,24.48,23.17,20.24,15.13,7.75,6.43",\
 "26.22,25.86,25.49,24.92,23.61,20.68,15.57,8.19,6.87",\
 "26.91,26.54,26.17,25.6,24.3,21.37,16.25,8.88,7.55",\
 "28.47,28.1,27.74,27.17,25.86,22.93,17.82,10.44,9.11",\
 "31.75,31.38,31.02,30.45,29.14,26.21,21.09,13.72,12.39",\
 "38.53,38.17,37.8,37.23,35.93,32.99,27.88,20.5,19.18",\
 "48.33,47.97,47.6,47.03,45.73,42.79,37.68,30.31,28.98",\
 "49.89,49.53,49.16,48.59,47.28,44.35,39.24,31.86,30.54");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("11.82,12.22,12.63,13.26,14.71,17.64,22.2,27.78,28.71",\
 "11.44,11.85,12.26,12.89,14.34,17.27,21.82,27.4,28.33",\
 "11.07,11.48,11.89,12.52,13.97,16.9,21.45,27.03,27.96",\
 "10.49,10.9,11.31,11.94,13.39,16.32,20.87,26.45,27.38",\
 "9.17,9.58,9.98,10.62,12.06,15,19.55,25.13,26.06",\
 "6.39,6.8,7.21,7.84,9.29,12.22,16.77,22.35,23.28",\
 "0.63,1.04,1.44,2.08,3.52,6.46,11.01,16.59,17.52",\
 "-7.7,-7.29,-6.89,-6.25,-4.81,-1.87,2.68,8.26,9.19",\
 "-9.03,-8.62,-8.21,-7.58,-6.13,-3.2,1.35,6.94,7.87");
        }
        fall_constraint(template_3) {
 values("3.78,4.21,4.65,5.32,6.86,10.32,16.35,25.08,26.66",\
 "3.4,3.84,4.27,4.95,6.49,9.95,15.97,24.71,26.28",\
 "3.03,3.46,3.9,4.57,6.11,9.57,15.6,24.33,25.91",\
 "2.44,2.88,3.31,3.99,5.53,8.99,15.01,23.75,25.32",\
 "1.11,1.54,1.97,2.65,4.19,7.65,13.68,22.41,23.99",\
 "-1.67,-1.24,-0.8,-0.13,1.41,4.87,10.9,19.64,21.21",\
 "-7.79,-7.36,-6.93,-6.25,-4.71,-1.25,4.78,13.51,15.09",\
 "-17.23,-16.79,-16.36,-15.69,-14.14,-10.69,-4.66,4.08,5.65",\
 "-18.77,-18.33,-17.9,-17.22,-15.68,-12.23,-6.2,2.54,4.11");
        }
      }
    }
  }

}
