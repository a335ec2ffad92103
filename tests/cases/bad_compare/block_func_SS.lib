/* hand-written; the fall hold of din is 5 ps above the block's own path in compare_func_SS.rpt */
library (block_func_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template (constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 40");
    index_2 ("0, 40");
  }
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 40");
    index_2 ("1, 11");
  }
  cell (block) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.8;
    }
    pin (din) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("18, 16", "20, 18");
        }
        fall_constraint (constraint_2x2) {
          values ("25, 23", "27, 25");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("32, 34", "30, 32");
        }
        fall_constraint (constraint_2x2) {
          values ("35, 37", "33, 35");
        }
      }
    }
    pin (dout) {
      direction : output;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay_2x2) {
          values ("168, 178", "176, 186");
        }
        cell_fall (delay_2x2) {
          values ("165, 175", "173, 183");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ("185, 195", "193, 203");
        }
        cell_fall (delay_2x2) {
          values ("182, 192", "190, 200");
        }
      }
    }
  }
}
