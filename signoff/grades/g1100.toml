# the 1.1 GHz grade: built by 'make GRADE=g1100' in build/g1100, on the released floorplan of the
# 1.0 GHz grade. Its design description differs from design.json only in clk_core's period and
# target, in the bench's clk_core period, +period_ns=0.908 (BENCH_PERIOD_NS in
# flow/grades/g1100.mk), and in one further workload run at 1.0 ns (BENCH_EXTRA_RUNS there, with its
# reason), and is written by scripts/grade_design.py.
[vars]
suffix = "-g1100"
build = "build/g1100"
design = "signoff/grades/g1100.design.json"
bench_period = ",period_ns=0.908"
clk_core_period = "909"

# the grade's reason to exist: clk_core at 1.1 GHz
[[goal]]
figure = "period_ns"
max = 0.909

[[rebuilt]]
committed = "signoff/grades/g1100.design.json"
built = "build/g1100/design.json"
