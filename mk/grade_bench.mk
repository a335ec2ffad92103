# the bench with the 1.1 GHz grade's latency case bound in
# It runs at the grade's bench period where one is set (0.908 ns for g1100), else at CLK_CORE_PERIOD,
# else at the 1.0 GHz grade's 1.0 ns.
GRADE_BENCH_DIR = $(BUILD)/grade_bench
GRADE_BENCH_PERIOD ?= $(or $(BENCH_PERIOD_NS),$(shell python3 -c "print($(or $(CLK_CORE_PERIOD),1000) / 1000)"))
GRADE_BENCH_CASE = tests/grade/rtx_grade_latency.sv
GRADE_BENCH_JSON = design$(if $(LEVEL),_$(LEVEL)).json
bench_field = $(shell python3 -c 'import json; bench = json.load(open("$(GRADE_BENCH_JSON)"))["bench"]; print($(1))')
GRADE_BENCH_FILES = $(BENCH_FILES)
GRADE_BENCH_TOP = $(BENCH_TOP)
GRADE_BENCH_PROGRAM = $(GRADE_BENCH_DIR)/obj/V$(GRADE_BENCH_TOP)
GRADE_BENCH_RUNS = +test=workload,+seed=1 +test=latency,+seed=3

# the case binds into the level's own bench top, which this header names
$(GRADE_BENCH_DIR)/bench_top.svh: $(GRADE_BENCH_JSON)
	mkdir -p $(dir $@)
	echo '`define GRADE_BENCH_TOP $(GRADE_BENCH_TOP)' > $@

$(GRADE_BENCH_PROGRAM): $(BENCH_DESIGN) $(GRADE_BENCH_DIR)/bench_top.svh $(GRADE_BENCH_CASE) rtl/models.f tools/sim.mk
	@test -n "$(GRADE_BENCH_TOP)" || { echo "no bench top in $(GRADE_BENCH_JSON)"; exit 1; }
	$(call bench_build,rtl/models.f,+incdir+$(BENCH_SRC)/rtl $(BENCH_RTL_FILES) $(GRADE_BENCH_FILES) $(GRADE_BENCH_DIR)/bench_top.svh $(GRADE_BENCH_CASE),$(GRADE_BENCH_TOP),$(GRADE_BENCH_DIR)/obj) \
	  > $(GRADE_BENCH_DIR)/build.log 2>&1 || { tail -20 $(GRADE_BENCH_DIR)/build.log; exit 1; }

# one run: $(1) plusargs, $(2) log
# A run passes on BENCH PASS with no failure printed and with the case's summary.
grade_bench_run = $(GRADE_BENCH_PROGRAM) $(1) > $(2) 2>&1 && grep -q "^BENCH PASS" $(2) && \
  ! grep -q -e "BENCH FAIL" -e "%Error" -e "ERROR" $(2) && grep -q "^grade latency: [1-9]" $(2)

grade-bench: $(GRADE_BENCH_PROGRAM)
	@status=0; \
	for run in $(GRADE_BENCH_RUNS); do \
	  args="$$(echo $$run | tr , ' ') +period_ns=$(GRADE_BENCH_PERIOD)"; \
	  log=$(GRADE_BENCH_DIR)/$$(echo $$run | tr -d +).$(GRADE_BENCH_PERIOD).log; \
	  if $(call grade_bench_run,$$args,$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$args: $$verdict"; \
	  grep -h -e "^grade latency" -e "ERROR" $$log | head -5; \
	done; \
	exit $$status

# the latency run with the bound one cycle short must fail on the case's own error
GRADE_BENCH_BAD = tests/cases/grade_latency/short_bound.args

test-grade-bench: $(GRADE_BENCH_PROGRAM) $(GRADE_BENCH_BAD)
	@log=$(GRADE_BENCH_DIR)/short_bound.$(GRADE_BENCH_PERIOD).log; \
	if $(call grade_bench_run,$$(cat $(GRADE_BENCH_BAD)) +period_ns=$(GRADE_BENCH_PERIOD),$$log); then \
	  echo "the latency case passed $(GRADE_BENCH_BAD)"; exit 1; \
	fi; \
	grep -q "^\[.*\] ERROR grade latency: record tag .* bound 13 cycles" $$log && grep -q "^BENCH FAIL" $$log \
	  || { tail -20 $$log; echo "the run of $(GRADE_BENCH_BAD) failed without the case's error"; exit 1; }; \
	grep -m 1 "ERROR grade latency" $$log; \
	echo "the latency case rejects $(GRADE_BENCH_BAD) at $(GRADE_BENCH_PERIOD) ns"

.PHONY: grade-bench test-grade-bench

# every bench run of the level's design description against the port-to-port bound of the interface
# document: one clk_hif cycle and 14 clk_core cycles past the record's own wait in the ingress FIFO
LATENCY_BENCH_RUNS := $(call bench_field," ".join(run.replace(" "$(comma) "$(comma)") for run in bench["plusargs"]))
LATENCY_BENCH_BOUND = +grade_latency_cycles=14 +grade_latency_hif=1 +grade_latency_wait

latency-bench: $(GRADE_BENCH_PROGRAM)
	@test -n "$(LATENCY_BENCH_RUNS)" || { echo "no bench runs in $(GRADE_BENCH_JSON)"; exit 1; }
	@status=0; \
	for run in $(LATENCY_BENCH_RUNS); do \
	  args="$$(echo $$run | tr , ' ') +period_ns=$(GRADE_BENCH_PERIOD)"; \
	  log=$(GRADE_BENCH_DIR)/latency_$$(echo $$run | tr -d +).$(GRADE_BENCH_PERIOD).log; \
	  if $(call grade_bench_run,$$args $(LATENCY_BENCH_BOUND),$$log); then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$args: $$verdict"; \
	  grep -h -e "^grade latency" -e "ERROR" $$log | head -5; \
	done; \
	exit $$status

# the loss run with the bound one cycle short must fail on the case's own error
LATENCY_BENCH_BAD = tests/cases/grade_latency/$(if $(LEVEL),$(LEVEL)_)wait_short_bound.args

test-latency-bench: $(GRADE_BENCH_PROGRAM) $(LATENCY_BENCH_BAD)
	@log=$(GRADE_BENCH_DIR)/$(basename $(notdir $(LATENCY_BENCH_BAD))).$(GRADE_BENCH_PERIOD).log; \
	if $(call grade_bench_run,$$(cat $(LATENCY_BENCH_BAD)) +period_ns=$(GRADE_BENCH_PERIOD),$$log); then \
	  echo "the latency case passed $(LATENCY_BENCH_BAD)"; exit 1; \
	fi; \
	grep -q "^\[.*\] ERROR grade latency: record tag .* after a wait of [0-9]*, bound 13 cycles" $$log && grep -q "^BENCH FAIL" $$log \
	  || { tail -20 $$log; echo "the run of $(LATENCY_BENCH_BAD) failed without the case's error"; exit 1; }; \
	grep -m 1 "ERROR grade latency" $$log; \
	echo "the latency case rejects $(LATENCY_BENCH_BAD) at $(GRADE_BENCH_PERIOD) ns"

.PHONY: latency-bench test-latency-bench
