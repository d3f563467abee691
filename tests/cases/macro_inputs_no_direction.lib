library (macro_inputs_no_direction) {
  delay_model : table_lookup;
  type (D_7_0) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  cell (sram_without_direction) {
    memory () {
      type : ram;
      address_width : 3;
      word_width : 8;
    }
    pin (A_CLK) {
      direction : input;
      clock : true;
    }
    pin (A_MEN) {
      capacitance : 0.002;
    }
    bus (A_DOUT) {
      bus_type : D_7_0;
      direction : output;
    }
  }
}
