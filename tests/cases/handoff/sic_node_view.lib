library (sic_node_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  cell (sic_node) {
    pin (clk_core) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (d_in) {
      direction : input;
      capacitance : 1.0;
    }
    pin (d_out) {
      direction : output;
    }
  }
}
