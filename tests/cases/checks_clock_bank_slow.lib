/* BANK view of the bad case for the clock figures, slow corner */
library (checks_clock_bank_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_voltage : 0.7;
  nom_temperature : 25;
  nom_process : 1;
  cell ("vhm_bank") {
    area : 8100;
    is_macro_cell : true;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 200;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("350");
        }
        cell_fall (scalar) {
          values ("360");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("400");
        }
        cell_fall (scalar) {
          values ("410");
        }
      }
    }
    pin ("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 1;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("5");
        }
        cell_fall (scalar) {
          values ("6");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("6");
        }
        cell_fall (scalar) {
          values ("7");
        }
      }
    }
  }
}
