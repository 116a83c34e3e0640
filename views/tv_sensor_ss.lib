/* Timing view of the tv_sensor macro at the slow corner. The interface figures are the sensor's own and do not change with the corner. */
library (tv_sensor_ss) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);

  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;

  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P63V_100C;

  voltage_map (VDDA, 0.7);
  voltage_map (VSSA, 0);

  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_max_transition : 0.227;

  slew_derate_from_library : 1.000;
  slew_lower_threshold_pct_fall : 20.000;
  slew_upper_threshold_pct_fall : 80.000;
  slew_lower_threshold_pct_rise : 20.000;
  slew_upper_threshold_pct_rise : 80.000;
  input_threshold_pct_fall : 50.000;
  input_threshold_pct_rise : 50.000;
  output_threshold_pct_fall : 50.000;
  output_threshold_pct_rise : 50.000;

  lu_table_template (tv_sensor_slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.100");
  }

  type (tv_sensor_VALUE) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (tv_sensor) {
    area : 720.000;
    interface_timing : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 0.500;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.002;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (START) {
      direction : input;
      capacitance : 0.001;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.500");
        }
        fall_constraint (scalar) {
          values ("0.500");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.100");
        }
        fall_constraint (scalar) {
          values ("0.100");
        }
      }
    }

    pin (SEL) {
      direction : input;
      capacitance : 0.001;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.500");
        }
        fall_constraint (scalar) {
          values ("0.500");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.100");
        }
        fall_constraint (scalar) {
          values ("0.100");
        }
      }
    }

    pin (RST_N) {
      direction : input;
      capacitance : 0.001;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.500");
        }
        fall_constraint (scalar) {
          values ("0.500");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.100");
        }
        fall_constraint (scalar) {
          values ("0.100");
        }
      }
    }

    pin (DONE) {
      direction : output;
      max_capacitance : 0.100;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("1.500");
        }
        cell_fall (scalar) {
          values ("1.500");
        }
        rise_transition (tv_sensor_slew_template) {
          values ("0.015, 0.200");
        }
        fall_transition (tv_sensor_slew_template) {
          values ("0.015, 0.200");
        }
      }
    }

    bus (VALUE) {
      bus_type : tv_sensor_VALUE;
      direction : output;
      max_capacitance : 0.100;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("1.500");
        }
        cell_fall (scalar) {
          values ("1.500");
        }
        rise_transition (tv_sensor_slew_template) {
          values ("0.015, 0.200");
        }
        fall_transition (tv_sensor_slew_template) {
          values ("0.015, 0.200");
        }
      }
    }
  }
}
