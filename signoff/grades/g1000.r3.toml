# goals of revision 3 at 1.0 ns: 95% of the egress and window bounds of each mix
[[goal]]
figure = "bench_three_beat_packets_gbps"
min = 182

[[goal]]
figure = "bench_two_beat_packets_gbps"
min = 121
