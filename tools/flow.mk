SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIV_TOOL = eqcheck

THREADS ?= 8

# The layout and the netlist repeat exactly only at one thread count, so synthesis and every layout
# stage run on FLOW_THREADS whatever THREADS says; THREADS serves the other runs.
FLOW_THREADS = 8

# synthesis settings
# Plain flops must map to DFFHQN, whose scan twin SDFH the flow swaps in, so every flop without
# such a twin is barred (DFFHQx4, falling-edge, set/reset flops, latches).
SYNTH_VTS ?= R L
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export THREADS PLATFORM_DIR SYNTH_VTS DONT_USE_CELLS

# The router's tree builder spends skew on timing unless its own -max_skew bounds it.
CLOCK_TREE_OPTIONS = -max_skew $(CLOCK_MAX_SKEW)
export CLOCK_TREE_OPTIONS

# synthesis: $(1) is the output folder
define run_synthesis
	mkdir -p $(1)
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(1) SDC=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp THREADS=$(FLOW_THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
endef

# one layout stage: $(1) is the script, $(2) the log
define run_stage
	mkdir -p $(dir $(2))
	$(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# the equivalence job lives apart, so that a change to it leaves synthesis alone
include tools/equivalence.mk

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(EQUIV_TOOL) --version
.PHONY: tool-versions
