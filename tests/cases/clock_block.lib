library (clock_block) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1.0;
  nom_voltage : 0.7;
  nom_temperature : 25.0;
  lu_table_template (tree_slew) {
    variable_1 : input_net_transition;
    index_1 ("5, 50, 200");
  }
  cell (clock_block) {
    area : 107.5;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing () {
        related_pin : "clk";
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (tree_slew) {
          values ("40, 45, 60");
        }
        cell_fall (tree_slew) {
          values ("41, 46, 62");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (tree_slew) {
          values ("50, 56, 75");
        }
        cell_fall (tree_slew) {
          values ("52, 58, 78");
        }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("80");
        }
        cell_fall (scalar) {
          values ("80");
        }
        rise_transition (scalar) {
          values ("20");
        }
        fall_transition (scalar) {
          values ("20");
        }
      }
    }
    pin (d) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("5");
        }
        fall_constraint (scalar) {
          values ("5");
        }
      }
    }
  }
}
