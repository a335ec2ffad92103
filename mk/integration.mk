# port figures of the integration notes, read from the hand-off's functional models
INTEGRATION_TESTS = $(BUILD)/tests/integration

integration-figures:
	python3 scripts/integration_figures.py --handoff $(HANDOFF_DIR) --top $(DESIGN_TOP) --sdc $(SDC_FUNC)

# ring arcs and a ring pin missing at FF, and a hand-off without func models
test-integration-figures:
	@mkdir -p $(INTEGRATION_TESTS)
	@if python3 scripts/integration_figures.py --handoff tests/cases/integration_figures --top block --sdc $(SDC_FUNC) \
	    --groups ring > $(INTEGRATION_TESTS)/ring.log 2>&1; then \
	  echo "integration_figures.py passed tests/cases/integration_figures"; exit 1; \
	fi
	@grep -q "^FAIL block_func_FF.lib: ring_out_valid has 0 early clock-to-output tables" $(INTEGRATION_TESTS)/ring.log
	@grep -q "^FAIL block_func_FF.lib: ring_in_valid has 0 hold_rising tables" $(INTEGRATION_TESTS)/ring.log
	@grep -q "^FAIL block_func_FF.lib: ring input ring_in_data\[0\] has no arc" $(INTEGRATION_TESTS)/ring.log
	@grep -q "^FAIL block_func_SS.lib: no ring input ring_in_data\[0\]" $(INTEGRATION_TESTS)/ring.log
	@! grep -q "^FIGURE" $(INTEGRATION_TESTS)/ring.log || { echo "integration_figures.py gave figures of a failed model"; exit 1; }
	@if python3 scripts/integration_figures.py --handoff tests/cases/bad_views --top block --sdc $(SDC_FUNC) \
	    > $(INTEGRATION_TESTS)/no_model.log 2>&1; then \
	  echo "integration_figures.py passed tests/cases/bad_views, which has no func models"; exit 1; \
	fi
	@grep -q "^FAIL cannot read tests/cases/bad_views/block_func_SS.lib" $(INTEGRATION_TESTS)/no_model.log
	@echo "integration_figures.py rejects tests/cases/integration_figures and tests/cases/bad_views"

.PHONY: integration-figures test-integration-figures
