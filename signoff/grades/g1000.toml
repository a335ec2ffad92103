# the 1.0 GHz grade, release 1.0: built by 'make' in build/
[vars]
suffix = ""
build = "build"
design = "design.json"
bench_period = ""
clk_core_period = "1000"
