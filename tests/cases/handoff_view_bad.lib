/* Timing view of ubc_top cut short in its first pin group */
library (ubc_top_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  cell (ubc_top) {
    area : 4871446;
    pin (clk_dsp) {
      direction : input;
      capacitance : 0.012;
