# the 1.0 GHz grade, release 1.0: built by 'make' in build/
[vars]
suffix = ""
build = "build"
design = "build/bench/design.json"
bench_period = ""
clk_core_period = "1000"

# the read admission at 1.0 ns: 95% of the egress and window bounds of each short-packet mix
[[goal]]
figure = "bench_three_beat_packets_gbps"
min = 182

[[goal]]
figure = "bench_two_beat_packets_gbps"
min = 121
