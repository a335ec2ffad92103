# Goals of revision 3 at the grade's bench period of 0.908 ns: 95% of the least of the mix's egress,
# window and ingress bounds (specification, Read admission, Rates of short packets). The window binds
# both mixes: 192.0 Gb/s for three beats (egress 211.5) and 128.0 Gb/s for two (egress 188.0).
[[goal]]
figure = "bench_three_beat_packets_gbps"
min = 182.4

[[goal]]
figure = "bench_two_beat_packets_gbps"
min = 121.6
