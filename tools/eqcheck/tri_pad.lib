library (stanwood_tri_pad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  voltage_unit : "1V";
  current_unit : "1mA";
  cell (sg13g2_IOPadTriOut16mA) {
    area : 14400;
    pin (c2p) { direction : input; capacitance : 0.01; }
    pin (c2p_en) { direction : input; capacitance : 0.01; }
    pin (pad) { direction : output; function : "c2p"; three_state : "c2p_en'"; }
  }
}
