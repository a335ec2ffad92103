# the 1.1 GHz grade: built by 'make GRADE=g1100' in build/g1100, on the released floorplan of the
# 1.0 GHz grade. Its design description differs from design.json only in clk_core's period and
# target, in the bench's clk_core period, +period_ns=0.908 (BENCH_PERIOD_NS in
# flow/grades/g1100.mk), and in one further workload run at 1.0 ns (BENCH_EXTRA_RUNS there, with its
# reason), and is written by scripts/grade_design.py.
[vars]
suffix = "-g1100"
build = "build/g1100"
design = "build/g1100/bench/design.json"
bench_period = ",period_ns=0.908"
clk_core_period = "909"

# the grade's reason to exist: clk_core at 1.1 GHz
[[goal]]
figure = "period_ns"
max = 0.909

[[rebuilt]]
committed = "signoff/grades/g1100.design.json"
built = "build/g1100/design.json"

# Goals of the read admission at the grade's bench period of 0.908 ns: 95% of the least of the mix's egress,
# window and ingress bounds (specification, Read admission, Rates of short packets). The window binds
# both mixes: 192.0 Gb/s for three beats (egress 211.5) and 128.0 Gb/s for two (egress 188.0).
[[goal]]
figure = "bench_three_beat_packets_gbps"
min = 182.4

[[goal]]
figure = "bench_two_beat_packets_gbps"
min = 121.6
