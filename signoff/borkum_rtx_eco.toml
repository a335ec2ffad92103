# The metal-only ECO revision of a grade: 'signoff run signoff/borkum_rtx_eco.toml -D grade=g1100'
# signs off borkum_rtx-g1100-eco. The ECO is made on a copy of the grade's routed layout by
# 'make eco-function ECO=id_revision_metal' (mk/eco.mk); -D eco=FOLDER judges another copy.
include = ["signoff/borkum_rtx.limits.toml", "signoff/grades/$grade.toml", "signoff/borkum_rtx.modes.toml", "signoff/borkum_rtx.common.toml"]
name = "borkum_rtx$suffix-eco"
design = "$eco/design.json"

[vars]
grade = "g1000"
eco = "$build/eco/id_revision_metal"

[files]
synth = "$eco/synth/borkum_rtx.v"
def = "$eco/flow/final.def"
gds = "$eco/flow/final.gds"

[frozen]
start = "$eco/start.def"
keep = ["base_layers", "pins", "outline"]
