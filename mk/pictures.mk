# pictures of the final layout for the run records
# PICTURE_RUN names the layout run in every picture. IR_DIR is the ir folder of a sign-off run on
# the same layout (power and ir checks).
PICTURE_DIR = $(FLOW_DIR)/pictures
PICTURE_RUN ?=
PICTURE_WIDTH = 1200
MAP_WIDTH = 1400
PICTURE_MAX_BYTES = 300000
PICTURE_COPY_DIR ?= runs/pictures$(if $(GRADE),/$(GRADE))
PICTURE_PYTHON ?= python3
IR_DIR ?= $(SIGNOFF_DIR)/ir
IR_RUN ?= $(notdir $(abspath $(IR_DIR)/..))
SUPPLY_VOLTS = 0.7
IR_DROP_LIMIT_PCT = 3

PICTURES = $(foreach name,floorplan density congestion clock_tree ir_drop spares,$(PICTURE_DIR)/borkum_rtx.$(name).png)

# $(1) script, $(2) log
define run_viewer
	mkdir -p $(PICTURE_DIR) $(dir $(2))
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# every file of $(1) must be smaller than $(2) bytes
check_sizes = for file in $(1); do size=$$(stat -c %s $$file) || exit 1; \
  if [ $$size -ge $(2) ]; then echo "$$file is $$size bytes, not under $(2)"; exit 1; fi; done

picture-run-name:
	@test -n "$(PICTURE_RUN)" || { echo "name the layout run: make layout-pictures PICTURE_RUN=name"; exit 1; }

$(PICTURE_DIR)/borkum_rtx.floorplan.png $(PICTURE_DIR)/borkum_rtx.density.png: export PICTURE_DEF = $(FLOW_DIR)/final.def
$(PICTURE_DIR)/borkum_rtx.floorplan.png $(PICTURE_DIR)/borkum_rtx.density.png: export PICTURE_DIR := $(PICTURE_DIR)
$(PICTURE_DIR)/borkum_rtx.floorplan.png $(PICTURE_DIR)/borkum_rtx.density.png: export PICTURE_WIDTH := $(PICTURE_WIDTH)
$(PICTURE_DIR)/borkum_rtx.floorplan.png $(PICTURE_DIR)/borkum_rtx.density.png: export PICTURE_RUN := $(PICTURE_RUN)
$(PICTURE_DIR)/borkum_rtx.floorplan.png $(PICTURE_DIR)/borkum_rtx.density.png &: $(FLOW_DIR)/final.def flow/layout_pictures.tcl picture-run-name
	$(call run_viewer,flow/layout_pictures.tcl,$(FLOW_DIR)/logs/pictures_layout.log)

# congestion of the router's own global route
$(PICTURE_DIR)/congestion_horizontal.csv $(PICTURE_DIR)/congestion_vertical.csv: export CONGESTION_DB = $(FLOW_DIR)/11_global_route.odb
$(PICTURE_DIR)/congestion_horizontal.csv $(PICTURE_DIR)/congestion_vertical.csv: export CONGESTION_DIR := $(PICTURE_DIR)
$(PICTURE_DIR)/congestion_horizontal.csv $(PICTURE_DIR)/congestion_vertical.csv &: $(FLOW_DIR)/11_global_route.odb scripts/route_congestion.tcl
	mkdir -p $(PICTURE_DIR)
	$(call run_stage,scripts/route_congestion.tcl,$(FLOW_DIR)/logs/pictures_congestion.log)

$(PICTURE_DIR)/borkum_rtx.congestion.png: $(PICTURE_DIR)/congestion_horizontal.csv $(PICTURE_DIR)/congestion_vertical.csv \
    $(FLOW_DIR)/final.def scripts/layout_maps.py picture-run-name
	$(PICTURE_PYTHON) scripts/layout_maps.py congestion --maps $(PICTURE_DIR)/congestion_horizontal.csv \
	  $(PICTURE_DIR)/congestion_vertical.csv --labels "M2 M4 M6" "M3 M5 M7" --def $(FLOW_DIR)/final.def \
	  --lef $(MACRO_LEFS) --title "layout $(PICTURE_RUN)" --width $(MAP_WIDTH) -o $@

