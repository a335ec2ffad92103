# functional constraints as the timer writes them back from the routed database, against those of
# commit 79e6997, the last in which each level had a functional SDC of its own
SDC_REFERENCE_COMMIT = 79e6997
SDC_REFERENCE = constraints/borkum_rtx$(if $(LEVEL),_$(LEVEL))_func.sdc
SDC_UNDER_TEST ?= $(sort $(SDC_FUNC) $(SDC_REFERENCE))
SDC_COMPARE_DB ?= $(ROUTED_DB)
SDC_COMPARE_DIR = $(BUILD)/sdc_compare

# $(1) is the constraints, $(2) the written file without its .sdc
# The router exits 0 after an error in its script, so only a written file counts.
define write_back_sdc
rm -f $(2).sdc; \
	SDC_DATABASE=$(SDC_COMPARE_DB) SDC_READ=$(1) SDC_WRITTEN=$(2).sdc \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(2).log scripts/sdc_written.tcl > /dev/null 2>&1; \
	if [ ! -s $(2).sdc ] || grep -q "^Error" $(2).log; then \
	  grep "^Error" $(2).log; echo "FAIL $(1) was not written back"; exit 1; \
	fi
endef

check-sdc-unchanged:
	@test -f $(SDC_COMPARE_DB) || { echo "FAIL no routed database $(SDC_COMPARE_DB)"; exit 1; }
	@rm -rf $(SDC_COMPARE_DIR) && mkdir -p $(SDC_COMPARE_DIR)/reference $(SDC_COMPARE_DIR)/written
	@git show $(SDC_REFERENCE_COMMIT):$(SDC_REFERENCE) > $(SDC_COMPARE_DIR)/reference/$(notdir $(SDC_REFERENCE)) \
	  || { echo "FAIL $(SDC_REFERENCE) is not in commit $(SDC_REFERENCE_COMMIT)"; exit 1; }
	@$(call write_back_sdc,$(SDC_COMPARE_DIR)/reference/$(notdir $(SDC_REFERENCE)),$(SDC_COMPARE_DIR)/reference/written)
	@for sdc in $(SDC_UNDER_TEST); do \
	  $(call write_back_sdc,$$sdc,$(SDC_COMPARE_DIR)/written/$$(basename $$sdc .sdc)); \
	done
	@python3 scripts/sdc_compare.py --reference $(SDC_COMPARE_DIR)/reference/written.sdc \
	  $(foreach sdc,$(SDC_UNDER_TEST),$(SDC_COMPARE_DIR)/written/$(notdir $(sdc)))

# a changed budget and a missing database must each fail the comparison
SDC_COMPARE_TESTS = $(BUILD)/tests/sdc_compare

test-check-sdc-unchanged:
	@mkdir -p $(SDC_COMPARE_TESTS)
	@if $(MAKE) --no-print-directory check-sdc-unchanged SDC_UNDER_TEST=tests/cases/sdc_changed/changed_func.sdc \
	    SDC_COMPARE_DIR=$(SDC_COMPARE_TESTS)/changed > $(SDC_COMPARE_TESTS)/changed.log 2>&1; then \
	  echo "the SDC comparison passed tests/cases/sdc_changed/changed_func.sdc"; exit 1; \
	fi
	@grep -q "^FAIL .*changed_func.sdc: 1 missing and 1 added against " $(SDC_COMPARE_TESTS)/changed.log \
	  && grep -q "^+ set_output_delay 3000.* \[get_ports {scan_out\[" $(SDC_COMPARE_TESTS)/changed.log \
	  || { cat $(SDC_COMPARE_TESTS)/changed.log; exit 1; }
	@if $(MAKE) --no-print-directory check-sdc-unchanged SDC_COMPARE_DB=$(SDC_COMPARE_TESTS)/none.odb \
	    SDC_COMPARE_DIR=$(SDC_COMPARE_TESTS)/missing > $(SDC_COMPARE_TESTS)/missing.log 2>&1; then \
	  echo "the SDC comparison passed without a routed database"; exit 1; \
	fi
	@grep -q "^FAIL no routed database .*none.odb" $(SDC_COMPARE_TESTS)/missing.log || { cat $(SDC_COMPARE_TESTS)/missing.log; exit 1; }
	@echo "the SDC comparison rejects tests/cases/sdc_changed/changed_func.sdc and a missing routed database"

.PHONY: check-sdc-unchanged test-check-sdc-unchanged
