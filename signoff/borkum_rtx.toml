# The speed grade is a variable: the 1.0 GHz grade is the default and keeps the name borkum_rtx;
# 'signoff run signoff/borkum_rtx.toml -D grade=g1100' signs off the 1.1 GHz grade, borkum_rtx-g1100.
# Each grade's file under signoff/grades/ names its build folder, its design description and its
# clk_core period, and adds its own goals.
include = ["signoff/borkum_rtx.limits.toml", "signoff/grades/$grade.toml", "signoff/borkum_rtx.modes.toml", "signoff/borkum_rtx.common.toml"]
name = "borkum_rtx$suffix"
design = "$design"

[vars]
grade = "g1000"

[files]
synth = "$build/synth/borkum_rtx.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

