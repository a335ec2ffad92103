# checks of every landing, as .ci/run calls them through make ci
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml
SIGNOFF_GRADE = $(if $(GRADE),-D grade=$(GRADE))
SIGNOFF_FLAGS ?=
# CI runs the base and the long-reach derivative side by side, each on about half the cores
CI_CORES ?= 7
SIGNOFF_CORES ?= 12

ci-model-tests:
	python3 -m pytest -q tests/test_model.py

unit:
	BUILD_DIR=$(BUILD)/unit/ack sh tests/unit/ack/run.sh
	BUILD_DIR=$(BUILD)/unit/fwd sh tests/unit/fwd/run.sh
	BUILD_DIR=$(BUILD)/unit/infra sh tests/unit/infra/run.sh

# the slot allocator's unit test must fail on the pair-free mutant, at the ports and not only on an assertion
UNIT_MUTANT = tests/cases/mutants/slot_alloc_pair_free.patch
UNIT_MUTANT_DIR = $(BUILD)/tests/unit_mutant

test-unit-mutants: $(UNIT_MUTANT)
	rm -rf $(UNIT_MUTANT_DIR) && mkdir -p $(UNIT_MUTANT_DIR)
	cp -r rtl $(UNIT_MUTANT_DIR)/
	patch -d $(UNIT_MUTANT_DIR) -p1 --no-backup-if-mismatch -s < $(UNIT_MUTANT)
	@if RTL_DIR=$(UNIT_MUTANT_DIR)/rtl BUILD_DIR=$(UNIT_MUTANT_DIR) sh tests/unit/fwd/slot_alloc.sh > $(UNIT_MUTANT_DIR).log 2>&1; then \
	  echo "the slot allocator's unit test passed $(UNIT_MUTANT)"; exit 1; \
	fi
	@grep -q "^ERROR cycle [0-9]*: slot [0-9]* granted while held" $(UNIT_MUTANT_DIR).log \
	  && grep -q "^ERROR cycle [0-9]*: refill gave" $(UNIT_MUTANT_DIR).log \
	  || { echo "the slot allocator's unit test failed $(UNIT_MUTANT) for another reason"; tail -20 $(UNIT_MUTANT_DIR).log; exit 1; }
	@echo "the slot allocator's unit test rejects $(UNIT_MUTANT): $$(grep -c '^ERROR' $(UNIT_MUTANT_DIR).log) port errors"

ci-function: $(BENCH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

ci-early: place $(BENCH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE) -j $(CI_CORES) --early $(FLOW_DIR)/8_detail_place.def --out $(BUILD)/signoff/ci_early

CI_BASE = ci-model-tests unit test-unit-mutants test-checks test-cell-targets test-xprop test-hold-cells test-check-views test-compare-views \
  test-check-pins test-check-clock-trunks test-integration-figures test-check-release-lock test-pictures test-gds-repeat \
  test-gds-merge-log test-grade-design test-admission test-admission-recount test-spare-reach ci-flow check-floorplan ci-early ci-function

ci:
	$(MAKE) --no-print-directory -j 2 ci-base ci-lr

ci-base:
	$(MAKE) --no-print-directory -j 1 $(CI_BASE)

# the long-reach derivative: its flow through placement with the proof of that netlist, the floorplan
# check, its early sign-off and its bench runs with coverage and mutants
ci-lr:
	$(MAKE) --no-print-directory -j 1 LEVEL=lr ci-flow check-floorplan ci-early ci-lr-function

ci-lr-function: $(BENCH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

.PHONY: ci ci-base ci-model-tests unit test-unit-mutants ci-function ci-early ci-lr ci-lr-function

# the whole sign-off of a level: every stage from the committed files to GDS and the hand-off views,
# the sign-off command, and the project's own checks of the targets that it does not measure, of the
# mends of release 1.5 and of the mutant survivors that a bench test answers; every part runs, and the
# target fails if any part failed; SIGNOFF_FLAGS=--release applies the release bars
signoff:
	$(MAKE) gds handoff final-report grade-files bench-design
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) targets test-targets || status=1; \
	$(MAKE) bench-mends bench-mutants test-bench-mutants || status=1; \
	$(MAKE) test-admission test-admission-recount || status=1; \
	exit $$status

.PHONY: signoff
