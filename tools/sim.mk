FOUR_STATE_TOOL = poppy

# four-state simulation, compiled and run at once: $(1) file lists, $(2) sources, $(3) top module
four_state_sim = $(FOUR_STATE_TOOL) sim $(foreach list,$(1),-f $(list)) $(2) --top $(3) --seed 1
