# a speed grade's own files: its design description for sign-off, written from design.json
ifneq ($(GRADE),)
$(BUILD)/design.json: design.json scripts/grade_design.py flow/grades/$(GRADE).mk
	mkdir -p $(dir $@)
	python3 scripts/grade_design.py --period-ns $(shell python3 -c "print($(CLK_CORE_PERIOD) / 1000)") \
	  --bench-period-ns $(BENCH_PERIOD_NS) $(foreach run,$(BENCH_EXTRA_RUNS),--also-run "$(subst $(comma), ,$(run))") -o $@

grade-files: $(BUILD)/design.json
	@cmp -s $< signoff/grades/$(GRADE).design.json || { echo "signoff/grades/$(GRADE).design.json differs from $<"; exit 1; }
else
grade-files:
endif

.PHONY: grade-files

# the writer must refuse a further run without its own period, one faster than the grade's bench and
# one that repeats a run
GRADE_DESIGN_TESTS = $(BUILD)/tests/grade_design

test-grade-design:
	@mkdir -p $(GRADE_DESIGN_TESTS)
	@for run in "+test=workload +seed=1" "+test=workload +seed=1 +period_ns=0.9" "+test=ring +seed=8 +period_ns=0.908"; do \
	  if python3 scripts/grade_design.py --period-ns 0.909 --bench-period-ns 0.908 --also-run "$$run" \
	      -o $(GRADE_DESIGN_TESTS)/bad.json > $(GRADE_DESIGN_TESTS)/bad.log 2>&1; then \
	    echo "grade_design.py took the further run '$$run'"; exit 1; \
	  fi; \
	  grep -q "^FAIL further bench run '$$run'" $(GRADE_DESIGN_TESTS)/bad.log || { cat $(GRADE_DESIGN_TESTS)/bad.log; exit 1; }; \
	done
	@python3 scripts/grade_design.py --period-ns 0.909 --bench-period-ns 0.908 --also-run "+test=workload +seed=1 +period_ns=1.0" \
	  -o $(GRADE_DESIGN_TESTS)/good.json
	@python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  sys.exit(0 if runs[-1] == "+test=workload +seed=1 +period_ns=1.0" and all(run.endswith("+period_ns=0.908") for run in runs[:-1]) else 1)' \
	  $(GRADE_DESIGN_TESTS)/good.json || { echo "grade_design.py wrote the wrong runs"; exit 1; }
	@echo "grade_design.py refuses three bad further runs and appends a good one"

.PHONY: test-grade-design
