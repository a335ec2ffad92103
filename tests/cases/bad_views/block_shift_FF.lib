/* hand-written; slower than block_shift_SS.lib, and its library has that file's name */
library (block_shift_SS) {
  time_unit : "1ps";
  lu_table_template (load_1) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 10");
  }
  type (data_in) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type (data_out) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  cell (block) {
    pin (clk) {
      direction : input;
    }
    bus (data_in) {
      bus_type : data_in;
      direction : input;
    }
    bus (data_out) {
      bus_type : data_out;
      direction : output;
      pin ("data_out[0]") {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (load_1) {
            values ("110, 140");
          }
        }
      }
    }
    pin (ready) {
      direction : input;
    }
    pin (scan_in) {
      direction : input;
    }
    pin (scan_out) {
      direction : output;
    }
  }
}
