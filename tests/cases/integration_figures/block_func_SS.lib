/* hand-written; the ring pins have every arc, and ring_in_data is missing */
library (block_func_SS) {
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
          values ("90, 80", "100, 90");
        }
        fall_constraint (check_2) {
          values ("95, 85", "105, 95");
        }
      }
      timing () {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint (check_2) {
          values ("-20, -30", "-10, -20");
        }
        fall_constraint (check_2) {
          values ("-25, -35", "-15, -25");
        }
      }
    }
    pin (ring_out_valid) {
      direction : output;
      capacitance : 0.4;
      timing () {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay_2) {
          values ("240, 260", "250, 270");
        }
        cell_fall (delay_2) {
          values ("235, 255", "245, 265");
        }
      }
      timing () {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise (delay_2) {
          values ("280, 300", "290, 310");
        }
        cell_fall (delay_2) {
          values ("275, 295", "285, 305");
        }
      }
    }
  }
}
