# every grade's abstract must carry the pins and size of release 1.0, so it drops into the NIC top in its place
# The derivative keeps the pins of its first layout, which its integration notes give.
REFERENCE_LEF ?= $(if $(filter lr,$(LEVEL)),runs/lr_first_pass_pins.lef,$(RELEASED_FLOORPLAN)/pins.lef)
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
	@test -z "$(filter lr,$(LEVEL))" || $(MAKE) --no-print-directory test-check-pins-lr

# the derivative's reference with its last scan output dropped and its last scan input moved by a track
test-check-pins-lr:
	@mkdir -p $(PIN_TESTS)
	python3 tests/cases/bad_pins_lr/move_pins.py --lef $(REFERENCE_LEF) --drop 'scan_out[21]' --move 'scan_in[21]' --step 0.144 \
	  -o $(PIN_TESTS)/moved_lr.lef
	@if python3 scripts/compare_lef_pins.py --reference $(REFERENCE_LEF) --lef $(PIN_TESTS)/moved_lr.lef --macro $(DESIGN_TOP) \
	    > $(PIN_TESTS)/moved_lr.log 2>&1; then \
	  echo "compare_lef_pins.py passed $(PIN_TESTS)/moved_lr.lef"; exit 1; \
	fi
	@grep -q "^FAIL pin scan_out\[21\] missing" $(PIN_TESTS)/moved_lr.log
	@grep -q "^FAIL pin scan_in\[21\] shape moved or resized on M7" $(PIN_TESTS)/moved_lr.log
	@test $$(grep -c "^FAIL" $(PIN_TESTS)/moved_lr.log) -eq 2 || { cat $(PIN_TESTS)/moved_lr.log; exit 1; }
	@echo "compare_lef_pins.py rejects the derivative's pins with one dropped and one moved"

.PHONY: check-pins test-check-pins test-check-pins-lr
