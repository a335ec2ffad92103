# the cone starts at register outputs and ends at flops of its own: a bound on its delay at SS that
# leaves room for the wires of cells placed beside the registers they read
set_max_delay 0.25 -from [all_inputs] -to [all_outputs]
