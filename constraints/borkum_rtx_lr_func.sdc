source constraints/borkum_rtx_func.sdc

# scan ports of the derivative
# Its last two chains hold the clk_hif and clk_ring flops and all before them clk_core flops, so
# ports 16 and 17 move from clk_hif and clk_ring to clk_core. Each delay below replaces the one that
# the base gave the port.
set lr_chains [llength [get_ports {scan_in[*]}]]
set lr_core_scan_in {}
set lr_core_scan_out {}
for {set index 16} {$index < $lr_chains - 2} {incr index} {
  lappend lr_core_scan_in [get_ports "scan_in\[$index\]"]
  lappend lr_core_scan_out [get_ports "scan_out\[$index\]"]
}
set_input_delay {*}$core -max 500 $lr_core_scan_in
set_input_delay {*}$core -min 0 $lr_core_scan_in
set_output_delay {*}$core -max 450 $lr_core_scan_out
set_output_delay {*}$core -min 0 $lr_core_scan_out

set lr_hif_chain [expr {$lr_chains - 2}]
set_input_delay {*}$hif -max 500 [get_ports "scan_in\[$lr_hif_chain\]"]
set_input_delay {*}$hif -min 0 [get_ports "scan_in\[$lr_hif_chain\]"]
set_output_delay {*}$hif -max 500 [get_ports "scan_out\[$lr_hif_chain\]"]
set_output_delay {*}$hif -min 0 [get_ports "scan_out\[$lr_hif_chain\]"]

set lr_ring_chain [expr {$lr_chains - 1}]
set_input_delay {*}$ring -max 4000 [get_ports "scan_in\[$lr_ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$lr_ring_chain\]"]
set_output_delay {*}$ring -max 4000 [get_ports "scan_out\[$lr_ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$lr_ring_chain\]"]
