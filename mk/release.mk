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