# clk_core sinks with their arrival from the router's timing on the extracted routes
$(PICTURE_DIR)/clock_tree.tsv: export CLOCK_DB = $(ROUTED_DB)
$(PICTURE_DIR)/clock_tree.tsv: export CLOCK_SDC = $(SDC_FUNC)
$(PICTURE_DIR)/clock_tree.tsv: export CLOCK_SPEF = $(FLOW_DIR)/final.spef
$(PICTURE_DIR)/clock_tree.tsv: export CLOCK_MAP = $(PICTURE_DIR)/clock_tree.tsv
$(PICTURE_DIR)/clock_tree.tsv: $(FLOW_DIR)/final.spef scripts/clock_tree_map.tcl
	mkdir -p $(PICTURE_DIR)
	$(call run_stage,scripts/clock_tree_map.tcl,$(FLOW_DIR)/logs/pictures_clock_tree.log)

$(PICTURE_DIR)/borkum_rtx.clock_tree.png: $(PICTURE_DIR)/clock_tree.tsv $(FLOW_DIR)/final.def scripts/layout_maps.py picture-run-name
	$(PICTURE_PYTHON) scripts/layout_maps.py clock --tree $< --def $(FLOW_DIR)/final.def --lef $(MACRO_LEFS) \
	  --title "layout $(PICTURE_RUN)" --width $(PICTURE_WIDTH) -o $@

# The drop map is drawn from a sign-off run, which this target does not start.
$(PICTURE_DIR)/borkum_rtx.ir_drop.png: $(FLOW_DIR)/final.def scripts/layout_maps.py picture-run-name FORCE
	@test -f $(IR_DIR)/VDD.voltage.csv -a -f $(IR_DIR)/VSS.voltage.csv \
	  || { echo "no drop figures in $(IR_DIR): run the sign-off power and ir checks, or give IR_DIR"; exit 1; }
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_PYTHON) scripts/layout_maps.py drop --ir $(IR_DIR) --supply $(SUPPLY_VOLTS) --limit-pct $(IR_DROP_LIMIT_PCT) \
	  --def $(FLOW_DIR)/final.def --lef $(MACRO_LEFS) --title "layout $(PICTURE_RUN), sign-off run $(IR_RUN)" --width $(MAP_WIDTH) -o $@

# spare groups by the clock of their flops, and the spares that an ECO used, from a hand-off's spare
# list (an ECO revision's with SPARE_LIST)
SPARE_LIST ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_spares.tsv

$(PICTURE_DIR)/borkum_rtx.spares.png: $(SPARE_LIST) $(FLOW_DIR)/final.def scripts/layout_maps.py picture-run-name
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_PYTHON) scripts/layout_maps.py spares --spares $(SPARE_LIST) --def $(FLOW_DIR)/final.def --lef $(MACRO_LEFS) \
	  --title "layout $(PICTURE_RUN)" --width $(PICTURE_WIDTH) -o $@

layout-pictures: picture-run-name $(PICTURES)
	@$(call check_sizes,$(PICTURES),$(PICTURE_MAX_BYTES))
	mkdir -p $(PICTURE_COPY_DIR)
	cp $(PICTURES) $(PICTURE_COPY_DIR)/
	@ls -l $(PICTURE_COPY_DIR)

# the size check and the drop map must each reject their bad case
PICTURE_TESTS = $(BUILD)/tests/pictures

test-pictures:
	@mkdir -p $(PICTURE_TESTS)
	@if ( $(call check_sizes,tests/cases/pictures/small.png,1000) ) > $(PICTURE_TESTS)/size.log 2>&1; then \
	  echo "the size check passed tests/cases/pictures/small.png under 1000 bytes"; exit 1; \
	fi
	@grep -q "not under 1000" $(PICTURE_TESTS)/size.log
	@if $(PICTURE_PYTHON) scripts/layout_maps.py drop --ir tests/cases/pictures/ir_without_macros --supply $(SUPPLY_VOLTS) \
	    --limit-pct $(IR_DROP_LIMIT_PCT) --def tests/cases/pictures/floorplan.def --lef $(MACRO_LEFS) --title test \
	    -o $(PICTURE_TESTS)/drop.png > $(PICTURE_TESTS)/drop.log 2>&1; then \
	  echo "the drop map passed tests/cases/pictures/ir_without_macros"; exit 1; \
	fi
	@grep -q "no voltage for macro" $(PICTURE_TESTS)/drop.log
	@echo "both picture checks reject their bad cases"

.PHONY: layout-pictures picture-run-name test-pictures
