# Long-reach derivative borkum_rtx_lr: ENTRIES 256 and a 32 KiB record store in eight 256x128 macros,
# about 80,000 placed instances; the same clocks, modes, port budgets, layers, macro power, IR drop and
# throughput as borkum_rtx, at 1.0 GHz. Its die-area goal is added at its RTL freeze.
kind = "block"
kit = "asap7"
cells = 160000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_hif"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rec_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["flit_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.0

[[goal]]
figure = "bench_ingress_gbps"
min = 204.8

# the outline of the RTL freeze: 183.816 x 275.670 um (50,672.6 um2) at 53% starting
# utilization, height 1.5 times the width, with the core margin
[[goal]]
figure = "die_area_um2"
max = 50750
