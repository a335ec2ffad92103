# clk_core period (ps), read by the functional constraints
CLK_CORE_PERIOD = 909
export CLK_CORE_PERIOD

# clk_core period of the bench runs (ns)
# The bench keeps time in steps of 1 ps, so a half period of 454.5 ps becomes 455 ps and
# +period_ns=0.909 would run clk_core at 0.910 ns, slower than the grade. 0.908 ns is the nearest
# period at or under 0.909 ns that the bench runs exactly.
BENCH_PERIOD_NS = 0.908

# further bench runs, each a comma-separated run with its own clk_core period (ns)
# At 0.908 ns the packer has about a tenth of its cycles to spare at the host's full rate, which hides
# a loss of packing efficiency: with the pairing level's sum one lower on odd values (sign-off's mutant
# 0 of the parameterized RTL, tests/cases/mutants/packer_pair_sum.patch) the workload held the full rate
# at 0.908 ns and lost it at 0.93 ns and at every slower period tried. At the 1.0 GHz grade's period the
# packer has no cycle to spare, so the workload there shows such a loss as back-pressure on rec_ready.
# The grade's RTL is the 1.0 GHz grade's, which must hold the full rate at 1.0 ns.
BENCH_EXTRA_RUNS = +test=workload,+seed=1,+period_ns=1.0

# clock tree
# the grade's offsets are listed apart from the 1.0 GHz grade's
OFFSETS_FILE = flow/grades/g1100/offsets.tsv

# estimates before routing
# The platform's wire values are kept. Fitted to the mean error of sign-off's extraction (signal and
# layer capacitance x0.8), they made the global-route estimate of the worst path 27 ps optimistic,
# since its high-fanout nets carry more capacitance than the fit gives them (runs/g1100_closure.rst).
WIRE_RC_SIGNAL =
LAYER_C_SCALE =
