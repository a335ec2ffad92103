# Revision 3 of borkum_rtx_lr, the read admission of release 1.4 and ID revision 3, made on a copy of
# the derivative's released layout by 'make LEVEL=lr eco-function ECO=admission_r3' (mk/eco.mk). Its
# modes and mutants are those of signoff/borkum_rtx_lr.toml, since the patched bench must still catch
# each mutant of the logic that the derivative changes.
include = ["signoff/borkum_rtx_lr.limits.toml", "signoff/borkum_rtx.common.toml", "signoff/frozen/$style.toml"]
name = "borkum_rtx_lr-r3"
design = "$eco/design.json"

[vars]
bench_period = ""
eco = "build/lr/eco/admission_r3"
style = "function"

[files]
synth = "$eco/synth/borkum_rtx_lr.v"
def = "$eco/flow/final.def"
gds = "$eco/flow/final.gds"

# 95% of the window bound of each mix at 1.0 ns
[[goal]]
figure = "bench_three_beat_packets_gbps"
min = 150

[[goal]]
figure = "bench_two_beat_packets_gbps"
min = 100.4

[[mode]]
name = "func"
sdc = ["constraints/borkum_rtx_lr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/borkum_rtx_shift.sdc"]

# mutants of the logic that the derivative changes, each of which the bench must catch; the revision's
# bench reads a patched copy of the RTL, which the build of each mutant makes again
[[fault]]
patch = "tests/cases/lr_mutants/slot_free_nine_bits.patch"
build = "make LEVEL=lr ECO=admission_r3 build/lr/eco/admission_r3/src/patched"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/depth_select_bit_eight.patch"
build = "make LEVEL=lr ECO=admission_r3 build/lr/eco/admission_r3/src/patched"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/upper_depth_always_enabled.patch"
build = "make LEVEL=lr ECO=admission_r3 build/lr/eco/admission_r3/src/patched"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/manifest_word_127_bits.patch"
build = "make LEVEL=lr ECO=admission_r3 build/lr/eco/admission_r3/src/patched"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/replay_flag_entry_seven_bits.patch"
build = "make LEVEL=lr ECO=admission_r3 build/lr/eco/admission_r3/src/patched"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/quiet_cycles_base.patch"
build = "make LEVEL=lr ECO=admission_r3 build/lr/eco/admission_r3/src/patched"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/id_base_value.patch"
build = "make LEVEL=lr ECO=admission_r3 build/lr/eco/admission_r3/src/patched"
fails = "bench"
