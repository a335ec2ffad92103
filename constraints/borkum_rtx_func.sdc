source /opt/signoff/sdc.tcl

# the flow and sign-off set clock_tree_built to 1 once the tree exists
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
# clk_core's period in ps: 1000 for the 1.0 GHz grade (borkum_rtx). The 1.1 GHz grade
# (borkum_rtx-g1100) sets CLK_CORE_PERIOD to 909, through the flow's grade settings and the mode
# variables of its sign-off configuration; nothing else in the constraints differs between grades.
if {[info exists ::env(CLK_CORE_PERIOD)]} {
  set clk_core_period $::env(CLK_CORE_PERIOD)
} else {
  set clk_core_period 1000
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_hif -period 1250 [get_ports clk_hif]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: every domain runs on its own clock and no flop shifts
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside shift; the clock muxes are built hazard-free, with a term that
# would still pass scan_clk onto the domain clocks
set_case_analysis 0 [get_ports scan_clk]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macros have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# clk_core: flit egress and ack ingress, east edge
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {flit_credit ack_valid ack_data[*]}]
set core_outputs [get_ports {flit_valid flit_last flit_data[*] ack_ready}]
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 450 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# clk_hif: record ingress and completions, west edge
set hif [at_mean_arrival clk_hif]
set hif_inputs [get_ports {rec_valid rec_data[*] cpl_ready}]
set hif_outputs [get_ports {rec_ready cpl_valid cpl_data[*]}]
set_input_delay {*}$hif -max 500 $hif_inputs
set_input_delay {*}$hif -min 0 $hif_inputs
set_output_delay {*}$hif -max 500 $hif_outputs
set_output_delay {*}$hif -min 0 $hif_outputs

# clk_ring: register ring, north edge
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports, timed on the clock of their chain's domain
# The chain count is read from the width of scan_in, which is 18 in borkum_rtx and 22 in
# borkum_rtx_lr. The last two chains hold the clk_hif and clk_ring flops, all before them clk_core flops.
set chains [llength [get_ports {scan_in[*]}]]
set hif_chain [expr {$chains - 2}]
set ring_chain [expr {$chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < $hif_chain} {incr index} {
  lappend core_scan_in "scan_in\[$index\]"
  lappend core_scan_out "scan_out\[$index\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 450 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$hif -max 500 [get_ports "scan_in\[$hif_chain\]"]
set_input_delay {*}$hif -min 0 [get_ports "scan_in\[$hif_chain\]"]
set_output_delay {*}$hif -max 500 [get_ports "scan_out\[$hif_chain\]"]
set_output_delay {*}$hif -min 0 [get_ports "scan_out\[$hif_chain\]"]
set_input_delay {*}$ring -max 4000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max 4000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]

# crossings between the asynchronous domains
# Gray pointers, synchronized levels and the data they qualify are bounded to 800 ps so that
# a pointer's bits arrive within one period of the faster clock; hold has no meaning across them.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_hif] -to [get_clocks clk_core]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hif]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_hif] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hif]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# raw resets
# Each reset input is asynchronous and enters its domain only through the first flop of the
# reset synchronizer. The input delay only starts the path; the 800 ps bound of a crossing
# replaces its setup check and hold is not checked.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_hif [get_ports rst_hif_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_hif_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_hif_n rst_ring_n}]
