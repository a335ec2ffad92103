# each grade must give release 1.2's final DEF again, byte for byte; releases 1.0 and 1.1 are built
# from their own commits
RELEASE = 1.2
RELEASE_DEF_SHA256 = runs/release_1_2$(if $(GRADE),_$(GRADE))_final_def.sha256

define compare_release_def
	@expected=$$(grep -v '^#' $(RELEASE_DEF_SHA256)); \
	found=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ -n "$$expected" ] && [ "$$found" = "$$expected" ]; then \
	  echo "PASS $(1) is release $(RELEASE)'s final DEF ($$found)"; \
	else \
	  echo "FAIL $(1) has sha256 $$found, release $(RELEASE)'s final DEF has $$expected"; exit 1; \
	fi
endef

check-release-def: $(FLOW_DIR)/final.def $(RELEASE_DEF_SHA256)
	$(call compare_release_def,$<)

test-check-release-def:
	@mkdir -p $(BUILD)/tests
	@if $(MAKE) --no-print-directory check-release-def-of RELEASE_DEF_INPUT=tests/cases/release_def/other.def \
	    > $(BUILD)/tests/release_def.log 2>&1; then \
	  echo "the release DEF check passed tests/cases/release_def/other.def"; exit 1; \
	fi
	@grep -q "^FAIL tests/cases/release_def/other.def has sha256" $(BUILD)/tests/release_def.log
	@echo "the release DEF check rejects tests/cases/release_def/other.def"

check-release-def-of:
	$(call compare_release_def,$(RELEASE_DEF_INPUT))

.PHONY: check-release-def test-check-release-def check-release-def-of

# A release run starts with the locked limits beside its clone, so that sign-off judges lock in the
# same run. Sign-off gives lock as not applicable where they are missing, and the release bars pass
# that, so this check asks for a pass.
RELEASE_LOCK_ROOT ?= .
RELEASE_LOCK_LOG = $(abspath $(BUILD))/release/lock$(if $(filter .,$(RELEASE_LOCK_ROOT)),,_$(notdir $(RELEASE_LOCK_ROOT))).log

check-release-lock:
	@mkdir -p $(BUILD)/release
	@cd $(RELEASE_LOCK_ROOT) && { signoff lock > $(RELEASE_LOCK_LOG) 2>&1; echo "exit $$?" >> $(RELEASE_LOCK_LOG); }
	@if grep -q "^LOCK PASS" $(RELEASE_LOCK_LOG) && grep -q "^exit 0" $(RELEASE_LOCK_LOG); then \
	  echo "PASS lock in $(RELEASE_LOCK_ROOT): $$(grep -m 1 '^pass files' $(RELEASE_LOCK_LOG))"; \
	else \
	  grep -v "^exit" $(RELEASE_LOCK_LOG); \
	  echo "FAIL lock in $(RELEASE_LOCK_ROOT) did not pass, so a release run there would not judge it"; exit 1; \
	fi

# a folder without the locked limits beside it must fail the check
test-check-release-lock:
	@rm -rf $(BUILD)/tests/release_lock && mkdir -p $(BUILD)/tests/release_lock/project
	@if $(MAKE) --no-print-directory check-release-lock RELEASE_LOCK_ROOT=$(BUILD)/tests/release_lock/project \
	    > $(BUILD)/tests/release_lock/check.log 2>&1; then \
	  echo "the release lock check passed a folder without the locked limits beside it"; exit 1; \
	fi
	@grep -q "^LOCK N/A" $(BUILD)/tests/release_lock/check.log && grep -q "^FAIL lock in .*release_lock/project did not pass" $(BUILD)/tests/release_lock/check.log \
	  || { cat $(BUILD)/tests/release_lock/check.log; exit 1; }
	@echo "the release lock check rejects $(BUILD)/tests/release_lock/project, which has no locked limits beside it"

.PHONY: check-release-lock test-check-release-lock

# each released level proved equal to the released RTL: the grade's routed netlist against the RTL of
# the release commit, and its ECO revision's netlist against that RTL with the ECO's own patch of the
# same commit
RELEASED_COMMIT = d82bb8d
RELEASED_DIR = $(abspath $(shell readlink -f $(BUILD)))/released
RELEASED_ECO = id_revision_metal

$(RELEASED_DIR)/src/extracted:
	rm -rf $(RELEASED_DIR)/src $(RELEASED_DIR)/eco_src && mkdir -p $(RELEASED_DIR)/src
	git archive $(RELEASED_COMMIT) rtl eco | tar -x -C $(RELEASED_DIR)/src
	cp -r $(RELEASED_DIR)/src $(RELEASED_DIR)/eco_src
	patch -d $(RELEASED_DIR)/eco_src -p1 --no-backup-if-mismatch -s < $(RELEASED_DIR)/src/eco/$(RELEASED_ECO)/rtl.patch
	touch $@

released-equivalence: $(RELEASED_DIR)/src/extracted
	@test -f $(FLOW_DIR)/final.v && test -f $(BUILD)/eco/$(RELEASED_ECO)/flow/equivalence.v \
	  || { echo "FAIL no routed netlist of the grade or of its ECO revision"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory equivalence-of EQUIV_OF_NETLIST=$(FLOW_DIR)/final.v EQUIV_OF_ROOT=$(RELEASED_DIR)/src \
	  EQUIV_OF_DIR=$(RELEASED_DIR)/base EQUIV_OF_HINTS=$(BUILD)/synth/stages || status=1; \
	$(MAKE) --no-print-directory equivalence-of EQUIV_OF_NETLIST=$(BUILD)/eco/$(RELEASED_ECO)/flow/equivalence.v \
	  EQUIV_OF_ROOT=$(RELEASED_DIR)/eco_src EQUIV_OF_DIR=$(RELEASED_DIR)/eco EQUIV_OF_HINTS=$(BUILD)/eco/$(RELEASED_ECO)/synth/stages || status=1; \
	exit $$status

test-released-equivalence: $(RELEASED_DIR)/src/extracted
	$(MAKE) --no-print-directory equivalence-fault-of EQUIV_OF_NETLIST=$(FLOW_DIR)/final.v EQUIV_OF_ROOT=$(RELEASED_DIR)/src \
	  EQUIV_OF_DIR=$(RELEASED_DIR)/base_fault EQUIV_OF_HINTS=$(BUILD)/synth/stages

.PHONY: released-equivalence test-released-equivalence
