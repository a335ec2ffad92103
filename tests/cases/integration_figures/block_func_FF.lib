/* hand-written; ring_out_valid lacks its early arc, ring_in_valid its hold arc and ring_in_data[0] every arc */
library (block_func_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template (delay_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 100");
    index_2 ("1, 10");
  }
  lu_table_template (check_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 100");
    index_2 ("0, 100");
  }
  type (ring_in_data) {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell (block) {
    pin (clk_ring) {
      direction : input;
    }
    pin (ring_in_valid) {
      direction : input;
      capacitance : 0.8;
      timing () {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint (check_2) {
          values ("30, 20", "40, 30");
        }
        fall_constraint (check_2) {
          values ("35, 25", "45, 35");
        }
      }
    }
    bus (ring_in_data) {
      bus_type : ring_in_data;
      direction : input;
      pin ("ring_in_data[0]") {
        direction : input;
        capacitance : 0.8;
      }
    }
    pin (ring_out_valid) {
      direction : output;
      capacitance : 0.4;
      timing () {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise (delay_2) {
          values ("140, 150", "145, 155");
        }
        cell_fall (delay_2) {
          values ("135, 145", "140, 150");
        }
      }
    }
  }
}
