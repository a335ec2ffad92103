FOUR_STATE_TOOL = poppy

# four-state simulation, compiled and run at once: $(1) file lists, $(2) sources, $(3) top module
four_state_sim = $(FOUR_STATE_TOOL) sim $(foreach list,$(1),-f $(list)) $(2) --top $(3) --seed 1

BENCH_TOOL = verilator

# two-state build of a bench: $(1) file lists, $(2) sources, $(3) top module, $(4) build folder, which
# then holds the program V$(3)
bench_build = $(BENCH_TOOL) --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps --top-module $(3) --Mdir $(4) \
  $(foreach list,$(1),-f $(list)) $(2)
