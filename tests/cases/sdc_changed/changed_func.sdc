source constraints/borkum_rtx_func.sdc

# the clk_ring chain's output budget, 3000 ps in place of 4000
set_output_delay {*}$ring -max 3000 [get_ports "scan_out\[$ring_chain\]"]
