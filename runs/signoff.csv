name,figure,value
borkum_rtx,bench_cycles,39155
borkum_rtx,bench_ingress_gbps,204.8
borkum_rtx,bench_latency_max_ns,16.205
borkum_rtx,bench_three_beat_packets_gbps,192
borkum_rtx,bench_two_beat_packets_gbps,131.072
borkum_rtx,cell_area_um2,10575.4
borkum_rtx,core_area_um2,32917.4
borkum_rtx,die_area_um2,34537.5
borkum_rtx,excepted_endpoints,330
borkum_rtx,exceptions,17
borkum_rtx,hold_slack_ns,0.015612
borkum_rtx,max_delays_ns,0.8
borkum_rtx,period_ns,1
borkum_rtx,power_mw,85.6993
borkum_rtx,setup_slack_ns,0.127799
borkum_rtx,synth_cells,55929
borkum_rtx,timed_endpoints,75021
borkum_rtx,wire_length_um,544614
borkum_rtx-eco,bench_cycles,12205
borkum_rtx-eco,bench_ingress_gbps,204.8
borkum_rtx-eco,bench_latency_max_ns,16.205
borkum_rtx-eco,cell_area_um2,10534
borkum_rtx-eco,core_area_um2,32917.4
borkum_rtx-eco,die_area_um2,34537.5
borkum_rtx-eco,excepted_endpoints,330
borkum_rtx-eco,exceptions,17
borkum_rtx-eco,hold_slack_ns,0.01036
borkum_rtx-eco,max_delays_ns,0.8
borkum_rtx-eco,period_ns,1
borkum_rtx-eco,power_mw,83.8623
borkum_rtx-eco,setup_slack_ns,0.094546
borkum_rtx-eco,synth_cells,56260
borkum_rtx-eco,timed_endpoints,75021
borkum_rtx-eco,wire_length_um,548140
borkum_rtx-g1100,bench_cycles,43101
borkum_rtx-g1100,bench_ingress_gbps,204.8
borkum_rtx-g1100,bench_latency_max_ns,14.473
borkum_rtx-g1100,bench_three_beat_packets_gbps,198.4
borkum_rtx-g1100,bench_two_beat_packets_gbps,131.098
borkum_rtx-g1100,cell_area_um2,10602.5
borkum_rtx-g1100,core_area_um2,32917.4
borkum_rtx-g1100,die_area_um2,34537.5
borkum_rtx-g1100,excepted_endpoints,330
borkum_rtx-g1100,exceptions,17
borkum_rtx-g1100,hold_slack_ns,0.013539
borkum_rtx-g1100,max_delays_ns,0.8
borkum_rtx-g1100,period_ns,0.909
borkum_rtx-g1100,power_mw,89.5818
borkum_rtx-g1100,setup_slack_ns,0.108401
borkum_rtx-g1100,synth_cells,55499
borkum_rtx-g1100,timed_endpoints,75021
borkum_rtx-g1100,wire_length_um,551837
borkum_rtx-g1100-eco,bench_cycles,13420
borkum_rtx-g1100-eco,bench_ingress_gbps,204.8
borkum_rtx-g1100-eco,bench_latency_max_ns,14.473
borkum_rtx-g1100-eco,cell_area_um2,10536.6
borkum_rtx-g1100-eco,core_area_um2,32917.4
borkum_rtx-g1100-eco,die_area_um2,34537.5
borkum_rtx-g1100-eco,excepted_endpoints,330
borkum_rtx-g1100-eco,exceptions,17
borkum_rtx-g1100-eco,hold_slack_ns,0.010124
borkum_rtx-g1100-eco,max_delays_ns,0.8
borkum_rtx-g1100-eco,period_ns,0.909
borkum_rtx-g1100-eco,power_mw,87.1607
borkum_rtx-g1100-eco,setup_slack_ns,0.069945
borkum_rtx-g1100-eco,synth_cells,56261
borkum_rtx-g1100-eco,timed_endpoints,75021
borkum_rtx-g1100-eco,wire_length_um,545996
borkum_rtx-g1100-r3,bench_cycles,13420
borkum_rtx-g1100-r3,bench_ingress_gbps,204.8
borkum_rtx-g1100-r3,bench_latency_max_ns,14.473
borkum_rtx-g1100-r3,bench_three_beat_packets_gbps,198.4
borkum_rtx-g1100-r3,bench_two_beat_packets_gbps,131.098
borkum_rtx-g1100-r3,cell_area_um2,10556.3
borkum_rtx-g1100-r3,core_area_um2,32917.4
borkum_rtx-g1100-r3,die_area_um2,34537.5
borkum_rtx-g1100-r3,excepted_endpoints,330
borkum_rtx-g1100-r3,exceptions,17
borkum_rtx-g1100-r3,hold_slack_ns,0.010133
borkum_rtx-g1100-r3,max_delays_ns,0.8
borkum_rtx-g1100-r3,period_ns,0.909
borkum_rtx-g1100-r3,power_mw,87.2023
borkum_rtx-g1100-r3,setup_slack_ns,0.047217
borkum_rtx-g1100-r3,synth_cells,56656
borkum_rtx-g1100-r3,timed_endpoints,75029
borkum_rtx-g1100-r3,wire_length_um,547131
borkum_rtx-r3,bench_cycles,12205
borkum_rtx-r3,bench_ingress_gbps,204.8
borkum_rtx-r3,bench_latency_max_ns,16.205
borkum_rtx-r3,bench_three_beat_packets_gbps,192
borkum_rtx-r3,bench_two_beat_packets_gbps,131.072
borkum_rtx-r3,cell_area_um2,10553.8
borkum_rtx-r3,core_area_um2,32917.4
borkum_rtx-r3,die_area_um2,34537.5
borkum_rtx-r3,excepted_endpoints,330
borkum_rtx-r3,exceptions,17
borkum_rtx-r3,hold_slack_ns,0.01036
borkum_rtx-r3,max_delays_ns,0.8
borkum_rtx-r3,period_ns,1
borkum_rtx-r3,power_mw,83.9022
borkum_rtx-r3,setup_slack_ns,0.03948
borkum_rtx-r3,synth_cells,56426
borkum_rtx-r3,timed_endpoints,75029
borkum_rtx-r3,wire_length_um,549832
borkum_rtx_lr,bench_cycles,18295
borkum_rtx_lr,bench_ingress_gbps,204.8
borkum_rtx_lr,bench_latency_max_ns,16.205
borkum_rtx_lr,bench_three_beat_packets_gbps,161.741
borkum_rtx_lr,bench_two_beat_packets_gbps,108.646
borkum_rtx_lr,cell_area_um2,13621.8
borkum_rtx_lr,core_area_um2,48706.2
borkum_rtx_lr,die_area_um2,50672.6
borkum_rtx_lr,excepted_endpoints,330
borkum_rtx_lr,exceptions,17
borkum_rtx_lr,hold_slack_ns,0.012119
borkum_rtx_lr,max_delays_ns,0.8
borkum_rtx_lr,period_ns,1
borkum_rtx_lr,power_mw,114.864
borkum_rtx_lr,setup_slack_ns,0.074047
borkum_rtx_lr,synth_cells,73849
borkum_rtx_lr,timed_endpoints,90956
borkum_rtx_lr,wire_length_um,783716
borkum_rtx_lr-r3,bench_cycles,18295
borkum_rtx_lr-r3,bench_ingress_gbps,204.8
borkum_rtx_lr-r3,bench_latency_max_ns,16.205
borkum_rtx_lr-r3,bench_three_beat_packets_gbps,161.741
borkum_rtx_lr-r3,bench_two_beat_packets_gbps,108.646
borkum_rtx_lr-r3,cell_area_um2,13581.6
borkum_rtx_lr-r3,core_area_um2,48706.2
borkum_rtx_lr-r3,die_area_um2,50672.6
borkum_rtx_lr-r3,excepted_endpoints,330
borkum_rtx_lr-r3,exceptions,17
borkum_rtx_lr-r3,hold_slack_ns,0.005914
borkum_rtx_lr-r3,max_delays_ns,0.8
borkum_rtx_lr-r3,period_ns,1
borkum_rtx_lr-r3,power_mw,114.568
borkum_rtx_lr-r3,setup_slack_ns,0.017776
borkum_rtx_lr-r3,synth_cells,74169
borkum_rtx_lr-r3,timed_endpoints,90969
borkum_rtx_lr-r3,wire_length_um,762307
