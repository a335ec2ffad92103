# Revision 3 of a grade, the read admission of release 1.4 and ID revision 3, made on a copy of the
# grade's released layout by 'make eco-function ECO=admission_r3' (mk/eco.mk).
# 'signoff run signoff/borkum_rtx_r3.toml -D grade=g1100' signs off borkum_rtx-g1100-r3. A grade that
# takes the functional ECO adds cells, so it keeps pins and outline alone (style function, the default
# of revision 3; -D style=metal for a metal-only revision).
include = ["signoff/borkum_rtx.limits.toml", "signoff/grades/$grade.toml", "signoff/grades/$grade.r3.toml", "signoff/borkum_rtx.modes.toml", "signoff/borkum_rtx.common.toml", "signoff/frozen/$style.toml"]
name = "borkum_rtx$suffix-r3"
design = "$eco/design.json"

[vars]
grade = "g1000"
eco = "$build/eco/admission_r3"
style = "function"

[files]
synth = "$eco/synth/borkum_rtx.v"
def = "$eco/flow/final.def"
gds = "$eco/flow/final.gds"
