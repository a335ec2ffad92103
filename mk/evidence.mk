# inputs from the flow
EVIDENCE_DB ?= $(ROUTED_DB)
EVIDENCE_SPEF ?= $(FLOW_DIR)/final.spef
EVIDENCE_OFFSETS ?= $(OFFSETS_FILE)
EVIDENCE_DIR ?= $(FLOW_DIR)/reports
EVIDENCE_LOG ?= $(FLOW_DIR)/logs/offset_evidence.log

# macros of the level, master and count
# The derivative's store has two depth halves of each bank half, so eight 256x128 SRAMs.
EVIDENCE_STORE_MACROS = $(if $(filter lr,$(LEVEL)),8,4)
EVIDENCE_MACROS ?= fakeram_256x128 $(EVIDENCE_STORE_MACROS) fakeram_256x64 2 fakeregfile_64x64 4
EVIDENCE_SRAMS = $(shell echo '$(EVIDENCE_MACROS)' | awk '{for (i = 1; i < NF; i += 2) if ($$i ~ /^fakeram_/) count += $$(i + 1); print count + 0}')

offset-evidence: export EVIDENCE_DB := $(EVIDENCE_DB)
offset-evidence: export EVIDENCE_SPEF := $(EVIDENCE_SPEF)
offset-evidence: export EVIDENCE_OFFSETS := $(EVIDENCE_OFFSETS)
offset-evidence: export EVIDENCE_DIR := $(EVIDENCE_DIR)
offset-evidence: export EVIDENCE_MACROS := $(EVIDENCE_MACROS)
offset-evidence:
	$(call run_stage,scripts/offset_evidence.tcl,$(EVIDENCE_LOG))
	@grep "^parasitics\|^macro clock pins\|port buffer\|^wrote" $(EVIDENCE_LOG)
	@grep -v "^#" $(EVIDENCE_DIR)/offset_evidence.tsv | column -t -s "$$(printf '\t')"

# an offset list that names a pin of no macro, parasitics that are not there, a margin that no
# read path meets and the other level's store, and on the derivative a pin listed twice
EVIDENCE_TESTS = $(BUILD)/tests/offset_evidence

test-offset-evidence:
	@rm -rf $(EVIDENCE_TESTS) && mkdir -p $(EVIDENCE_TESTS)
	@if $(MAKE) --no-print-directory offset-evidence EVIDENCE_OFFSETS=tests/cases/offset_evidence/offsets.tsv \
	    EVIDENCE_DIR=$(EVIDENCE_TESTS)/pin EVIDENCE_LOG=$(EVIDENCE_TESTS)/pin.log > $(EVIDENCE_TESTS)/pin.out 2>&1; then \
	  echo "offset_evidence.tcl passed tests/cases/offset_evidence/offsets.tsv"; exit 1; \
	fi
	@grep -q "^FAIL tests/cases/offset_evidence/offsets.tsv:3: u_store.u_bank2_lo.u_mem/clk is no macro clock pin of clk_core" $(EVIDENCE_TESTS)/pin.log
	@if $(MAKE) --no-print-directory offset-evidence EVIDENCE_SPEF=tests/cases/offset_evidence/missing.spef \
	    EVIDENCE_DIR=$(EVIDENCE_TESTS)/spef EVIDENCE_LOG=$(EVIDENCE_TESTS)/spef.log > $(EVIDENCE_TESTS)/spef.out 2>&1; then \
	  echo "offset_evidence.tcl passed a database without parasitics"; exit 1; \
	fi
	@grep -q "^FAIL no parasitics: EVIDENCE_SPEF is 'tests/cases/offset_evidence/missing.spef'" $(EVIDENCE_TESTS)/spef.log
	@test ! -e $(EVIDENCE_TESTS)/pin/offset_evidence.tsv
	@if $(MAKE) --no-print-directory offset-evidence OFFSET_MIN_SLACK=1000 \
	    EVIDENCE_DIR=$(EVIDENCE_TESTS)/margin EVIDENCE_LOG=$(EVIDENCE_TESTS)/margin.log > $(EVIDENCE_TESTS)/margin.out 2>&1; then \
	  echo "offset_evidence.tcl passed SRAM read paths that miss OFFSET_MIN_SLACK"; exit 1; \
	fi
	@test $$(grep -c "^FAIL u_.*/clk needs an early offset and the offset list has none" $(EVIDENCE_TESTS)/margin.log) -eq $(EVIDENCE_SRAMS)
	@if $(MAKE) --no-print-directory offset-evidence EVIDENCE_MACROS="$(EVIDENCE_OTHER_MACROS)" \
	    EVIDENCE_DIR=$(EVIDENCE_TESTS)/macros EVIDENCE_LOG=$(EVIDENCE_TESTS)/macros.log > $(EVIDENCE_TESTS)/macros.out 2>&1; then \
	  echo "offset_evidence.tcl passed the macro counts of the other level"; exit 1; \
	fi
	@grep -q "^FAIL $(EVIDENCE_STORE_MACROS) instances of fakeram_256x128 found, $(EVIDENCE_OTHER_STORE) expected" $(EVIDENCE_TESTS)/macros.log
	@test -z "$(filter lr,$(LEVEL))" || ! $(MAKE) --no-print-directory offset-evidence EVIDENCE_OFFSETS=$(EVIDENCE_TWICE) \
	  EVIDENCE_DIR=$(EVIDENCE_TESTS)/twice EVIDENCE_LOG=$(EVIDENCE_TESTS)/twice.log > $(EVIDENCE_TESTS)/twice.out 2>&1 \
	  || { echo "offset_evidence.tcl passed $(EVIDENCE_TWICE)"; exit 1; }
	@test -z "$(filter lr,$(LEVEL))" || grep -q "^FAIL $(EVIDENCE_TWICE):4: u_store.g_upper.u_bank1_hi.u_mem/clk is listed twice" $(EVIDENCE_TESTS)/twice.log
	@echo "offset_evidence.tcl rejects its bad inputs on $(DESIGN_TOP)"

# the store macros of the other level
EVIDENCE_OTHER_STORE = $(if $(filter lr,$(LEVEL)),4,8)
EVIDENCE_OTHER_MACROS = fakeram_256x128 $(EVIDENCE_OTHER_STORE) fakeram_256x64 2 fakeregfile_64x64 4

# on the derivative, an upper-depth store macro listed twice, which is read as an SRAM clock pin first
EVIDENCE_TWICE = tests/cases/offset_evidence_lr/offsets.tsv

.PHONY: offset-evidence test-offset-evidence
