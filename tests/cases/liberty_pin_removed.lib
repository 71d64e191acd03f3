/* liberty_good.lib without the pin tau_valid; the comparison must fail */
library (pftau_SS) {
  comment : "";
  /* Units */
  delay_model : table_lookup;
  simulation : false;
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
  slew_derate_from_library : 1.0;

  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5.00000,  10.00000");
    index_2("5.00000,  10.00000");
  }
  type ("trk_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("tau_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }

  cell ("pftau") {
    area : 12902.688;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.1036;
      rise_capacitance : 2.103571;
      rise_capacitance_range (1.511020, 2.103571);
      fall_capacitance : 2.101884;
      fall_capacitance_range (1.498305, 2.101884);
      max_transition : 320.00000;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.5712;
    }
    pin("trk_ready") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("402.11000,408.52000,421.07000");
        }
        rise_transition(template_1) {
          values("11.20000,16.41000,27.02000");
        }
        cell_fall(template_1) {
          values("388.40000,393.90000,404.81000");
        }
        fall_transition(template_1) {
          values("9.72000,13.31000,20.60000");
        }
      }
    }
    bus("trk_data") {
      bus_type : trk_data;
      direction : input;
      capacitance : 0.0000;
      pin("trk_data[3]") {
        direction : input;
        capacitance : 0.6104;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(template_2) {
            index_1("5.00000,  10.00000");
            index_2("5.00000,  10.00000");
            values("112.4,114.1",\
 "110.9,112.6");
          }
          fall_constraint(template_2) {
            index_1("5.00000,  10.00000");
            index_2("5.00000,  10.00000");
            values("98.2,99.7",\
 "96.8,98.3");
          }
        }
      }
      pin("trk_data[2]") {
        direction : input;
        capacitance : 0.6104;
      }
      pin("trk_data[1]") {
        direction : input;
        capacitance : 0.5987;
      }
      pin("trk_data[0]") {
        direction : input;
        capacitance : 0.6020;
      }
    }
    bus("tau_data") {
      bus_type : tau_data;
      direction : output;
      capacitance : 0.0000;
      pin("tau_data[3]") {
        direction : output;
        capacitance : 0.0000;
      }
      pin("tau_data[2]") {
        direction : output;
        capacitance : 0.0000;
      }
      pin("tau_data[1]") {
        direction : output;
        capacitance : 0.0000;
      }
      pin("tau_data[0]") {
        direction : output;
        capacitance : 0.0000;
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.4480;
    }
  }

}
