/* every ring arc is there, and the scan buses have the base's 18 bits */
library (borkum_rtx_lr_func_FF) {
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
  cell (borkum_rtx_lr) {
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
      timing () {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint (check_2) {
          values ("10, 0", "20, 10");
        }
        fall_constraint (check_2) {
          values ("15, 5", "25, 15");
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
          values ("100, 110", "105, 115");
        }
        cell_fall (delay_2) {
          values ("95, 105", "100, 110");
        }
      }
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
    bus (scan_in) {
      bus_type : scan_in;
      direction : input;
      pin ("scan_in[0]") { direction : input; }
      pin ("scan_in[1]") { direction : input; }
      pin ("scan_in[2]") { direction : input; }
      pin ("scan_in[3]") { direction : input; }
      pin ("scan_in[4]") { direction : input; }
      pin ("scan_in[5]") { direction : input; }
      pin ("scan_in[6]") { direction : input; }
      pin ("scan_in[7]") { direction : input; }
      pin ("scan_in[8]") { direction : input; }
      pin ("scan_in[9]") { direction : input; }
      pin ("scan_in[10]") { direction : input; }
      pin ("scan_in[11]") { direction : input; }
      pin ("scan_in[12]") { direction : input; }
      pin ("scan_in[13]") { direction : input; }
      pin ("scan_in[14]") { direction : input; }
      pin ("scan_in[15]") { direction : input; }
      pin ("scan_in[16]") { direction : input; }
      pin ("scan_in[17]") { direction : input; }
    }
    bus (scan_out) {
      bus_type : scan_out;
      direction : output;
      pin ("scan_out[0]") { direction : output; }
      pin ("scan_out[1]") { direction : output; }
      pin ("scan_out[2]") { direction : output; }
      pin ("scan_out[3]") { direction : output; }
      pin ("scan_out[4]") { direction : output; }
      pin ("scan_out[5]") { direction : output; }
      pin ("scan_out[6]") { direction : output; }
      pin ("scan_out[7]") { direction : output; }
      pin ("scan_out[8]") { direction : output; }
      pin ("scan_out[9]") { direction : output; }
      pin ("scan_out[10]") { direction : output; }
      pin ("scan_out[11]") { direction : output; }
      pin ("scan_out[12]") { direction : output; }
      pin ("scan_out[13]") { direction : output; }
      pin ("scan_out[14]") { direction : output; }
      pin ("scan_out[15]") { direction : output; }
      pin ("scan_out[16]") { direction : output; }
      pin ("scan_out[17]") { direction : output; }
    }
  }
}
