# leakage at TT of the routed layout, by threshold voltage and macros apart
LEAKAGE_DB ?= $(ROUTED_DB)
LEAKAGE_VTS ?= $(sort $(LAYOUT_VTS) $(CLOCK_VT))
LEAKAGE_REPORT ?= $(FLOW_DIR)/reports/leakage_TT.rpt
LEAKAGE_TESTS = $(BUILD)/tests/leakage

# $(1) database, $(2) threshold voltages, $(3) report, $(4) log
run_leakage = LEAKAGE_DB=$(1) LEAKAGE_VTS="$(2)" LEAKAGE_REPORT=$(3) LEAKAGE_SDC=$(SDC_FUNC) \
  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(4) scripts/leakage.tcl > /dev/null 2>&1

leakage:
	@test -f $(LEAKAGE_DB) || { echo "FAIL no routed database $(LEAKAGE_DB)"; exit 1; }
	@mkdir -p $(dir $(LEAKAGE_REPORT)) $(FLOW_DIR)/logs
	$(call run_leakage,$(LEAKAGE_DB),$(LEAKAGE_VTS),$(LEAKAGE_REPORT),$(FLOW_DIR)/logs/leakage_TT.log) \
	  || { grep -v "^read " $(FLOW_DIR)/logs/leakage_TT.log | tail -20; exit 1; }
	@cat $(LEAKAGE_REPORT)

# a database that does not exist, and the layout read without the clock tree's threshold voltage
test-leakage:
	@mkdir -p $(LEAKAGE_TESTS)
	@if $(call run_leakage,$(LEAKAGE_TESTS)/missing.odb,$(LEAKAGE_VTS),$(LEAKAGE_TESTS)/missing.rpt,$(LEAKAGE_TESTS)/missing.log); then \
	  echo "leakage.tcl passed a database that does not exist"; exit 1; \
	fi
	@grep -q "^FAIL no routed database $(LEAKAGE_TESTS)/missing.odb" $(LEAKAGE_TESTS)/missing.log
	@test -f $(LEAKAGE_DB) || { echo "FAIL no routed database $(LEAKAGE_DB)"; exit 1; }
	@if $(call run_leakage,$(LEAKAGE_DB),$(filter-out $(CLOCK_VT),$(LEAKAGE_VTS)),$(LEAKAGE_TESTS)/no_clock_vt.rpt,$(LEAKAGE_TESTS)/no_clock_vt.log); then \
	  echo "leakage.tcl passed $(LEAKAGE_DB) read without the $(CLOCK_VT) libraries"; exit 1; \
	fi
	@grep -q "^FAIL [0-9]* cells have no Liberty at TT" $(LEAKAGE_TESTS)/no_clock_vt.log
	@echo "leakage.tcl rejects both bad inputs"

.PHONY: leakage test-leakage
