include tools/sim.mk

TARGETS_DIR = $(BUILD)/targets
TARGET_LEFS = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

# inputs from the flow
CLOCK_DB ?= $(ROUTED_DB)
CLOCK_SPEF ?= $(FLOW_DIR)/final.spef
CLOCK_OFFSETS ?= flow/offsets.tsv
CELL_DEF ?= $(FLOW_DIR)/final.def
FLOORPLAN_DEF ?= $(FLOW_DIR)/4_scan_swap.def
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.rpt

# clock tree of clk_core
clock-targets: export CLOCK_DB := $(CLOCK_DB)
clock-targets: export CLOCK_SPEF := $(CLOCK_SPEF)
clock-targets: export CLOCK_SDC := $(SDC_FUNC)
clock-targets: export CLOCK_OFFSETS := $(CLOCK_OFFSETS)
clock-targets:
	@test -f $(CLOCK_DB) || { echo "FAIL no clock tree database $(CLOCK_DB)"; exit 1; }
	@test -f $(CLOCK_SPEF) || { echo "FAIL no parasitics $(CLOCK_SPEF)"; exit 1; }
	@test -f $(CLOCK_OFFSETS) || { echo "FAIL no offset list $(CLOCK_OFFSETS)"; exit 1; }
	$(call run_stage,scripts/clock_targets.tcl,$(TARGETS_DIR)/clock_targets.log)
	@sed -n '/^clk_core at SS/,$$p' $(TARGETS_DIR)/clock_targets.log

# clk_core at the other corners, for the NIC top's balance with the MAC shim
CLOCK_CORNERS = TT FF

