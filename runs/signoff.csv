name,figure,value
borkum_rtx,bench_cycles,12205
borkum_rtx,bench_ingress_gbps,204.8
borkum_rtx,bench_latency_max_ns,16.205
borkum_rtx,cell_area_um2,10381.1
borkum_rtx,core_area_um2,32917.4
borkum_rtx,die_area_um2,34537.5
borkum_rtx,excepted_endpoints,330
borkum_rtx,exceptions,17
borkum_rtx,hold_slack_ns,0.00963
borkum_rtx,max_delays_ns,0.8
borkum_rtx,period_ns,1
borkum_rtx,power_mw,83.4014
borkum_rtx,setup_slack_ns,0.074329
borkum_rtx,synth_cells,55661
borkum_rtx,timed_endpoints,75021
borkum_rtx,wire_length_um,547375
borkum_rtx-g1100,bench_cycles,13420
borkum_rtx-g1100,bench_ingress_gbps,204.8
borkum_rtx-g1100,bench_latency_max_ns,14.473
borkum_rtx-g1100,cell_area_um2,10320.5
borkum_rtx-g1100,core_area_um2,32917.4
borkum_rtx-g1100,die_area_um2,34537.5
borkum_rtx-g1100,excepted_endpoints,330
borkum_rtx-g1100,exceptions,17
borkum_rtx-g1100,hold_slack_ns,0.013469
borkum_rtx-g1100,max_delays_ns,0.8
borkum_rtx-g1100,period_ns,0.909
borkum_rtx-g1100,power_mw,86.9988
borkum_rtx-g1100,setup_slack_ns,0.061941
borkum_rtx-g1100,synth_cells,55848
borkum_rtx-g1100,timed_endpoints,75021
borkum_rtx-g1100,wire_length_um,541323
