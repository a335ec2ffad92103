DESIGN_TOP = borkum_rtx
BUILD ?= build
RTL_LIST ?= rtl/files.f
SDC_FUNC = constraints/borkum_rtx_func.sdc
SDC_SHIFT = constraints/borkum_rtx_shift.sdc

# build/ is a link to a cache folder in a working copy, and a plain folder in a clean checkout
ifeq ($(wildcard $(BUILD)/.),)
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)
endif

# RTL sources: each path of the list counts from the project's root, else from the list's folder;
# the macros' simulation models stay out of synthesis
RTL_WORDS = $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_LIST) 2>/dev/null)
RTL_PATHS = $(foreach file,$(filter-out -% +%,$(RTL_WORDS)),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))
RTL_FILES = $(foreach file,$(RTL_PATHS),$(if $(findstring /models/,$(file)),,$(file)))

space := $(subst ,, )
comma := ,

include flow/settings.mk
include tools/flow.mk
-include model/model.mk

SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
export DESIGN_TOP SYNTH_DIR FLOW_DIR SDC_FUNC SDC_SHIFT MACROS LAYOUT_VTS LAYOUT_DONT_USE
export MACRO_HALO MACRO_EDGE_CLEARANCE STORE_PIN_CHANNEL REGFILE_PIN_CHANNEL MANIFEST_PIN_CHANNEL
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY SCAN_CHAINS SCAN_MAX_LENGTH

# every layout stage reads the libraries by these settings
LAYOUT_WORDS = $(LAYOUT_VTS) $(LAYOUT_DONT_USE) $(MACROS)

LEF_DIR = $(PLATFORM_DIR)/lef
CELL_LEFS = $(foreach vt,$(LAYOUT_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# a hash file is rewritten only when the content of its inputs or its words change, so a stage
# that depends on it reruns on a change of content, never of dates alone
define update_hash
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.DEFAULT_GOAL := all

all: place picture

# synthesis
$(SYNTH_DIR)/inputs.hash: $(RTL_LIST) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/flow.mk FORCE
	$(call update_hash,$(SYNTH_VTS) $(DONT_USE_CELLS) $(MACROS))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL listed in $(RTL_LIST)"; exit 1; }
	$(call run_synthesis,$(SYNTH_DIR))

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# floorplan: outline, macros and taps, pins
$(FLOW_DIR)/outline.tcl: $(SYNTH_DIR)/$(DESIGN_TOP).v scripts/floorplan.py flow/settings.mk
	mkdir -p $(dir $@)
	python3 scripts/floorplan.py --cells $(SYNTH_DIR)/cells.rpt --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --utilization $(CORE_UTILIZATION) --aspect $(OUTLINE_RATIO) --margin $(CORE_MARGIN) -o $@

$(FLOW_DIR)/1_floorplan.hash: $(SYNTH_DIR)/$(DESIGN_TOP).v $(FLOW_DIR)/outline.tcl $(SDC_FUNC) flow/floorplan.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.hash
	$(call run_stage,flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)

$(FLOW_DIR)/2_macros.hash: $(FLOW_DIR)/1_floorplan.odb flow/macros.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(MACRO_HALO) $(MACRO_EDGE_CLEARANCE) $(STORE_PIN_CHANNEL) $(REGFILE_PIN_CHANNEL) $(MANIFEST_PIN_CHANNEL))

$(FLOW_DIR)/2_macros.odb: $(FLOW_DIR)/2_macros.hash
	$(call run_stage,flow/macros.tcl,$(FLOW_DIR)/logs/2_macros.log)

$(FLOW_DIR)/pins.tcl: $(FLOW_DIR)/2_macros.odb scripts/pins.py flow/settings.mk
	mkdir -p $(dir $@)
	python3 scripts/pins.py --def $(FLOW_DIR)/2_macros.def --lef $(MACRO_LEFS) \
	  --west $(WEST_PIN_LAYERS) --east $(EAST_PIN_LAYERS) --north $(NORTH_PIN_LAYERS) -o $@

$(FLOW_DIR)/3_pins.hash: $(FLOW_DIR)/2_macros.odb $(FLOW_DIR)/pins.tcl flow/pins.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS))

$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/3_pins.hash
	$(call run_stage,flow/pins.tcl,$(FLOW_DIR)/logs/3_pins.log)

floorplan: $(FLOW_DIR)/3_pins.odb

# scan flops, power grid, placement
$(FLOW_DIR)/4_scan_swap.hash: $(FLOW_DIR)/3_pins.odb flow/scan_swap.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS))

$(FLOW_DIR)/4_scan_swap.odb: $(FLOW_DIR)/4_scan_swap.hash
	$(call run_stage,flow/scan_swap.tcl,$(FLOW_DIR)/logs/4_scan_swap.log)

$(FLOW_DIR)/5_power.hash: $(FLOW_DIR)/4_scan_swap.odb flow/power.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS))