clock-corners: export CLOCK_DB := $(CLOCK_DB)
clock-corners: export CLOCK_SPEF := $(CLOCK_SPEF)
clock-corners: export CLOCK_SDC := $(SDC_FUNC)
clock-corners: export CLOCK_OFFSETS := $(CLOCK_OFFSETS)
clock-corners:
	@test -f $(CLOCK_DB) || { echo "FAIL no clock tree database $(CLOCK_DB)"; exit 1; }
	@test -f $(CLOCK_SPEF) || { echo "FAIL no parasitics $(CLOCK_SPEF)"; exit 1; }
	@mkdir -p $(TARGETS_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(TARGETS_DIR)/clock_$$corner.log \
	    scripts/clock_targets.tcl > /dev/null 2>&1 || { tail -20 $(TARGETS_DIR)/clock_$$corner.log; exit 1; }; \
	  sed -n "/^clk_core at $$corner/,/^latest unscheduled/p" $(TARGETS_DIR)/clock_$$corner.log; \
	done

# cells, utilization and outline
cell-targets:
	@test -f $(CELL_DEF) || { echo "FAIL no layout $(CELL_DEF)"; exit 1; }
	@test -f $(FLOORPLAN_DEF) || { echo "FAIL no floorplan $(FLOORPLAN_DEF)"; exit 1; }
	python3 scripts/cell_targets.py --def $(CELL_DEF) --floorplan-def $(FLOORPLAN_DEF) --lef $(TARGET_LEFS) $(CELL_TARGET_OPTIONS)

# scan shift through every chain
# The platform's cell models are written for RVT, so the other threshold voltages get renamed
# copies, and dff.v, which repeats three of its flops, is left out. Every flop output is given 20 ps: the clock tree has no delay in this simulation, and
# without it a flop on a deeper branch would take its neighbour's new value.
CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
MACRO_MODELS = $(foreach macro,$(MACROS),rtl/models/$(macro).sv)
SCAN_DIR = $(TARGETS_DIR)/scan

$(SCAN_DIR)/cells.v: $(CELL_MODELS)
	mkdir -p $(dir $@)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' $(CELL_MODELS); \
	done > $@

SCAN_CHAIN_COUNT = $(shell awk 'NR > 1 && NF' $(SCAN_REPORT) 2>/dev/null | wc -l)

# $(1) netlist, $(2) folder of the run
scan_sim = mkdir -p $(2) && \
  iverilog -g2012 -s scan_tb -Pscan_tb.CHAINS=$(SCAN_CHAIN_COUNT) -DSCAN_TOP=$(DESIGN_TOP) -o $(2)/scan.vvp \
    tests/scan/scan_tb.sv $(1) $(SCAN_DIR)/cells.v $(MACRO_MODELS) > $(2)/compile.log 2>&1 && \
  vvp -n $(2)/scan.vvp +chains=$(SCAN_REPORT) > $(2)/scan.log 2>&1

scan-sim: $(SCAN_DIR)/cells.v
	@test -f $(SCAN_NETLIST) || { echo "FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "FAIL no chain report $(SCAN_REPORT)"; exit 1; }
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/netlist) || { tail -n 30 $(SCAN_DIR)/netlist/compile.log $(SCAN_DIR)/netlist/scan.log; exit 1; }
	@grep -v "finish called" $(SCAN_DIR)/netlist/scan.log

# four-state run of the RTL through the resets and a short burst
# A level names its top, scan width and quiet time in a header of its own, read ahead of the testbench.
XPROP_LIST ?= $(RTL_LIST)
XPROP_LEVEL = $(if $(LEVEL),tests/xprop/level_$(LEVEL).svh)

xprop:
	mkdir -p $(TARGETS_DIR)
	$(call four_state_sim,rtl/models.f $(XPROP_LIST),$(XPROP_LEVEL) tests/xprop/xprop_tb.sv,xprop_tb) > $(TARGETS_DIR)/xprop.log 2>&1 \
	  || { tail -20 $(TARGETS_DIR)/xprop.log; exit 1; }
	@tail -4 $(TARGETS_DIR)/xprop.log

# spare groups within reach of every register, and near every CSR register
spare-reach: $(FLOW_DIR)/final.def
	mkdir -p $(TARGETS_DIR)
	python3 scripts/spare_reach.py --def $(FLOW_DIR)/final.def --spares $(FLOW_DIR)/spares.tsv --registers $(FLOW_DIR)/scan_flops.tsv \
	  --reach $(SPARE_REACH) --near $(SPARE_REACH) --csr $(SPARE_CSR_UNIT). --csr-least $(SPARE_CSR_GROUPS) \
	  $(if $(filter 1,$(SPARE_CHANNEL_GROUPS)),--channel-groups) $(if $(filter-out 0,$(SPARE_FLOP_REACH)),--flop-reach $(SPARE_FLOP_REACH)) \
	  > $(TARGETS_DIR)/spare_reach.rpt || { cat $(TARGETS_DIR)/spare_reach.rpt; exit 1; }
	@cat $(TARGETS_DIR)/spare_reach.rpt

test-spare-reach:
	@mkdir -p $(TARGET_TESTS)
	@if python3 scripts/spare_reach.py --def tests/cases/spare_reach/far.def --spares tests/cases/spare_reach/spares.tsv \
	    --registers tests/cases/spare_reach/registers.tsv --reach 20 --near 20 > $(TARGET_TESTS)/spare_reach.log 2>&1; then \
	  echo "spare_reach.py passed tests/cases/spare_reach/far.def"; exit 1; \
	fi
	@grep -q "^FAIL u_egress.far_q has its nearest spare group at" $(TARGET_TESTS)/spare_reach.log \
	  && grep -q "^FAIL u_csr.addr_q has 1 spare groups within 20 um" $(TARGET_TESTS)/spare_reach.log \
	  || { cat $(TARGET_TESTS)/spare_reach.log; echo "spare_reach.py failed tests/cases/spare_reach/far.def for another cause"; exit 1; }
	@echo "the reach check rejects a register beyond reach and a CSR register with one group near"
	@if python3 scripts/spare_reach.py --def tests/cases/spare_reach_lr/channel.def --spares tests/cases/spare_reach_lr/spares.tsv \
	    --registers tests/cases/spare_reach_lr/registers.tsv --reach 20 --near 20 --csr-least 1 --channel-groups --flop-reach 20 \
	    > $(TARGET_TESTS)/spare_reach_lr.log 2>&1; then \
	  echo "spare_reach.py passed tests/cases/spare_reach_lr/channel.def"; exit 1; \
	fi
	@grep -q "^FAIL u_store.g_queue_q has its nearest spare group at 49.8 um" $(TARGET_TESTS)/spare_reach_lr.log \
	  && grep -q "^FAIL u_ingress.in_q has its nearest clk_hif spare flop at 77.5 um" $(TARGET_TESTS)/spare_reach_lr.log \
	  || { cat $(TARGET_TESTS)/spare_reach_lr.log; echo "spare_reach.py failed tests/cases/spare_reach_lr/channel.def for another cause"; exit 1; }
	@echo "with groups allowed in the channels, the reach check rejects a channel register and a clk_hif register beyond reach"

# both grades keep release 1.0's pins, give release 1.2's final DEF and hold the record latency on
# every bench run; the 1.1 GHz grade runs its own bench case too, and the derivative has no released
# DEF to give
GRADE_TARGET = check-pins check-clock-trunks latency-bench $(if $(GRADE),grade-bench)

targets: clock-targets clock-corners cell-targets scan-sim xprop hold-cells offset-evidence check-views compare-views \
  leakage loop-report spare-reach $(GRADE_TARGET)

# each check must fail on its bad input
TARGET_TESTS = $(BUILD)/tests/targets

test-targets: test-clock-targets test-cell-targets test-scan-sim test-xprop test-hold-cells test-offset-evidence test-check-views \
  test-leakage test-spare-reach test-latency-bench test-check-clock-trunks $(if $(GRADE),test-grade-bench)
	@echo "every target check rejects its bad input"

test-clock-targets:
	@mkdir -p $(TARGET_TESTS)
	@if $(MAKE) --no-print-directory clock-targets CLOCK_OFFSETS=tests/cases/clock_targets/offsets.tsv \
	    TARGETS_DIR=$(TARGET_TESTS)/clock > $(TARGET_TESTS)/clock.log 2>&1; then \
	  echo "clock_targets.tcl passed tests/cases/clock_targets"; exit 1; \
	fi
	@grep -q "^FAIL offset u_store.u_bank0_lo.u_mem/clk listed 120 ps" $(TARGET_TESTS)/clock/clock_targets.log

test-cell-targets:
	@mkdir -p $(TARGET_TESTS)
	@if python3 scripts/cell_targets.py --def tests/cases/cell_targets/layout.def --floorplan-def tests/cases/cell_targets/layout.def \
	    --lef $(TARGET_LEFS) > $(TARGET_TESTS)/cell.log 2>&1; then \
	  echo "cell_targets.py passed tests/cases/cell_targets/layout.def"; exit 1; \
	fi
	@grep -q "^FAIL hold buffers take" $(TARGET_TESTS)/cell.log
	@grep -q "^FAIL SLVT cells are" $(TARGET_TESTS)/cell.log
	@grep -q "^FAIL utilization at the floorplan" $(TARGET_TESTS)/cell.log
	@grep -q "^FAIL outline ratio" $(TARGET_TESTS)/cell.log
	@if python3 scripts/cell_targets.py --def tests/cases/cell_targets/unrepaired.def --floorplan-def tests/cases/cell_targets/layout.def \
	    --lef $(TARGET_LEFS) > $(TARGET_TESTS)/cell_unrepaired.log 2>&1; then \
	  echo "cell_targets.py passed tests/cases/cell_targets/unrepaired.def"; exit 1; \
	fi
	@grep -q "no hold buffer found" $(TARGET_TESTS)/cell_unrepaired.log

# a copy of the netlist with chain 3 cut at its last flop
test-scan-sim: $(SCAN_DIR)/cells.v
	@test -f $(SCAN_NETLIST) || { echo "FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --chain 3 -o $(SCAN_DIR)/broken/netlist.v
	@if $(call scan_sim,$(SCAN_DIR)/broken/netlist.v,$(SCAN_DIR)/broken); then \
	  echo "the scan shift passed a netlist with a cut chain"; exit 1; \
	fi
	@grep -q "^FAIL chain 3:" $(SCAN_DIR)/broken/scan.log

# a copy of the egress with the reset of flit_valid removed
test-xprop:
	@mkdir -p $(TARGET_TESTS)/xprop
	python3 tests/xprop/drop_reset.py --list $(RTL_LIST) --file rtl/rtx_egress.sv --register flit_valid -o $(TARGET_TESTS)/xprop
	@if $(MAKE) --no-print-directory xprop XPROP_LIST=$(TARGET_TESTS)/xprop/files.f TARGETS_DIR=$(TARGET_TESTS)/xprop \
	    > $(TARGET_TESTS)/xprop.log 2>&1; then \
	  echo "the four-state run passed an egress without the reset of flit_valid"; exit 1; \
	fi
	@grep -q "^FAIL flit_valid unknown" $(TARGET_TESTS)/xprop/xprop.log

.PHONY: clock-targets clock-corners cell-targets scan-sim xprop targets test-targets test-clock-targets test-cell-targets test-scan-sim test-xprop
