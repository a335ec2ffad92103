# borkum_rtx_lr keeps the base's hierarchy, ports, macros and crossings, and has modes of its own: its
# functional SDC times the scan ports of its longer chain list
include = ["signoff/borkum_rtx_lr.limits.toml", "signoff/borkum_rtx.common.toml"]
name = "borkum_rtx_lr"
design = "build/lr/bench/design.json"

[vars]
bench_period = ""

[files]
synth = "build/lr/synth/borkum_rtx_lr.v"
def = "build/lr/flow/final.def"
gds = "build/lr/flow/final.gds"

# 95% of the window bound of each short-packet mix at 1.0 ns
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

# mutants of the logic that the derivative changes, each of which the bench must catch; the bench reads
# a patched copy of the RTL, which the build of each mutant makes again
[[fault]]
patch = "tests/cases/lr_mutants/slot_free_nine_bits.patch"
build = "make LEVEL=lr build/lr/bench/design.json"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/depth_select_bit_eight.patch"
build = "make LEVEL=lr build/lr/bench/design.json"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/upper_depth_always_enabled.patch"
build = "make LEVEL=lr build/lr/bench/design.json"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/manifest_word_127_bits.patch"
build = "make LEVEL=lr build/lr/bench/design.json"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/replay_flag_entry_seven_bits.patch"
build = "make LEVEL=lr build/lr/bench/design.json"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/quiet_cycles_base.patch"
build = "make LEVEL=lr build/lr/bench/design.json"
fails = "bench"

[[fault]]
patch = "tests/cases/lr_mutants/id_base_value.patch"
build = "make LEVEL=lr build/lr/bench/design.json"
fails = "bench"