$(FLOW_DIR)/5_power.odb: $(FLOW_DIR)/5_power.hash
	$(call run_stage,flow/power.tcl,$(FLOW_DIR)/logs/5_power.log)

$(FLOW_DIR)/6_global_place.hash: $(FLOW_DIR)/5_power.odb flow/global_place.tcl flow/libraries.tcl $(SDC_FUNC) FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY))

$(FLOW_DIR)/6_global_place.odb: $(FLOW_DIR)/6_global_place.hash
	$(call run_stage,flow/global_place.tcl,$(FLOW_DIR)/logs/6_global_place.log)

$(FLOW_DIR)/scan_plan.tcl: $(FLOW_DIR)/6_global_place.odb scripts/scan_chains.py flow/settings.mk
	mkdir -p $(FLOW_DIR)/reports
	python3 scripts/scan_chains.py --flops $(FLOW_DIR)/scan_flops.tsv --chains $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) \
	  --report $(FLOW_DIR)/reports/scan_chains.rpt -o $@

$(FLOW_DIR)/7_scan_chains.hash: $(FLOW_DIR)/6_global_place.odb $(FLOW_DIR)/scan_plan.tcl flow/scan_chains.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS))

$(FLOW_DIR)/7_scan_chains.odb: $(FLOW_DIR)/7_scan_chains.hash
	$(call run_stage,flow/scan_chains.tcl,$(FLOW_DIR)/logs/7_scan_chains.log)

$(FLOW_DIR)/8_detail_place.hash: $(FLOW_DIR)/7_scan_chains.odb flow/detail_place.tcl flow/libraries.tcl $(SDC_FUNC) FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(FLOW_DIR)/8_detail_place.odb: $(FLOW_DIR)/8_detail_place.hash
	$(call run_stage,flow/detail_place.tcl,$(FLOW_DIR)/logs/8_detail_place.log)

$(FLOW_DIR)/reports/8_timing_%.rpt: export CHECK_MODE = $*
$(FLOW_DIR)/reports/8_timing_%.rpt: export CHECK_SDC = constraints/borkum_rtx_$*.sdc
$(FLOW_DIR)/reports/8_timing_%.rpt: $(FLOW_DIR)/8_detail_place.odb flow/timing_report.tcl constraints/borkum_rtx_%.sdc
	$(call run_stage,flow/timing_report.tcl,$(FLOW_DIR)/logs/8_timing_$*.log)

place: $(FLOW_DIR)/8_detail_place.odb $(FLOW_DIR)/reports/8_timing_func.rpt $(FLOW_DIR)/reports/8_timing_shift.rpt

# picture of the placed layout
$(FLOW_DIR)/borkum_rtx_placed.png: $(FLOW_DIR)/8_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log $(FLOW_DIR)/logs/picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }

picture: $(FLOW_DIR)/borkum_rtx_placed.png

# checks of a landing: synthesis through global placement, its reports, and equivalence
CI_MODES = func shift

$(FLOW_DIR)/reports/ci_%.rpt: export CHECK_MODE = $*
$(FLOW_DIR)/reports/ci_%.rpt: export CHECK_SDC = constraints/borkum_rtx_$*.sdc
$(FLOW_DIR)/reports/ci_%.rpt: $(FLOW_DIR)/6_global_place.odb flow/ci_checks.tcl constraints/borkum_rtx_%.sdc
	$(call run_stage,flow/ci_checks.tcl,$(FLOW_DIR)/logs/ci_$*.log)

ci-flow: $(foreach mode,$(CI_MODES),$(FLOW_DIR)/reports/ci_$(mode).rpt) equivalence
	python3 scripts/check_ci.py --reports $(FLOW_DIR)/reports --logs $(FLOW_DIR)/logs --modes $(CI_MODES)

# the floorplan and scan targets, held against the placed design
check-floorplan: $(FLOW_DIR)/8_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/8_detail_place.def --floorplan-def $(FLOW_DIR)/4_scan_swap.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --settings flow/settings.mk

# each check must reject its bad case
test-checks:
	@mkdir -p $(BUILD)/tests
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan/placed.def --floorplan-def tests/cases/bad_floorplan/placed.def \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --settings flow/settings.mk > $(BUILD)/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan.py passed tests/cases/bad_floorplan"; exit 1; \
	fi
	@grep -q "^FAIL outline ratio" $(BUILD)/tests/bad_floorplan.log
	@if python3 scripts/check_ci.py --reports tests/cases/bad_ci/reports --logs tests/cases/bad_ci/logs --modes func \
	    > $(BUILD)/tests/bad_ci.log 2>&1; then \
	  echo "check_ci.py passed tests/cases/bad_ci"; exit 1; \
	fi
	@grep -q "matches no path" $(BUILD)/tests/bad_ci.log
	@echo "both checks reject their bad cases"

clean-flow:
	rm -rf $(FLOW_DIR)

.PHONY: all synth floorplan place picture ci-flow check-floorplan test-checks clean-flow FORCE
