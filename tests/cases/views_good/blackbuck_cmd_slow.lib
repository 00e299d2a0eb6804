library (blackbuck_cmd_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100.0;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
  }
  type ("coef_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("luma_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("blackbuck_cmd") {
    area : 280.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 3.0;
    }
    pin("clk_reg") {
      direction : input;
      clock : true;
      capacitance : 0.9;
    }
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("luma_valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-300.0");
        }
        fall_constraint(scalar) {
          values("-295.0");
        }
      }
    }
    pin("coef_valid") {
      direction : output;
      capacitance : 0.4;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values("800.0, 805.0, 813.0, 828.0, 858.0, 917.0, 1035.0");
        }
        rise_transition(template_1) {
          index_1("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values("18.0, 26.0, 42.0, 74.0, 141.0, 276.0, 547.0");
        }
        cell_fall(template_1) {
          index_1("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values("810.0, 814.0, 821.0, 834.0, 857.0, 902.0, 991.0");
        }
        fall_transition(template_1) {
          index_1("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values("17.0, 23.0, 34.0, 57.0, 103.0, 197.0, 387.0");
        }
      }
    }
    bus("coef_data") {
      bus_type : coef_data;
      direction : output;
      pin("coef_data[1]") {
        direction : output;
        capacitance : 0.4;
      }
      pin("coef_data[0]") {
        direction : output;
        capacitance : 0.4;
      }
    }
    bus("luma_data") {
      bus_type : luma_data;
      direction : input;
      pin("luma_data[1]") {
        direction : input;
        capacitance : 0.6;
      }
      pin("luma_data[0]") {
        direction : input;
        capacitance : 0.6;
      }
    }
  }
}
