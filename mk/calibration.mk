# wire and clock estimates before routing, fitted to the extraction of a routed layout
# CALIBRATION_SPEF is sign-off's extraction of that layout; its timing decides the release.
CALIBRATION_DB ?= $(ROUTED_DB)
CALIBRATION_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
CALIBRATION_REPORT ?= $(FLOW_DIR)/reports/wire_calibration.rpt
CALIBRATION_PATHS ?= 300
CALIBRATION_CLOCK_SCALES ?= 0.6 1.0
CALIBRATION_R_SCALES ?= 0.6 0.8 1.0
CALIBRATION_C_SCALES ?= 0.7 0.8 0.9 1.0

wire-calibration: export CALIBRATION_DB := $(CALIBRATION_DB)
wire-calibration: export CALIBRATION_SPEF := $(CALIBRATION_SPEF)
wire-calibration: export CALIBRATION_REPORT := $(CALIBRATION_REPORT)
wire-calibration: export CALIBRATION_PATHS := $(CALIBRATION_PATHS)
wire-calibration: export CALIBRATION_CLOCK_SCALES := $(CALIBRATION_CLOCK_SCALES)
wire-calibration: export CALIBRATION_R_SCALES := $(CALIBRATION_R_SCALES)
wire-calibration: export CALIBRATION_C_SCALES := $(CALIBRATION_C_SCALES)
wire-calibration:
	@test -f $(CALIBRATION_DB) || { echo "no routed database $(CALIBRATION_DB)"; exit 1; }
	@test -f $(CALIBRATION_SPEF) || { echo "no extraction $(CALIBRATION_SPEF)"; exit 1; }
	mkdir -p $(dir $(CALIBRATION_REPORT))
	$(call run_stage,scripts/wire_calibration.tcl,$(FLOW_DIR)/logs/wire_calibration.log)
	@cat $(CALIBRATION_REPORT)

.PHONY: wire-calibration

# both directions of the two one-cycle loops, on the extracted routed layout
LOOP_REPORT ?= $(FLOW_DIR)/reports/loops.rpt

loop-report: export LOOP_DB := $(ROUTED_DB)
loop-report: export LOOP_SPEF := $(FLOW_DIR)/final.spef
loop-report: export LOOP_REPORT := $(LOOP_REPORT)
loop-report: $(FLOW_DIR)/final.spef scripts/loop_report.tcl
	$(call run_stage,scripts/loop_report.tcl,$(FLOW_DIR)/logs/loop_report.log)
	@cat $(LOOP_REPORT)

.PHONY: loop-report
