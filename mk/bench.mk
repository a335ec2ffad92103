# the level's bench: the locked bench files with tb/bench.patch, in a copy beside the RTL, and the design
# description that sign-off reads, written from the level's own (design.json, the grade's or the
# derivative's) with its files in the copy
BENCH_PATCH = tb/bench.patch
BENCH_DIR = $(BUILD)/bench
BENCH_SRC = $(BENCH_DIR)/src
BENCH_DESIGN = $(BENCH_DIR)/design.json
BENCH_SOURCE_DESIGN = $(if $(LEVEL),design_$(LEVEL).json,$(if $(GRADE),signoff/grades/$(GRADE).design.json,design.json))
bench_source_field = $(shell python3 -c 'import json; bench = json.load(open("$(BENCH_SOURCE_DESIGN)"))["bench"]; print($(1))')
BENCH_SOURCE_FILES := $(call bench_source_field," ".join(bench["files"]))
BENCH_FILES = $(addprefix $(BENCH_SRC)/,$(BENCH_SOURCE_FILES))
BENCH_TOP := $(call bench_source_field,bench["top"])
BENCH_RTL_FILES = $(addprefix $(BENCH_SRC)/,$(RTL_FILES))

$(BENCH_DESIGN): $(BENCH_PATCH) $(RTL_LIST) $(RTL_FILES) $(RTL_INCLUDES) $(BENCH_SOURCE_FILES) $(BENCH_SOURCE_DESIGN) scripts/eco_design.py
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	cp -r rtl tb $(BENCH_SRC)/
	patch -p1 -s -d $(BENCH_SRC) < $(BENCH_PATCH)
	python3 scripts/eco_design.py design --design $(BENCH_SOURCE_DESIGN) --sources $(abspath $(BENCH_SRC)) --patched-includes -o $@

bench-design: $(BENCH_DESIGN)

# Bench mutants: a patch of rtl/ and the bench run that must fail with it, one a line. The mends list
# (tests/cases/mends) holds each mend of release 1.5 taken back, whose test must fail without it; the
# survivors list (tests/cases/mutants) holds survivors of sign-off's mutant draw that a bench test
# answers. The mutant is applied to a copy of the RTL, and a run that passes, or fails with no error of
# the bench's own, fails the target.
BENCH_MENDS = tests/cases/mends/mends$(if $(LEVEL),_$(LEVEL)).txt
BENCH_SURVIVORS = tests/cases/mutants/survivors$(if $(LEVEL),_$(LEVEL)).txt
BENCH_MUTANT_DIR = $(BENCH_DIR)/mutants
BENCH_RUN_PERIOD = $(if $(BENCH_PERIOD_NS),+period_ns=$(BENCH_PERIOD_NS))

# $(1) the list, $(2) what the target reports
define bench_mutants
	@test -f $(1) || { echo "FAIL no mutant list $(1)"; exit 1; }
	@grep -v '^#' $(1) | { status=0; number=0; \
	while read -r patch run; do \
	  test -n "$$patch" || continue; \
	  number=$$((number + 1)); run="$$run $(BENCH_RUN_PERIOD)"; \
	  dir=$(BENCH_MUTANT_DIR)/$$(basename $$patch .patch); \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/; \
	  if ! patch -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    cat $$dir/patch.log; echo "FAIL $$patch does not apply to the RTL"; status=1; continue; \
	  fi; \
	  printf '%s\n' +incdir+$$dir/rtl $(addprefix $$dir/,$(RTL_FILES)) > $$dir/mutant.f; \
	  if ! $(call bench_build,$$dir/mutant.f rtl/models.f,$(BENCH_FILES),$(BENCH_TOP),$$dir/bench) > $$dir/build.log 2>&1; then \
	    tail -20 $$dir/build.log; echo "FAIL the bench did not build with $$patch"; status=1; continue; \
	  fi; \
	  if $$dir/bench/V$(BENCH_TOP) $$run > $$dir/run.log 2>&1; then \
	    echo "FAIL bench $$run passed with $$patch"; status=1; \
	  elif ! grep -q -e "^BENCH FAIL" -e "\] ERROR " $$dir/run.log; then \
	    tail -20 $$dir/run.log; echo "FAIL bench $$run: no error of the bench with $$patch"; status=1; \
	  else \
	    echo "bench $$run fails with $$patch: $$(grep -m1 "\] ERROR " $$dir/run.log)"; \
	  fi; \
	done; test $$number -gt 0 || { echo "FAIL no mutant in $(1)"; status=1; }; \
	test $$status -eq 0 && echo "every $(2) of $(1) fails its run"; exit $$status; }
endef

bench-mends: $(BENCH_DESIGN) rtl/models.f tools/sim.mk
	$(call bench_mutants,$(BENCH_MENDS),mend taken back)

bench-mutants: $(BENCH_DESIGN) rtl/models.f tools/sim.mk
	$(call bench_mutants,$(BENCH_SURVIVORS),survivor)

# a list whose mutant leaves the run passing must fail the target
test-bench-mutants: $(BENCH_DESIGN) rtl/models.f tools/sim.mk
	@if $(MAKE) --no-print-directory bench-mutants BENCH_SURVIVORS=tests/cases/eco_mutants/comment_only.txt \
	    > $(BENCH_DIR)/comment_only.log 2>&1; then \
	  echo "bench-mutants passed tests/cases/eco_mutants/comment_only.txt"; exit 1; \
	fi
	@grep -q "^FAIL bench .* passed with tests/cases/eco_mutants/comment_only.patch" $(BENCH_DIR)/comment_only.log \
	  || { tail -20 $(BENCH_DIR)/comment_only.log; echo "bench-mutants failed tests/cases/eco_mutants/comment_only.txt for another reason"; exit 1; }
	@echo "bench-mutants rejects a mutant that leaves its run passing"

.PHONY: bench-design bench-mends bench-mutants test-bench-mutants
