# figures of the integration notes
INTEGRATION_TESTS = $(BUILD)/tests/integration

ifeq ($(LEVEL),)
# port timing read from the hand-off's functional models
integration-figures:
	python3 scripts/integration_figures.py --handoff $(HANDOFF_DIR) --top $(DESIGN_TOP) --sdc $(SDC_FUNC)
else
# A level without hand-off views gets its functional models at SS and FF and its clk_core insertion
# at SS, TT and FF written from its routed database and SPEF, one corner per session, in a folder of
# their own. The layout files are hashed rather than named as prerequisites, because naming them
# would send make back through every layout stage whose scripts have changed since.
INTEGRATION_DIR = $(BUILD)/integration
INTEGRATION_LAYOUT = $(ROUTED_DB) $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.def
INTEGRATION_CORNERS = SS TT FF
INTEGRATION_CHAINS = $(shell echo '$(SCAN_CHAINS)' | tr ' ' '\n' | awk -F: '{ total += $$2 } END { print total }')

$(INTEGRATION_DIR)/layout.hash: FORCE
	@mkdir -p $(dir $@)
	@for file in $(INTEGRATION_LAYOUT); do test -f $$file || { echo "FAIL no routed layout file $$file"; exit 1; }; done
	@sha256sum $(INTEGRATION_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(INTEGRATION_DIR)/model_func.sdc: $(SDC_FUNC)
	mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

$(INTEGRATION_DIR)/$(DESIGN_TOP)_func_%.lib: export HANDOFF_MODE = func
$(INTEGRATION_DIR)/$(DESIGN_TOP)_func_%.lib: export HANDOFF_CORNER = $*
$(INTEGRATION_DIR)/$(DESIGN_TOP)_func_%.lib: export HANDOFF_SDC = $(INTEGRATION_DIR)/model_func.sdc
$(INTEGRATION_DIR)/$(DESIGN_TOP)_func_%.lib: export HANDOFF_DIR := $(INTEGRATION_DIR)
$(INTEGRATION_DIR)/$(DESIGN_TOP)_func_%.lib: $(INTEGRATION_DIR)/layout.hash $(INTEGRATION_DIR)/model_func.sdc \
                                             flow/handoff_timing.tcl flow/corner_libraries.tcl
	$(call run_stage,flow/handoff_timing.tcl,$(INTEGRATION_DIR)/model_func_$*.log)

$(INTEGRATION_DIR)/clock_%.log: export CLOCK_CORNER = $*
$(INTEGRATION_DIR)/clock_%.log: export CLOCK_DB := $(ROUTED_DB)
$(INTEGRATION_DIR)/clock_%.log: export CLOCK_SPEF := $(FLOW_DIR)/final.spef
$(INTEGRATION_DIR)/clock_%.log: export CLOCK_SDC := $(SDC_FUNC)
$(INTEGRATION_DIR)/clock_%.log: export CLOCK_OFFSETS := $(OFFSETS_FILE)
$(INTEGRATION_DIR)/clock_%.log: $(INTEGRATION_DIR)/layout.hash scripts/clock_targets.tcl flow/corner_libraries.tcl $(SDC_FUNC) $(OFFSETS_FILE)
	$(call run_stage,scripts/clock_targets.tcl,$@.new)
	mv $@.new $@

INTEGRATION_INPUTS = $(foreach corner,SS FF,$(INTEGRATION_DIR)/$(DESIGN_TOP)_func_$(corner).lib) \
  $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/clock_$(corner).log)

integration-figures: $(INTEGRATION_INPUTS)
	python3 scripts/integration_figures.py --handoff $(INTEGRATION_DIR) --top $(DESIGN_TOP) --sdc $(SDC_FUNC) \
	  --def $(FLOW_DIR)/final.def --clocks $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/clock_$(corner).log) \
	  --scan-chains $(INTEGRATION_CHAINS)
endif

