# every grade's abstract must carry the pins and size of release 1.0, so it drops into the NIC top in its place
REFERENCE_LEF ?= $(RELEASED_FLOORPLAN)/pins.lef
PIN_TESTS = $(BUILD)/tests/pins

check-pins:
	python3 scripts/compare_lef_pins.py --reference $(REFERENCE_LEF) --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef --macro $(DESIGN_TOP)

# one pin moved, one on another layer, one missing
test-check-pins:
	@mkdir -p $(PIN_TESTS)
	@python3 scripts/compare_lef_pins.py --reference tests/cases/bad_pins/reference.lef --lef tests/cases/bad_pins/reference.lef \
	  > $(PIN_TESTS)/same.log 2>&1 || { cat $(PIN_TESTS)/same.log; echo "compare_lef_pins.py failed a LEF against itself"; exit 1; }
	@if python3 scripts/compare_lef_pins.py --reference tests/cases/bad_pins/reference.lef --lef tests/cases/bad_pins/block.lef \
	    > $(PIN_TESTS)/bad_pins.log 2>&1; then \
	  echo "compare_lef_pins.py passed tests/cases/bad_pins"; exit 1; \
	fi
	@grep -q "^FAIL pin ack_data\[0\] shape moved or resized on M4" $(PIN_TESTS)/bad_pins.log
	@grep -q "^FAIL pin ack_data\[11\] RECT .* is on M4, reference on M6" $(PIN_TESTS)/bad_pins.log
	@grep -q "^FAIL pin cpl_data\[0\] missing" $(PIN_TESTS)/bad_pins.log
	@test $$(grep -c "^FAIL" $(PIN_TESTS)/bad_pins.log) -eq 3 || { cat $(PIN_TESTS)/bad_pins.log; exit 1; }
	@echo "compare_lef_pins.py rejects tests/cases/bad_pins"

.PHONY: check-pins test-check-pins
