# the cone starts at register outputs and ends at a flop of its own: a bound on its delay at SS
set_max_delay 0.40 -from [all_inputs] -to [all_outputs]