# ring arcs and a ring pin missing at FF, a hand-off without func models, and a derivative with the
# base's scan width, a pin off the edges, a missing M8 strap and clock reports that fail or lack a figure
test-integration-figures:
	@mkdir -p $(INTEGRATION_TESTS)
	@if python3 scripts/integration_figures.py --handoff tests/cases/integration_figures --top block --sdc $(SDC_FUNC) \
	    --groups ring > $(INTEGRATION_TESTS)/ring.log 2>&1; then \
	  echo "integration_figures.py passed tests/cases/integration_figures"; exit 1; \
	fi
	@grep -q "^FAIL block_func_FF.lib: ring_out_valid has 0 early clock-to-output tables" $(INTEGRATION_TESTS)/ring.log
	@grep -q "^FAIL block_func_FF.lib: ring_in_valid has 0 hold_rising tables" $(INTEGRATION_TESTS)/ring.log
	@grep -q "^FAIL block_func_FF.lib: ring input ring_in_data\[0\] has no arc" $(INTEGRATION_TESTS)/ring.log
	@grep -q "^FAIL block_func_SS.lib: no ring input ring_in_data\[0\]" $(INTEGRATION_TESTS)/ring.log
	@! grep -q "^FIGURE" $(INTEGRATION_TESTS)/ring.log || { echo "integration_figures.py gave figures of a failed model"; exit 1; }
	@if python3 scripts/integration_figures.py --handoff tests/cases/bad_views --top block --sdc $(SDC_FUNC) \
	    > $(INTEGRATION_TESTS)/no_model.log 2>&1; then \
	  echo "integration_figures.py passed tests/cases/bad_views, which has no func models"; exit 1; \
	fi
	@grep -q "^FAIL cannot read tests/cases/bad_views/block_func_SS.lib" $(INTEGRATION_TESTS)/no_model.log
	@if python3 scripts/integration_figures.py --handoff tests/cases/integration_lr --top borkum_rtx_lr --sdc $(SDC_FUNC) \
	    --groups ring --def tests/cases/integration_lr/layout.def --scan-chains 22 \
	    --clocks $(foreach corner,SS TT FF,tests/cases/integration_lr/clock_$(corner).log) > $(INTEGRATION_TESTS)/lr.log 2>&1; then \
	  echo "integration_figures.py passed tests/cases/integration_lr"; exit 1; \
	fi
	@grep -q "^FAIL borkum_rtx_lr_func_SS.lib: scan_in has 18 bits, not the level's 22 chains" $(INTEGRATION_TESTS)/lr.log
	@grep -q "^FAIL borkum_rtx_lr_func_FF.lib: scan_out has 18 bits, not the level's 22 chains" $(INTEGRATION_TESTS)/lr.log
	@grep -q "^FAIL tests/cases/integration_lr/layout.def: pin ring_out_valid is not on exactly one edge of the die" $(INTEGRATION_TESTS)/lr.log
	@grep -q "^FAIL tests/cases/integration_lr/layout.def: no pin clk_core" $(INTEGRATION_TESTS)/lr.log
	@grep -q "^FAIL tests/cases/integration_lr/layout.def: VDD has no pin shape on M8" $(INTEGRATION_TESTS)/lr.log
	@grep -q "^FAIL tests/cases/integration_lr/clock_SS.log: the clock targets at SS are not met" $(INTEGRATION_TESTS)/lr.log
	@grep -q "^FAIL tests/cases/integration_lr/clock_TT.log: not one corner with its insertion, mean and skew" $(INTEGRATION_TESTS)/lr.log
	@grep -q "^FAIL cannot read tests/cases/integration_lr/clock_FF.log" $(INTEGRATION_TESTS)/lr.log
	@! grep -q "^FIGURE" $(INTEGRATION_TESTS)/lr.log || { echo "integration_figures.py gave figures of a failed layout"; exit 1; }
	@echo "integration_figures.py rejects tests/cases/integration_figures, tests/cases/bad_views and tests/cases/integration_lr"

.PHONY: integration-figures test-integration-figures
