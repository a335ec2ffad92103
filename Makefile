# level: empty for borkum_rtx; LEVEL=lr builds the long-reach derivative, borkum_rtx_lr, from its own
# file list, in a folder of its own with the settings of flow/levels/lr.mk
LEVEL ?=
DESIGN_TOP = borkum_rtx$(if $(LEVEL),_$(LEVEL))

# speed grade: empty for the 1.0 GHz grade, borkum_rtx; GRADE=g1100 builds the 1.1 GHz grade,
# borkum_rtx-g1100, in a folder of its own with the settings of flow/grades/g1100.mk
GRADE ?=
BUILD ?= build$(if $(LEVEL),/$(LEVEL))$(if $(GRADE),/$(GRADE))
# sign-off's own folder for the grade, named for its level
SIGNOFF_DIR = build/signoff/$(DESIGN_TOP)$(if $(GRADE),-$(GRADE))
RTL_LIST ?= rtl/files$(if $(LEVEL),_$(LEVEL)).f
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
# headers that the RTL includes
RTL_INCLUDES = $(wildcard rtl/*.svh)

space := $(subst ,, )
comma := ,

include flow/settings.mk
ifneq ($(GRADE),)
include flow/grades/$(GRADE).mk
endif
ifneq ($(LEVEL),)
include flow/levels/$(LEVEL).mk
endif
include tools/flow.mk
-include model/model.mk

# stage scripts and settings that a level may replace; empty or the base's own for borkum_rtx
LEVEL_SETTINGS = $(if $(LEVEL),flow/levels/$(LEVEL).mk)
LEVEL_SDC = $(filter-out constraints/borkum_rtx_func.sdc constraints/borkum_rtx_shift.sdc,$(SDC_FUNC) $(SDC_SHIFT))
MACROS_TCL ?= flow/macros.tcl
PINS_SCRIPT ?= scripts/pins.py
CLOCK_TREE_TCL ?= flow/clock_tree.tcl

SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
ROUTED_DB = $(FLOW_DIR)/13_eco_timing.odb
OFFSETS_FILE ?= flow/offsets.tsv
export DESIGN_TOP SYNTH_DIR FLOW_DIR ROUTED_DB SDC_FUNC SDC_SHIFT MACROS LAYOUT_VTS LAYOUT_DONT_USE CLOCK_VT
export MACRO_HALO MACRO_EDGE_CLEARANCE STORE_PIN_CHANNEL REGFILE_PIN_CHANNEL MANIFEST_PIN_CHANNEL
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY SCAN_CHAINS SCAN_MAX_LENGTH CORE_UTILIZATION UTILIZATION_TOLERANCE
export SPARE_MIX SPARE_PITCH SPARE_DENSE_UNITS SPARE_DENSE_REGISTERS SPARE_DOMAIN_REACH SPARE_DOMAIN_GROUPS SPARE_REACH SPARE_REACH_MARGIN SPARE_CSR_UNIT SPARE_CSR_GROUPS SPARE_CHANNEL_GROUPS SPARE_FLOP_REACH
export CLOCK_ROOT_BUFFER CLOCK_BUFFERS SRAM_CLOCK_BUFFER CLOCK_MAX_SKEW CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_DELAY_BUFFER CLOCK_BALANCE_STEP CLOCK_PORT_BUFFER CLOCK_SELECT_REACH CLOCK_SELECT_BUFFER
export WIRE_RC_SIGNAL LAYER_C_SCALE OFFSET_MIN_SLACK OFFSETS_FILE SETUP_MARGIN HOLD_MARGIN ROUTED_HOLD_MARGIN HOLD_BUFFER_PERCENT FILL_CELLS ROUTE_SETUP_MISS ROUTE_HOLD_MISS

# every layout stage reads the libraries by these settings
LAYOUT_WORDS = $(LAYOUT_VTS) $(LAYOUT_DONT_USE) $(MACROS) $(CLK_CORE_PERIOD) $(WIRE_RC_SIGNAL) $(LAYER_C_SCALE)

LEF_DIR = $(PLATFORM_DIR)/lef
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(LAYOUT_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ROUTED_CELL_LEFS = $(CELL_LEFS) $(LEF_DIR)/asap7sc7p5t_28_$(CLOCK_VT)_1x_220121a.lef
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
$(SYNTH_DIR)/inputs.hash: $(RTL_LIST) $(RTL_FILES) $(RTL_INCLUDES) $(SDC_FUNC) tools/synth.tcl tools/flow.mk FORCE
	$(call update_hash,$(SYNTH_VTS) $(DONT_USE_CELLS) $(MACROS) $(CLK_CORE_PERIOD))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL listed in $(RTL_LIST)"; exit 1; }
	$(call run_synthesis,$(SYNTH_DIR))

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# floorplan: outline, macros and taps, pins
# A grade with RELEASED_FLOORPLAN set takes the outline and pins of release 1.0 as they are, so that
# it drops into the NIC top in place of the 1.0 GHz grade; its starting utilization is checked instead.
ifeq ($(RELEASED_FLOORPLAN),)
$(FLOW_DIR)/outline.tcl: $(SYNTH_DIR)/$(DESIGN_TOP).v scripts/floorplan.py flow/settings.mk $(LEVEL_SETTINGS)
	mkdir -p $(dir $@)
	python3 scripts/floorplan.py --cells $(SYNTH_DIR)/cells.rpt --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --utilization $(CORE_UTILIZATION) --aspect $(OUTLINE_RATIO) --margin $(CORE_MARGIN) -o $@
else
$(FLOW_DIR)/outline.tcl: $(SYNTH_DIR)/$(DESIGN_TOP).v $(RELEASED_FLOORPLAN)/outline.tcl scripts/floorplan.py
	mkdir -p $(dir $@)
	python3 scripts/floorplan.py --cells $(SYNTH_DIR)/cells.rpt --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --fixed $(RELEASED_FLOORPLAN)/outline.tcl --utilization $(CORE_UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE) -o $@
endif

$(FLOW_DIR)/1_floorplan.hash: $(SYNTH_DIR)/$(DESIGN_TOP).v $(FLOW_DIR)/outline.tcl $(SDC_FUNC) flow/floorplan.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.hash
	$(call run_stage,flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)

$(FLOW_DIR)/2_macros.hash: $(FLOW_DIR)/1_floorplan.odb $(MACROS_TCL) flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(MACRO_HALO) $(MACRO_EDGE_CLEARANCE) $(STORE_PIN_CHANNEL) $(REGFILE_PIN_CHANNEL) $(MANIFEST_PIN_CHANNEL) $(LEVEL_MACRO_WORDS))

$(FLOW_DIR)/2_macros.odb: $(FLOW_DIR)/2_macros.hash
	$(call run_stage,$(MACROS_TCL),$(FLOW_DIR)/logs/2_macros.log)

ifeq ($(RELEASED_FLOORPLAN),)
$(FLOW_DIR)/pins.tcl: $(FLOW_DIR)/2_macros.odb scripts/pins.py $(PINS_SCRIPT) flow/settings.mk $(LEVEL_SETTINGS)
	mkdir -p $(dir $@)
	python3 $(PINS_SCRIPT) --def $(FLOW_DIR)/2_macros.def --lef $(MACRO_LEFS) \
	  --west $(WEST_PIN_LAYERS) --east $(EAST_PIN_LAYERS) --north $(NORTH_PIN_LAYERS) $(LEVEL_PIN_OPTIONS) -o $@
else
$(FLOW_DIR)/pins.tcl: $(FLOW_DIR)/2_macros.odb $(RELEASED_FLOORPLAN)/pins.tcl $(RELEASED_FLOORPLAN)/macros.tsv scripts/released_floorplan.py
	mkdir -p $(dir $@)
	python3 scripts/released_floorplan.py check --def $(FLOW_DIR)/2_macros.def --floorplan $(RELEASED_FLOORPLAN)
	cp $(RELEASED_FLOORPLAN)/pins.tcl $@
endif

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

$(FLOW_DIR)/6_global_place.hash: $(FLOW_DIR)/5_power.odb flow/global_place.tcl flow/wire_rc.tcl flow/libraries.tcl $(SDC_FUNC) FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY))

$(FLOW_DIR)/6_global_place.odb: $(FLOW_DIR)/6_global_place.hash
	$(call run_stage,flow/global_place.tcl,$(FLOW_DIR)/logs/6_global_place.log)

# spare cells on a regular grid, before the chains and detailed placement
$(FLOW_DIR)/6_spares.hash: $(FLOW_DIR)/6_global_place.odb $(FLOW_DIR)/outline.tcl $(SPARE_MIX) flow/spares.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(SPARE_PITCH) $(SPARE_DENSE_UNITS) $(SPARE_DENSE_REGISTERS) $(SPARE_DOMAIN_REACH) $(SPARE_DOMAIN_GROUPS) $(SPARE_REACH) $(SPARE_REACH_MARGIN) $(SPARE_CSR_UNIT) $(SPARE_CSR_GROUPS) $(SPARE_CHANNEL_GROUPS) $(SPARE_FLOP_REACH) $(CORE_UTILIZATION) $(UTILIZATION_TOLERANCE))

$(FLOW_DIR)/6_spares.odb: $(FLOW_DIR)/6_spares.hash
	$(call run_stage,flow/spares.tcl,$(FLOW_DIR)/logs/6_spares.log)

$(FLOW_DIR)/scan_plan.tcl: $(FLOW_DIR)/6_global_place.odb scripts/scan_chains.py flow/settings.mk $(LEVEL_SETTINGS)
	mkdir -p $(FLOW_DIR)/reports
	python3 scripts/scan_chains.py --flops $(FLOW_DIR)/scan_flops.tsv --chains $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) \
	  --report $(FLOW_DIR)/reports/7_scan_chains.rpt -o $@

$(FLOW_DIR)/7_scan_chains.hash: $(FLOW_DIR)/6_spares.odb $(FLOW_DIR)/scan_plan.tcl flow/scan_chains.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS))

$(FLOW_DIR)/7_scan_chains.odb: $(FLOW_DIR)/7_scan_chains.hash
	$(call run_stage,flow/scan_chains.tcl,$(FLOW_DIR)/logs/7_scan_chains.log)

$(FLOW_DIR)/8_detail_place.hash: $(FLOW_DIR)/7_scan_chains.odb flow/detail_place.tcl flow/wire_rc.tcl flow/libraries.tcl $(SDC_FUNC) FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(FLOW_DIR)/8_detail_place.odb: $(FLOW_DIR)/8_detail_place.hash
	$(call run_stage,flow/detail_place.tcl,$(FLOW_DIR)/logs/8_detail_place.log)

$(FLOW_DIR)/reports/8_timing_%.rpt: export CHECK_MODE = $*
$(FLOW_DIR)/reports/8_timing_%.rpt: export CHECK_SDC = $(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT))
$(FLOW_DIR)/reports/8_timing_%.rpt: $(FLOW_DIR)/8_detail_place.odb flow/timing_report.tcl flow/wire_rc.tcl constraints/borkum_rtx_%.sdc $(LEVEL_SDC)
	$(call run_stage,flow/timing_report.tcl,$(FLOW_DIR)/logs/8_timing_$*.log)

# the placed netlist with its scan chains, for the equivalence check
$(FLOW_DIR)/8_detail_place.v: $(FLOW_DIR)/8_detail_place.odb flow/placed_netlist.tcl
	$(call run_stage,flow/placed_netlist.tcl,$(FLOW_DIR)/logs/8_placed_netlist.log)

place: $(FLOW_DIR)/8_detail_place.odb $(FLOW_DIR)/reports/8_timing_func.rpt $(FLOW_DIR)/reports/8_timing_shift.rpt

# clock tree
$(FLOW_DIR)/9_clock_tree.hash: $(FLOW_DIR)/8_detail_place.odb flow/clock_tree.tcl $(filter-out flow/clock_tree.tcl,$(CLOCK_TREE_TCL)) $(LEVEL_CLOCK_INPUTS) flow/wire_rc.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(CLOCK_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(CLOCK_ROOT_BUFFER) $(CLOCK_BUFFERS) \
	  $(SRAM_CLOCK_BUFFER) $(CLOCK_MAX_SKEW) $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER) $(OFFSET_MIN_SLACK) $(CLOCK_DELAY_BUFFER) $(CLOCK_BALANCE_STEP) $(CLOCK_PORT_BUFFER) $(CLOCK_SELECT_REACH) $(CLOCK_SELECT_BUFFER) $(CLOCK_TREE_OPTIONS) $(LEVEL_CLOCK_WORDS))

$(FLOW_DIR)/9_clock_tree.odb: $(FLOW_DIR)/9_clock_tree.hash
	$(call run_stage,$(CLOCK_TREE_TCL),$(FLOW_DIR)/logs/9_clock_tree.log)

clock_tree: $(FLOW_DIR)/9_clock_tree.odb

# scan chains stitched again on the built tree, neighbours on one clock leaf where they can be
$(FLOW_DIR)/clock_leaves.tsv: $(FLOW_DIR)/9_clock_tree.odb flow/clock_leaves.tcl
	$(call run_stage,flow/clock_leaves.tcl,$(FLOW_DIR)/logs/9_clock_leaves.log)

$(FLOW_DIR)/scan_order_plan.tcl: $(FLOW_DIR)/clock_leaves.tsv scripts/scan_order.py flow/settings.mk $(LEVEL_SETTINGS)
	mkdir -p $(FLOW_DIR)/reports
	python3 scripts/scan_order.py --flops $(FLOW_DIR)/scan_flops.tsv --leaves $(FLOW_DIR)/clock_leaves.tsv \
	  --chains $(SCAN_CHAINS) --max-length $(SCAN_MAX_LENGTH) --report $(FLOW_DIR)/reports/scan_chains.rpt \
	  --order $(FLOW_DIR)/reports/scan_order.tsv -o $@

$(FLOW_DIR)/9_scan_order.hash: $(FLOW_DIR)/9_clock_tree.odb $(FLOW_DIR)/scan_order_plan.tcl flow/scan_order.tcl flow/libraries.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(CLOCK_VT))

$(FLOW_DIR)/9_scan_order.odb: $(FLOW_DIR)/9_scan_order.hash
	$(call run_stage,flow/scan_order.tcl,$(FLOW_DIR)/logs/9_scan_order.log)

# setup and hold repair
$(FLOW_DIR)/10_repair.hash: $(FLOW_DIR)/9_scan_order.odb flow/repair.tcl flow/wire_rc.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(CLOCK_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT))

$(FLOW_DIR)/10_repair.odb: $(FLOW_DIR)/10_repair.hash
	$(call run_stage,flow/repair.tcl,$(FLOW_DIR)/logs/10_repair.log)

repair: $(FLOW_DIR)/10_repair.odb

# global route, with repair on its wires
$(FLOW_DIR)/11_global_route.hash: $(FLOW_DIR)/10_repair.odb flow/global_route.tcl flow/wire_rc.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(CLOCK_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) \
	  $(ROUTE_SETUP_MISS) $(ROUTE_HOLD_MISS))

$(FLOW_DIR)/11_global_route.odb: $(FLOW_DIR)/11_global_route.hash
	$(call run_stage,flow/global_route.tcl,$(FLOW_DIR)/logs/11_global_route.log)

global_route: $(FLOW_DIR)/11_global_route.odb

# fill, detailed route
$(FLOW_DIR)/12_detail_route.hash: $(FLOW_DIR)/11_global_route.odb flow/detail_route.tcl flow/scenes.tcl FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(CLOCK_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(FILL_CELLS))

$(FLOW_DIR)/12_detail_route.odb: $(FLOW_DIR)/12_detail_route.hash
	$(call run_stage,flow/detail_route.tcl,$(FLOW_DIR)/logs/12_detail_route.log)

detail_route: $(FLOW_DIR)/12_detail_route.odb

# timing ECO on the extracted routes, final DEF and netlist
# The stage writes the final DEF and netlist itself. The recipe below makes make read their new dates,
# so that the reports that depend on them are remade in the same run.
export ECO_EXTRA_SDC

$(FLOW_DIR)/13_eco_timing.hash: $(FLOW_DIR)/12_detail_route.odb flow/eco_timing.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT) $(ECO_EXTRA_SDC) FORCE
	$(call update_hash,$(LAYOUT_WORDS) $(CLOCK_VT) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTED_HOLD_MARGIN) \
	  $(HOLD_BUFFER_PERCENT) $(FILL_CELLS) $(ECO_EXTRA_SDC))

$(FLOW_DIR)/13_eco_timing.odb: $(FLOW_DIR)/13_eco_timing.hash
	$(call run_stage,flow/eco_timing.tcl,$(FLOW_DIR)/logs/13_eco_timing.log)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/13_eco_timing.odb
	@test -f $@ || { echo "$@ was not written by the timing ECO stage"; exit 1; }

eco_timing: $(FLOW_DIR)/13_eco_timing.odb

.PHONY: eco_timing

# extraction and the final timing reports
$(FLOW_DIR)/final.spef: $(ROUTED_DB) flow/final_report.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stage,flow/final_report.tcl,$(FLOW_DIR)/logs/13_final_report.log)

# targets that sign-off has no figure for: clock insertion, skew and offsets, hold cells, SLVT share
$(FLOW_DIR)/reports/13_clock_targets.rpt: export CLOCK_DB = $(ROUTED_DB)
$(FLOW_DIR)/reports/13_clock_targets.rpt: export CLOCK_SDC = $(SDC_FUNC)
$(FLOW_DIR)/reports/13_clock_targets.rpt: export CLOCK_SPEF = $(FLOW_DIR)/final.spef
$(FLOW_DIR)/reports/13_clock_targets.rpt: export CLOCK_OFFSETS = $(OFFSETS_FILE)
$(FLOW_DIR)/reports/13_clock_targets.rpt: $(FLOW_DIR)/final.spef scripts/clock_targets.tcl $(OFFSETS_FILE)
	$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(FLOW_DIR)/logs/13_clock_targets.log scripts/clock_targets.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/13_clock_targets.log; exit 1; }
	grep -v "^\[\|^read \|^wrote \|generated-by" $(FLOW_DIR)/logs/13_clock_targets.log > $@

$(FLOW_DIR)/reports/13_cell_targets.rpt: $(FLOW_DIR)/final.def scripts/cell_targets.py
	python3 scripts/cell_targets.py --def $(FLOW_DIR)/final.def --floorplan-def $(FLOW_DIR)/4_scan_swap.def \
	  --lef $(TECH_LEF) $(ROUTED_CELL_LEFS) $(MACRO_LEFS) $(CELL_TARGET_OPTIONS) > $@ || { cat $@; exit 1; }

# GDS: the DEF streamed with the cells' layouts by KLayout
# The macros are abstracts with no layout in the kit, so their cells may stay empty. A run-time
# copy of the kit's technology file names the LEF files from the DEF's folder, as KLayout reads them.
CELL_GDS = $(foreach vt,$(LAYOUT_VTS) $(CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/settings.mk
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(ROUTED_CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW_DIR)

# The merge script writes the time of the run into BGNLIB and every BGNSTR and ignores the writer
# options of the technology file, so the stamps are zeroed afterwards to make the bytes repeat.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/klayout.lyt scripts/gds_repeat.py
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@! grep -q "ERROR" $(FLOW_DIR)/logs/gds.log || { grep ERROR $(FLOW_DIR)/logs/gds.log | head; rm -f $@; exit 1; }
	python3 scripts/gds_repeat.py merge-log $(FLOW_DIR)/logs/gds.log || { rm -f $@; exit 1; }
	python3 scripts/gds_repeat.py stamp $@ >> $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -1 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }

gds: $(FLOW_DIR)/final.gds

# the comparison must name each differing record, and the stamp must refuse a broken stream
GDS_CASES = $(BUILD)/tests/gds_repeat

test-gds-repeat:
	@rm -rf $(GDS_CASES) && python3 tests/cases/gds_repeat/cases.py $(GDS_CASES)
	@if python3 scripts/gds_repeat.py compare $(GDS_CASES)/first.gds $(GDS_CASES)/changed.gds > $(GDS_CASES)/changed.log 2>&1; then \
	  echo "gds_repeat.py passed changed.gds"; exit 1; \
	fi
	@grep -q "^FAIL BGNLIB time stamp: 1 differing" $(GDS_CASES)/changed.log
	@grep -q "^FAIL BGNSTR time stamp: 3 differing" $(GDS_CASES)/changed.log
	@grep -q "^FAIL LIBNAME: 1 differing, .*'LIB' and 'OTHER'" $(GDS_CASES)/changed.log
	@grep -q "^FAIL XY: 1 differing, first A record 5, element 0 (BOUNDARY)" $(GDS_CASES)/changed.log
	@grep -q "^FAIL PROPVALUE: 1 differing, .*'n1' and 'n2'" $(GDS_CASES)/changed.log
	@grep -q "^FAIL structure order: 2 differing, first position 0: A in" $(GDS_CASES)/changed.log
	@test $$(grep -c "^FAIL" $(GDS_CASES)/changed.log) -eq 6 || { cat $(GDS_CASES)/changed.log; exit 1; }
	@cp $(GDS_CASES)/truncated.gds $(GDS_CASES)/truncated.copy
	@if python3 scripts/gds_repeat.py stamp $(GDS_CASES)/truncated.gds > $(GDS_CASES)/truncated.log 2>&1; then \
	  echo "gds_repeat.py stamped truncated.gds"; exit 1; \
	fi
	@grep -q "^FAIL .*truncated.gds: bad record length 44 at offset 112" $(GDS_CASES)/truncated.log
	@cmp -s $(GDS_CASES)/truncated.gds $(GDS_CASES)/truncated.copy || { echo "gds_repeat.py changed truncated.gds"; exit 1; }
	@if python3 scripts/gds_repeat.py compare $(GDS_CASES)/first.gds $(GDS_CASES)/none.gds > $(GDS_CASES)/missing.log 2>&1; then \
	  echo "gds_repeat.py passed without a second GDS"; exit 1; \
	fi
	@grep -q "^FAIL cannot read .*none.gds" $(GDS_CASES)/missing.log
	@python3 scripts/gds_repeat.py stamp $(GDS_CASES)/first.gds > /dev/null
	@python3 scripts/gds_repeat.py stamp $(GDS_CASES)/later.gds > /dev/null
	@python3 scripts/gds_repeat.py compare $(GDS_CASES)/first.gds $(GDS_CASES)/later.gds > $(GDS_CASES)/stamped.log 2>&1 \
	  || { cat $(GDS_CASES)/stamped.log; exit 1; }
	@echo "gds_repeat.py names the records of tests/cases/gds_repeat, refuses a truncated and a missing GDS, and its stamp repeats the bytes"

final-report: $(FLOW_DIR)/final.spef $(FLOW_DIR)/reports/13_clock_targets.rpt $(FLOW_DIR)/reports/13_cell_targets.rpt
	@cat $(FLOW_DIR)/reports/13_slack.rpt $(FLOW_DIR)/reports/13_clock_targets.rpt $(FLOW_DIR)/reports/13_cell_targets.rpt

# pictures: one of the layout and one of its congestion for each
define draw_layout
	PICTURE_DEF=$(1) PICTURE_STEM=$(2) PICTURE_WIDTH=$(3) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -log $(FLOW_DIR)/logs/picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
endef

$(FLOW_DIR)/borkum_rtx_placed.png: $(FLOW_DIR)/8_detail_place.odb flow/picture.tcl
	$(call draw_layout,$(FLOW_DIR)/8_detail_place.def,$(FLOW_DIR)/borkum_rtx_placed,900)

$(FLOW_DIR)/borkum_rtx_routed.png: $(FLOW_DIR)/final.def flow/picture.tcl
	$(call draw_layout,$(FLOW_DIR)/final.def,$(FLOW_DIR)/borkum_rtx_routed,900)

# the README's picture is committed, so it is drawn small
README_PICTURE_WIDTH = 320

doc/borkum_rtx.png: $(FLOW_DIR)/final.def flow/picture.tcl
	$(call draw_layout,$(FLOW_DIR)/final.def,$(FLOW_DIR)/borkum_rtx_small,$(README_PICTURE_WIDTH))
	cp $(FLOW_DIR)/borkum_rtx_small.png $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is $$(stat -c %s $@) bytes, over 300 kB"; exit 1; }

picture: $(FLOW_DIR)/borkum_rtx_placed.png $(FLOW_DIR)/borkum_rtx_routed.png doc/borkum_rtx.png

# checks of a landing: synthesis through global placement, its reports, and equivalence
CI_MODES = func shift

$(FLOW_DIR)/reports/ci_%.rpt: export CHECK_MODE = $*
$(FLOW_DIR)/reports/ci_%.rpt: export CHECK_SDC = $(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT))
$(FLOW_DIR)/reports/ci_%.rpt: $(FLOW_DIR)/6_global_place.odb flow/ci_checks.tcl constraints/borkum_rtx_%.sdc $(LEVEL_SDC)
	$(call run_stage,flow/ci_checks.tcl,$(FLOW_DIR)/logs/ci_$*.log)

ci-flow: $(foreach mode,$(CI_MODES),$(FLOW_DIR)/reports/ci_$(mode).rpt) equivalence
	python3 scripts/check_ci.py --reports $(FLOW_DIR)/reports --logs $(FLOW_DIR)/logs --modes $(CI_MODES)

# the floorplan and scan targets, held against the placed design
check-floorplan: $(FLOW_DIR)/8_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/8_detail_place.def --floorplan-def $(FLOW_DIR)/4_scan_swap.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --settings flow/settings.mk $(LEVEL_SETTINGS)

# each check must reject its bad case
test-checks:
	@mkdir -p $(BUILD)/tests
	@if python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan/placed.def --floorplan-def tests/cases/bad_floorplan/placed.def \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --settings flow/settings.mk > $(BUILD)/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan.py passed tests/cases/bad_floorplan"; exit 1; \
	fi
	@grep -q "^FAIL outline ratio" $(BUILD)/tests/bad_floorplan.log
	@if python3 scripts/check_floorplan.py --def tests/cases/unchained_flop/placed.def --floorplan-def tests/cases/unchained_flop/placed.def \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --settings flow/settings.mk > $(BUILD)/tests/unchained_flop.log 2>&1; then \
	  echo "check_floorplan.py passed tests/cases/unchained_flop"; exit 1; \
	fi
	@grep -q "^FAIL 1 scan flops are in no chain" $(BUILD)/tests/unchained_flop.log && grep -q "^unchained u_csr.status_q" $(BUILD)/tests/unchained_flop.log \
	  && grep -q "^spare flops, outside the chains: 1" $(BUILD)/tests/unchained_flop.log \
	  || { echo "check_floorplan.py missed the unchained register of tests/cases/unchained_flop or counted its spare"; exit 1; }
	@if python3 scripts/check_ci.py --reports tests/cases/bad_ci/reports --logs tests/cases/bad_ci/logs --modes func \
	    > $(BUILD)/tests/bad_ci.log 2>&1; then \
	  echo "check_ci.py passed tests/cases/bad_ci"; exit 1; \
	fi
	@grep -q "matches no path" $(BUILD)/tests/bad_ci.log
	@echo "the floorplan check rejects its two bad cases, the CI check its one"

clean-flow:
	rm -rf $(FLOW_DIR)

.PHONY: all synth floorplan place clock_tree repair global_route detail_route final-report gds test-gds-repeat handoff picture ci-flow check-floorplan test-checks clean-flow FORCE

-include mk/*.mk
