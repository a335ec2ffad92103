# the trunk rule of the routed layout against the level's trunk layers
TECH_LEF_FILE = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

check-clock-trunks: $(FLOW_DIR)/final.def
	python3 scripts/check_clock_trunks.py --def $< --tech-lef $(TECH_LEF_FILE) --clock-layers $(CLOCK_LAYERS)

# a rule drawn on M5 and M6 must fail for trunks on M6 and M7, as the derivative had it, and a missing
# layout must fail
CLOCK_TRUNK_TESTS = $(BUILD)/tests/clock_trunks

test-check-clock-trunks:
	@mkdir -p $(CLOCK_TRUNK_TESTS)
	@if python3 scripts/check_clock_trunks.py --def tests/cases/clock_trunks/rule_m5_m6.def --tech-lef $(TECH_LEF_FILE) \
	    --clock-layers M6-M7 > $(CLOCK_TRUNK_TESTS)/rule_m5_m6.log 2>&1; then \
	  echo "check_clock_trunks.py passed tests/cases/clock_trunks/rule_m5_m6.def"; exit 1; \
	fi
	@grep -q "^FAIL clock_trunk width on M7 is 32, twice the default is 64" $(CLOCK_TRUNK_TESTS)/rule_m5_m6.log \
	  && grep -q "^FAIL clock_trunk spacing on M7 is the default" $(CLOCK_TRUNK_TESTS)/rule_m5_m6.log \
	  || { cat $(CLOCK_TRUNK_TESTS)/rule_m5_m6.log; echo "check_clock_trunks.py failed rule_m5_m6.def for another reason"; exit 1; }
	@if python3 scripts/check_clock_trunks.py --def $(CLOCK_TRUNK_TESTS)/none.def --tech-lef $(TECH_LEF_FILE) \
	    --clock-layers M5-M6 > $(CLOCK_TRUNK_TESTS)/missing.log 2>&1; then \
	  echo "check_clock_trunks.py passed without a DEF"; exit 1; \
	fi
	@python3 scripts/check_clock_trunks.py --def tests/cases/clock_trunks/rule_m5_m6.def --tech-lef $(TECH_LEF_FILE) \
	  --clock-layers M5-M6 > $(CLOCK_TRUNK_TESTS)/rule_m5_m6_base.log 2>&1 \
	  || { cat $(CLOCK_TRUNK_TESTS)/rule_m5_m6_base.log; echo "check_clock_trunks.py refused the rule on its own layers"; exit 1; }
	@echo "the trunk rule check rejects a rule short of the trunk layers and a missing layout"

.PHONY: check-clock-trunks test-check-clock-trunks
