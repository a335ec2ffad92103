# borkum_rtx_lr keeps the base's hierarchy, ports, macros and crossings, and has modes of its own: its
# functional SDC times the scan ports of its longer chain list
include = ["signoff/borkum_rtx_lr.limits.toml", "signoff/borkum_rtx.common.toml"]
name = "borkum_rtx_lr"
design = "design_lr.json"

[vars]
bench_period = ""

[files]
synth = "build/lr/synth/borkum_rtx_lr.v"
def = "build/lr/flow/final.def"
gds = "build/lr/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/borkum_rtx_lr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/borkum_rtx_shift.sdc"]

# mutants of the logic that the derivative changes, each of which the bench must catch
[[fault]]
patch = "tests/cases/lr_mutants/slot_free_nine_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/depth_select_bit_eight.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/upper_depth_always_enabled.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/manifest_word_127_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/replay_flag_entry_seven_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/quiet_cycles_base.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/id_base_value.patch"
fails = "bench"
