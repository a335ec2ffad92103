# clk_core period (ps), read by the functional constraints
CLK_CORE_PERIOD = 909
export CLK_CORE_PERIOD

# clk_core period of the bench runs (ns)
# The bench keeps time in steps of 1 ps, so a half period of 454.5 ps becomes 455 ps and
# +period_ns=0.909 would run clk_core at 0.910 ns, slower than the grade. 0.908 ns is the nearest
# period at or under 0.909 ns that the bench runs exactly.
BENCH_PERIOD_NS = 0.908

# clock tree
# the grade's offsets are listed apart from the 1.0 GHz grade's
OFFSETS_FILE = flow/grades/g1100/offsets.tsv

# estimates before routing
# The platform's wire values are kept. Fitted to the mean error of sign-off's extraction (signal and
# layer capacitance x0.8), they made the global-route estimate of the worst path 27 ps optimistic,
# since its high-fanout nets carry more capacitance than the fit gives them (runs/g1100_closure.rst).
WIRE_RC_SIGNAL =
LAYER_C_SCALE =
