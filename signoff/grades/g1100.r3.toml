# Goals of revision 3 at the grade's bench period of 0.908 ns: 95% of the least of the mix's egress,
# window and ingress bounds, as the specification's Read admission section derives them. Both values
# stand in until that derivation gives the grade's own.
[[goal]]
figure = "bench_three_beat_packets_gbps"
min = 183

[[goal]]
figure = "bench_two_beat_packets_gbps"
min = 121.6
