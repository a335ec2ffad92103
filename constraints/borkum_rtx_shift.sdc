source /opt/signoff/sdc.tcl

# the flow and sign-off set clock_tree_built to 1 once the tree exists
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: the three clock muxes select scan_clk, scan_en is left free
set_case_analysis 1 [get_ports scan_mode]
# the functional clocks are held low during shift; the clock muxes are built hazard-free, with
# a term that would still pass them onto the domain clocks
set_case_analysis 0 [get_ports {clk_core clk_hif clk_ring}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# scan_clk: scan ports and scan enable
set scan [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan -max 4000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# scan_clk: functional ports, captured while scan_en is low
set data_inputs [get_ports {rec_valid rec_data[*] cpl_ready flit_credit ack_valid ack_data[*] ring_in_valid ring_in_data[*]}]
set data_outputs [get_ports {rec_ready cpl_valid cpl_data[*] flit_valid flit_last flit_data[*] ack_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$scan -max 4000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 4000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# raw resets
# Each reset input is asynchronous and enters its domain only through the first flop of the
# reset synchronizer. The input delay only starts the path; the 800 ps bound of a crossing
# replaces its setup check and hold is not checked.
set_input_delay 0 -clock scan_clk [get_ports {rst_core_n rst_hif_n rst_ring_n}]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_hif_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_hif_n rst_ring_n}]
