# ECO on a copy of the routed layout: make eco-function ECO=NAME
# An ECO whose folder holds spare_changes.txt is metal-only: it maps its change onto the base's spare
# cells and reroutes the touched nets alone. One with changes.txt adds cells (functional ECO).
# A level's own file, spare_changes_LEVEL.txt or changes_LEVEL.txt (LEVEL g1000, g1100 or lr), comes
# before both and sets the style of that level alone.
ECO ?= id_revision
ECO_SPEC ?= eco/$(ECO)
ECO_LEVEL = $(or $(LEVEL),$(GRADE),g1000)
ECO_LEVEL_CHANGES := $(wildcard $(ECO_SPEC)/spare_changes_$(ECO_LEVEL).txt $(ECO_SPEC)/changes_$(ECO_LEVEL).txt)
ifneq ($(words $(ECO_LEVEL_CHANGES)),$(filter 0 1,$(words $(ECO_LEVEL_CHANGES))))
$(error $(ECO_SPEC) holds both a metal-only and a functional change of $(ECO_LEVEL))
endif
ECO_SPARE_CHANGES ?= $(or $(filter %/spare_changes_$(ECO_LEVEL).txt,$(ECO_LEVEL_CHANGES)),$(if $(ECO_LEVEL_CHANGES),$(ECO_SPEC)/spare_changes_$(ECO_LEVEL).txt,$(ECO_SPEC)/spare_changes.txt))
ECO_STYLE ?= $(if $(wildcard $(ECO_SPARE_CHANGES)),metal,function)
ECO_FUNCTION_CHANGES ?= $(or $(filter %/changes_$(ECO_LEVEL).txt,$(ECO_LEVEL_CHANGES)),$(ECO_SPEC)/changes.txt)
ECO_DIR = $(BUILD)/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
# files that the RTL patch adds
ECO_ADDED_RTL := $(filter-out $(RTL_FILES),$(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\)$$|\1|p' $(ECO_SPEC)/rtl.patch 2>/dev/null))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES) $(ECO_ADDED_RTL))
# headers that the RTL patch changes, which the patched copy's include folder must give
ECO_PATCHED_INCLUDES := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.svh\)$$|\1|p' $(ECO_SPEC)/rtl.patch 2>/dev/null)

# the level's design description: the derivative's, the grade's or the 1.0 GHz grade's
ECO_DESIGN = $(if $(LEVEL),design_$(LEVEL).json,$(if $(GRADE),signoff/grades/$(GRADE).design.json,design.json))
eco_bench_field = $(shell python3 -c 'import json; bench = json.load(open("$(ECO_DESIGN)"))["bench"]; print($(1))')
ECO_BENCH_FILES := $(call eco_bench_field," ".join(bench["files"]))
ECO_BENCH_TOP := $(call eco_bench_field,bench["top"])

# bench runs that the revision adds to its design description, one a line, at the level's bench period
# unless a run names its own; bench_runs_LEVEL.txt comes before bench_runs.txt
ECO_BENCH_RUNS := $(firstword $(wildcard $(ECO_SPEC)/bench_runs_$(ECO_LEVEL).txt $(ECO_SPEC)/bench_runs.txt))
# runs that the level's design already has, which the ECO's bench cases take too
ECO_BENCH_CHECKS := $(firstword $(wildcard $(ECO_SPEC)/bench_checks_$(ECO_LEVEL).txt))
ECO_RUN_OPTIONS = $(if $(ECO_BENCH_RUNS),--runs $(ECO_BENCH_RUNS)) $(if $(BENCH_PERIOD_NS),--period-ns $(BENCH_PERIOD_NS))

# the runs of eco-bench, separated by semicolons: the ID read and the revision's own runs
ECO_BENCH_TEST ?= +test=ring +seed=8 $(if $(BENCH_PERIOD_NS),+period_ns=$(BENCH_PERIOD_NS))$(if $(ECO_BENCH_RUNS),;$(shell python3 scripts/eco_design.py runs $(ECO_RUN_OPTIONS)))$(if $(ECO_BENCH_CHECKS),;$(shell grep -v '^#' $(ECO_BENCH_CHECKS) | sed 's/$$/$(if $(BENCH_PERIOD_NS), +period_ns=$(BENCH_PERIOD_NS))/' | paste -sd ';'))

# sources: a copy of the RTL and the bench with the ECO's patches
$(ECO_SRC)/patched: $(ECO_SPEC)/rtl.patch $(ECO_SPEC)/bench.patch $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_DESIGN) $(ECO_BENCH_RUNS) scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) < $(ECO_SPEC)/rtl.patch
	patch -p1 -d $(ECO_SRC) < $(ECO_SPEC)/bench.patch
	python3 scripts/eco_design.py design --design $(ECO_DESIGN) --sources $(abspath $(ECO_SRC)) $(ECO_RUN_OPTIONS) \
	  $(foreach file,$(ECO_ADDED_RTL),--add-file $(file)) \
	  $(if $(ECO_PATCHED_INCLUDES),--patched-includes) \
	  -o $(ECO_DIR)/design.json
	touch $@

# the files that the level takes from the ECO's folder
eco-files:
	@echo "level $(ECO_LEVEL), style $(ECO_STYLE)"
	@echo "changes $(if $(filter metal,$(ECO_STYLE)),$(ECO_SPARE_CHANGES),$(ECO_FUNCTION_CHANGES))"
	@echo "design $(ECO_DESIGN), bench top $(ECO_BENCH_TOP)"
	@echo "bench runs $(or $(ECO_BENCH_RUNS),none)"
	@echo "bench cases $(ECO_BENCH_TEST)"

# each level must find its own change file or the common one, and a level with two must stop
ECO_FILE_CASES = tests/cases/eco_levels
ECO_FILE_TESTS = $(BUILD)/tests/eco_levels

test-eco-files:
	@mkdir -p $(ECO_FILE_TESTS)
	@status=0; \
	for level in g1000 GRADE=g1100 LEVEL=lr; do \
	  name=$${level#*=}; setting=$$(echo $$level | grep "=" || true); \
	  for spec in split common; do \
	    $(MAKE) --no-print-directory -s eco-files $$setting ECO_SPEC=$(ECO_FILE_CASES)/$$spec || status=1; \
	  done > $(ECO_FILE_TESTS)/$$name.log 2>&1; \
	  diff $(ECO_FILE_CASES)/expected_$$name.txt $(ECO_FILE_TESTS)/$$name.log || { echo "FAIL the files of $$name differ"; status=1; }; \
	done; \
	if $(MAKE) --no-print-directory -s eco-files ECO_SPEC=$(ECO_FILE_CASES)/both > $(ECO_FILE_TESTS)/both.log 2>&1; then \
	  echo "FAIL make took two change files of g1000"; status=1; \
	elif ! grep -q "holds both a metal-only and a functional change of g1000" $(ECO_FILE_TESTS)/both.log; then \
	  cat $(ECO_FILE_TESTS)/both.log; status=1; \
	fi; \
	exit $$status
	@echo "each level takes its own change file and bench runs, else the common ones, and two change files of a level stop make"

# the design description must refuse a run that it already has and a line that is no run
ECO_DESIGN_TESTS = $(BUILD)/tests/eco_design

test-eco-design:
	@mkdir -p $(ECO_DESIGN_TESTS)
	@for case in repeated_run no_run twice; do \
	  if python3 scripts/eco_design.py design --design signoff/grades/g1100.design.json --sources src \
	      --runs tests/cases/eco_design/$$case.txt --period-ns 0.908 -o $(ECO_DESIGN_TESTS)/$$case.json > $(ECO_DESIGN_TESTS)/$$case.log 2>&1; then \
	    echo "FAIL eco_design.py took tests/cases/eco_design/$$case.txt"; exit 1; \
	  fi; \
	  grep -q "^FAIL tests/cases/eco_design/$$case.txt" $(ECO_DESIGN_TESTS)/$$case.log || { cat $(ECO_DESIGN_TESTS)/$$case.log; exit 1; }; \
	done
	@python3 scripts/eco_design.py design --design signoff/grades/g1100.design.json --sources src \
	  --runs eco/admission_r3/bench_runs.txt --period-ns 0.908 -o $(ECO_DESIGN_TESTS)/good.json
	@python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  sys.exit(0 if runs[-1:] == ["+test=short_packets +seed=11 +period_ns=0.908"] else 1)' \
	  $(ECO_DESIGN_TESTS)/good.json || { echo "FAIL eco_design.py wrote the wrong runs"; exit 1; }
	@echo "eco_design.py refuses a repeated run, a line that is no run and a run listed twice, and appends the revision's runs"

# the changed RTL synthesized, for sign-off's comparison with the ECO's netlist
$(ECO_DIR)/synth/$(DESIGN_TOP).v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/synth/$(DESIGN_TOP).v: $(ECO_SRC)/patched tools/synth.tcl $(SDC_FUNC)
	$(call run_synthesis,$(ECO_DIR)/synth)

# the released layout is the start; it is copied, never edited
# A copy of a released layout kept outside the build folder may stand in for it (ECO_START_ODB,
# ECO_START_DEF and ECO_START_SPARES), so that no stage of the base is remade.
ECO_START_ODB ?= $(ROUTED_DB)
ECO_START_DEF ?= $(FLOW_DIR)/final.def
ECO_START_SPARES ?= $(FLOW_DIR)/spares.tsv

$(ECO_DIR)/start.odb: $(ECO_START_ODB) $(ECO_START_DEF)
	mkdir -p $(ECO_DIR)
	cp $(ECO_START_ODB) $@
	cp $(ECO_START_DEF) $(ECO_DIR)/start.def

ifeq ($(ECO_STYLE),function)
$(ECO_FLOW)/final.def: export ECO_START_DB = $(ECO_DIR)/start.odb
$(ECO_FLOW)/final.def: export ECO_CHANGES = $(ECO_FUNCTION_CHANGES)
$(ECO_FLOW)/final.def: export ECO_OUT_DIR = $(ECO_FLOW)
# a change written from a cone of many cells is sized on the placed layout
$(ECO_FLOW)/final.def: export ECO_RESIZE = $(if $(wildcard $(ECO_SPEC)/more_cone.sv),1)
$(ECO_FLOW)/final.def: $(ECO_DIR)/start.odb $(ECO_FUNCTION_CHANGES) flow/eco_function.tcl flow/eco_names.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(ECO_FLOW)/logs
	$(call run_stage,flow/eco_function.tcl,$(ECO_FLOW)/logs/eco_function.log)

$(ECO_FLOW)/eco.odb $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef $(ECO_FLOW)/equivalence.v: $(ECO_FLOW)/final.def

ECO_REPORT = $(ECO_FLOW)/reports/eco_function.rpt
ECO_NETLIST = $(ECO_FLOW)/final.def
ECO_DB = $(ECO_FLOW)/eco.odb
else
# metal-only: map onto spares, hold every other net's wires, route the touched nets in a scratch
# design, splice them back, and compare every net's wiring with the start
$(ECO_DIR)/spares.tsv: $(ECO_DIR)/start.odb
	cp $(ECO_START_SPARES) $@

$(ECO_FLOW)/mapped.def: export ECO_START_DB = $(ECO_DIR)/start.odb
$(ECO_FLOW)/mapped.def: export ECO_CHANGES = $(ECO_SPARE_CHANGES)
$(ECO_FLOW)/mapped.def: export ECO_OUT_DIR = $(ECO_FLOW)
$(ECO_FLOW)/mapped.def: export ECO_SPARES = $(ECO_DIR)/spares.tsv
$(ECO_FLOW)/mapped.def: $(ECO_DIR)/start.odb $(ECO_DIR)/spares.tsv $(ECO_SPARE_CHANGES) $(SPARE_MIX) flow/eco_spares.tcl flow/eco_names.tcl
	rm -rf $(ECO_FLOW) && mkdir -p $(ECO_FLOW)/logs
	$(call run_stage,flow/eco_spares.tcl,$(ECO_FLOW)/logs/eco_spares.log)

$(ECO_FLOW)/scratch.def: $(ECO_FLOW)/mapped.def scripts/def_hold.py
	python3 scripts/def_hold.py --tech-lef $(TECH_LEF) $< $(ECO_FLOW)/touched_nets.txt $@

$(ECO_FLOW)/routed_scratch.def: export ECO_SCRATCH_DEF = $(ECO_FLOW)/scratch.def
$(ECO_FLOW)/routed_scratch.def: export ECO_ROUTED_DEF = $(ECO_FLOW)/routed_scratch.def
$(ECO_FLOW)/routed_scratch.def: export ECO_REPORTS = $(ECO_FLOW)/reports
$(ECO_FLOW)/routed_scratch.def: $(ECO_FLOW)/scratch.def flow/eco_route.tcl
	$(call run_stage,flow/eco_route.tcl,$(ECO_FLOW)/logs/eco_route.log)

# the splice is kept only if no net outside the change moved and no cell was added, moved or removed
$(ECO_FLOW)/final.def: $(ECO_FLOW)/routed_scratch.def $(ECO_FLOW)/mapped.def scripts/def_splice.py scripts/compare_def_nets.py
	python3 scripts/def_splice.py $(ECO_FLOW)/mapped.def $< $(ECO_FLOW)/touched_nets.txt $@.new
	python3 scripts/compare_def_nets.py $(ECO_DIR)/start.def $@.new --allowed $(ECO_FLOW)/touched_nets.txt \
	  --report $(ECO_FLOW)/reports/eco_nets.rpt || { rm -f $@.new; exit 1; }
	mv $@.new $@

$(ECO_FLOW)/equivalence.v: export ECO_FINAL_DEF = $(ECO_FLOW)/final.def
$(ECO_FLOW)/equivalence.v: export ECO_TOUCHED = $(ECO_FLOW)/touched_nets.txt
$(ECO_FLOW)/equivalence.v: export ECO_OUT_DIR = $(ECO_FLOW)
$(ECO_FLOW)/equivalence.v: export TECH_LEF := $(TECH_LEF)
$(ECO_FLOW)/equivalence.v: export ROUTED_CELL_LEFS := $(ROUTED_CELL_LEFS)
$(ECO_FLOW)/equivalence.v: export MACRO_LEFS := $(MACRO_LEFS)
$(ECO_FLOW)/equivalence.v: $(ECO_FLOW)/final.def flow/eco_final.tcl flow/eco_names.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stage,flow/eco_final.tcl,$(ECO_FLOW)/logs/eco_final.log)

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/equivalence.v

ECO_REPORT = $(ECO_FLOW)/reports/eco_nets.rpt
ECO_NETLIST = $(ECO_FLOW)/equivalence.v
ECO_DB = $(ECO_FLOW)/final.odb
endif

# the held-wiring route and the net comparison on their small cases, good and bad
test-compare-def-nets:
	@mkdir -p $(BUILD)/tests/eco_cases
	PNR_TOOL=$(PNR_TOOL) bash tests/eco/run_cases.sh $(BUILD)/tests/eco_cases

# the ECO revision's views, built and checked as the base's are
# the flops that a functional ECO adds stay outside the scan chains, and the views check counts them apart
ECO_UNCHAINED = $(if $(and $(filter function,$(ECO_STYLE)),$(ECO_FLOP_NAMES)),$(shell grep -v '^\#' $(ECO_FLOP_NAMES) | cut -f1))

eco-handoff: eco-layout
	$(MAKE) handoff check-views check-pins HANDOFF_FLOW=$(ECO_FLOW) HANDOFF_DB=$(ECO_DB) HANDOFF_DIR=$(ECO_DIR)/handoff \
	  HANDOFF_UNCHAINED="$(ECO_UNCHAINED)"

# The LEF paths of the technology file count from the folder's real place. It is written again on
# every call and kept only where it changed, so that a folder moved or reached by another link
# streams with paths that resolve.
$(ECO_FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/settings.mk FORCE
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.new \
	  --lef-files $(TECH_LEF) $(ROUTED_CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO_FLOW)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A LEF that the merge can't find costs the stream its vias with warnings alone, so every warning
# outside the expected ones fails the GDS.
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(ECO_FLOW)/klayout.lyt scripts/gds_repeat.py
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(ECO_FLOW)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/gds.log; rm -f $@; exit 1; }
	@! grep -q "ERROR" $(ECO_FLOW)/logs/gds.log || { grep ERROR $(ECO_FLOW)/logs/gds.log | head; rm -f $@; exit 1; }
	python3 scripts/gds_repeat.py merge-log $(ECO_FLOW)/logs/gds.log || { rm -f $@; exit 1; }
	python3 scripts/gds_repeat.py stamp $@ >> $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -1 $(ECO_FLOW)/logs/gds.log; rm -f $@; exit 1; }

# the merge check must pass a clean merge and name each kind of warning of one without its LEF files
GDS_MERGE_TESTS = $(BUILD)/tests/gds_merge

test-gds-merge-log:
	@mkdir -p $(GDS_MERGE_TESTS)
	@python3 scripts/gds_repeat.py merge-log tests/cases/gds_merge/clean.txt > $(GDS_MERGE_TESTS)/clean.log 2>&1 \
	  || { cat $(GDS_MERGE_TESTS)/clean.log; echo "gds_repeat.py merge-log failed tests/cases/gds_merge/clean.txt"; exit 1; }
	@if python3 scripts/gds_repeat.py merge-log tests/cases/gds_merge/no_lef.txt > $(GDS_MERGE_TESTS)/no_lef.log 2>&1; then \
	  echo "gds_repeat.py merge-log passed tests/cases/gds_merge/no_lef.txt"; exit 1; \
	fi
	@grep -q "^FAIL .*no_lef.txt: 2 warnings 'Invalid via name', first line 7" $(GDS_MERGE_TESTS)/no_lef.log
	@grep -q "^FAIL .*no_lef.txt: 1 warnings 'Macro not found in LEF file'" $(GDS_MERGE_TESTS)/no_lef.log
	@grep -q "^FAIL .*no_lef.txt: 1 warnings 'Cannot determine routing layers for via'" $(GDS_MERGE_TESTS)/no_lef.log
	@test $$(grep -c "^FAIL" $(GDS_MERGE_TESTS)/no_lef.log) -eq 3 || { cat $(GDS_MERGE_TESTS)/no_lef.log; exit 1; }
	@if python3 scripts/gds_repeat.py merge-log tests/cases/gds_merge/none.txt > $(GDS_MERGE_TESTS)/none.log 2>&1; then \
	  echo "gds_repeat.py merge-log passed a missing log"; exit 1; \
	fi
	@grep -q "^FAIL cannot read tests/cases/gds_merge/none.txt" $(GDS_MERGE_TESTS)/none.log
	@echo "gds_repeat.py merge-log passes tests/cases/gds_merge/clean.txt and names the three warnings of no_lef.txt"

# every bench run of the ECO must fail on the released RTL and pass on the changed one
# The bench is built by Verilator as sign-off builds it: the four-state simulator fires the RTL's
# assertions on unknown values before the resets. Each side is built once and runs every case.
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_PATCHED_BENCH := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(ECO_BENCH_FILES))
# a monitor of the ECO's own that looks inside the design joins these runs only, never sign-off's bench
ECO_BENCH_MONITOR := $(wildcard $(ECO_SPEC)/*_monitor.sv)

# $(1) list of RTL files, $(2) folder of the build
eco_bench_build = rm -rf $(2) && mkdir -p $(2) && \
  $(call bench_build,$(1) rtl/models.f,$(ECO_PATCHED_BENCH) $(ECO_BENCH_MONITOR),$(ECO_BENCH_TOP),$(2)) > $(2)/build.log 2>&1 \
  || { tail -20 $(2)/build.log; echo "FAIL the bench did not build with $(1)"; exit 1; }

$(ECO_BENCH_DIR)/released/V$(ECO_BENCH_TOP): $(ECO_SRC)/patched rtl/models.f tools/sim.mk
	mkdir -p $(ECO_BENCH_DIR)
	printf '%s\n' +incdir+rtl $(RTL_FILES) > $(ECO_BENCH_DIR)/released.f
	$(call eco_bench_build,$(ECO_BENCH_DIR)/released.f,$(ECO_BENCH_DIR)/released)

$(ECO_BENCH_DIR)/changed/V$(ECO_BENCH_TOP): $(ECO_SRC)/patched rtl/models.f tools/sim.mk
	mkdir -p $(ECO_BENCH_DIR)
	printf '%s\n' +incdir+$(ECO_SRC)/rtl $(ECO_RTL_FILES) > $(ECO_BENCH_DIR)/changed.f
	$(call eco_bench_build,$(ECO_BENCH_DIR)/changed.f,$(ECO_BENCH_DIR)/changed)

eco-bench: $(ECO_BENCH_DIR)/released/V$(ECO_BENCH_TOP) $(ECO_BENCH_DIR)/changed/V$(ECO_BENCH_TOP)
	rm -f $(ECO_BENCH_DIR)/released/run_*.log $(ECO_BENCH_DIR)/changed/run_*.log
	@echo '$(ECO_BENCH_TEST)' | tr ';' '\n' | { status=0; number=0; \
	while read -r run; do \
	  test -n "$$run" || continue; \
	  number=$$((number + 1)); released=$(ECO_BENCH_DIR)/released/run_$$number.log; changed=$(ECO_BENCH_DIR)/changed/run_$$number.log; \
	  if $(ECO_BENCH_DIR)/released/V$(ECO_BENCH_TOP) $$run > $$released 2>&1; then \
	    echo "FAIL bench $$run passed on the released RTL"; status=1; \
	  elif ! grep -q "^BENCH FAIL" $$released; then \
	    tail -20 $$released; echo "FAIL bench $$run: no verdict on the released RTL"; status=1; \
	  elif ! $(ECO_BENCH_DIR)/changed/V$(ECO_BENCH_TOP) $$run > $$changed 2>&1 \
	      || ! grep -q "^BENCH PASS" $$changed || grep -q "ERROR" $$changed; then \
	    tail -20 $$changed; echo "FAIL bench $$run: no pass on the changed RTL"; status=1; \
	  else \
	    echo "bench $$run: fails on the released RTL, passes on the changed RTL"; \
	  fi; \
	done; test $$number -gt 0 || { echo "FAIL no bench run in ECO_BENCH_TEST"; status=1; }; exit $$status; }

# Each survivor of sign-off's mutant draw that the bench patch answers with a better test must fail its
# run: mutants_LEVEL.txt (else mutants.txt) in the ECO's folder gives a patch of rtl/ and the run, one a
# line. The mutant is applied to a copy of the changed RTL, and the bench is sign-off's, without the
# monitor. A run that passes, or fails with no error of the bench's own, fails the target.
ECO_MUTANTS := $(firstword $(wildcard $(ECO_SPEC)/mutants_$(ECO_LEVEL).txt $(ECO_SPEC)/mutants.txt))
ECO_MUTANT_DIR = $(ECO_DIR)/mutants

eco-mutants: $(ECO_SRC)/patched rtl/models.f tools/sim.mk
	@test -n "$(ECO_MUTANTS)" || { echo "FAIL no mutant list in $(ECO_SPEC)"; exit 1; }
	@grep -v '^#' $(ECO_MUTANTS) | { status=0; number=0; \
	while read -r patch run; do \
	  test -n "$$patch" || continue; \
	  number=$$((number + 1)); run="$$run $(if $(BENCH_PERIOD_NS),+period_ns=$(BENCH_PERIOD_NS))"; \
	  dir=$(ECO_MUTANT_DIR)/$$(basename $$patch .patch); \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(ECO_SRC)/rtl $$dir/; \
	  if ! patch -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    cat $$dir/patch.log; echo "FAIL $$patch does not apply to the changed RTL"; status=1; continue; \
	  fi; \
	  printf '%s\n' +incdir+$$dir/rtl $(patsubst $(ECO_SRC)/%,$$dir/%,$(ECO_RTL_FILES)) > $$dir/mutant.f; \
	  if ! $(call bench_build,$$dir/mutant.f rtl/models.f,$(ECO_PATCHED_BENCH),$(ECO_BENCH_TOP),$$dir/bench) > $$dir/build.log 2>&1; then \
	    tail -20 $$dir/build.log; echo "FAIL the bench did not build with $$patch"; status=1; continue; \
	  fi; \
	  if $$dir/bench/V$(ECO_BENCH_TOP) $$run > $$dir/run.log 2>&1; then \
	    echo "FAIL bench $$run passed with $$patch"; status=1; \
	  elif ! grep -q -e "^BENCH FAIL" -e "\] ERROR " $$dir/run.log; then \
	    tail -20 $$dir/run.log; echo "FAIL bench $$run: no error of the bench with $$patch"; status=1; \
	  else \
	    echo "bench $$run fails with $$patch: $$(grep -m1 "\] ERROR " $$dir/run.log)"; \
	  fi; \
	done; test $$number -gt 0 || { echo "FAIL no mutant in $(ECO_MUTANTS)"; status=1; }; exit $$status; }

.PHONY: eco-mutants

# The proof pairs a new flop with its RTL register by the register's name, so each flop of the change
# that stands for a register of the patched RTL is listed with that name in flop_names.tsv
# (flop_names_LEVEL.tsv first); a metal-only change's flop is found under the spare that it took.
ECO_FLOP_NAMES ?= $(firstword $(wildcard $(ECO_SPEC)/flop_names_$(ECO_LEVEL).tsv $(ECO_SPEC)/flop_names.tsv))
ECO_RENAME = $(if $(ECO_FLOP_NAMES),--names $(ECO_FLOP_NAMES) $(if $(filter metal,$(ECO_STYLE)),--spares $(ECO_FLOW)/reports/eco_spares.rpt))

# the renaming must take a flop under its spare and refuse a cell without one and a name that is taken
RENAME_TESTS = $(BUILD)/tests/eco_rename

test-rename-instances:
	@mkdir -p $(RENAME_TESTS)
	@python3 scripts/rename_instances.py --names tests/cases/eco_rename/good.tsv --spares tests/cases/eco_rename/eco_spares.rpt \
	  tests/cases/eco_rename/block.v $(RENAME_TESTS)/good.v > $(RENAME_TESTS)/good.log 2>&1 \
	  && grep -q '^  SDFHx1_ASAP7_75t_R \\u_core.late_q  (' $(RENAME_TESTS)/good.v \
	  || { cat $(RENAME_TESTS)/good.log; echo "FAIL rename_instances.py did not rename spare_000_dff_1"; exit 1; }
	@if python3 scripts/rename_instances.py --names tests/cases/eco_rename/bad.tsv --spares tests/cases/eco_rename/eco_spares.rpt \
	    tests/cases/eco_rename/block.v $(RENAME_TESTS)/bad.v > $(RENAME_TESTS)/bad.log 2>&1; then \
	  echo "FAIL rename_instances.py took tests/cases/eco_rename/bad.tsv"; exit 1; \
	fi
	@grep -q "^FAIL .*bad.tsv:2: eco_early_flop took no spare" $(RENAME_TESTS)/bad.log
	@grep -q "^FAIL .*bad.tsv:3: the netlist already has an instance u_core.held_q" $(RENAME_TESTS)/bad.log
	@test ! -e $(RENAME_TESTS)/bad.v
	@echo "rename_instances.py renames a spare flop and refuses a cell without a spare and a name that is taken"

# the ECO's netlist against the changed RTL
$(ECO_DIR)/equivalence/result: $(ECO_NETLIST) $(ECO_DIR)/synth/$(DESIGN_TOP).v tools/equivalence.mk scripts/remove_ports.py
	$(call eco_equivalence,$(ECO_FLOW)/equivalence.v,$(ECO_RTL_FILES),$(abspath $(shell readlink -f $(ECO_DIR)))/equivalence,$(ECO_DIR)/synth/stages,$(ECO_RENAME))
	cp $(ECO_DIR)/equivalence/run.log $@

eco-equivalence: $(ECO_DIR)/equivalence/result

# the same job on the ECO's netlist against the released RTL, which must not pass
# The checker finds no counterexample for the two changed registers within its budget, so this
# ends undecided (exit 2) rather than different (exit 1); both fail the job.
$(ECO_DIR)/equivalence_released/result: $(ECO_NETLIST) tools/equivalence.mk scripts/remove_ports.py
	$(call eco_equivalence,$(ECO_FLOW)/equivalence.v,$(RTL_FILES),$(abspath $(shell readlink -f $(ECO_DIR)))/equivalence_released,$(BUILD)/synth/stages)
	cp $(ECO_DIR)/equivalence_released/run.log $@

# each ECO check must reject its bad input
ECO_TESTS = $(ECO_DIR)/tests

test-eco: export ECO_START_DB = $(ECO_DIR)/start.odb
test-eco: export ECO_CHANGES = tests/cases/eco_function/unknown_register.txt
test-eco: export ECO_OUT_DIR = $(ECO_TESTS)/unknown_register
test-eco: $(ECO_DIR)/start.odb $(ECO_FLOW)/final.def
	@mkdir -p $(ECO_TESTS)/unknown_register
	@if $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(ECO_TESTS)/unknown_register.log flow/eco_function.tcl > /dev/null 2>&1; then \
	  echo "eco_function.tcl took tests/cases/eco_function/unknown_register.txt"; exit 1; \
	fi
	@grep -q "no single instance or register named u_csr.revision_q\[0\]" $(ECO_TESTS)/unknown_register.log
	@test ! -f $(ECO_TESTS)/unknown_register/final.def
	@if $(MAKE) --no-print-directory $(ECO_DIR)/equivalence_released/result ECO=$(ECO) > $(ECO_TESTS)/equivalence_released.log 2>&1; then \
	  echo "the ECO's netlist was proved equal to the released RTL"; exit 1; \
	fi
	@grep -q "^equivalence: exit code [1-9]" $(ECO_TESTS)/equivalence_released.log
	@echo "the ECO stops on an unknown register, and its netlist is not proved equal to the released RTL"

# the premap of a spare flop must stop before any edit on each bad change, with its own message
test-eco-function-stops: $(ECO_DIR)/start.odb tests/cases/eco_function/stops.tsv
	@grep -v "^#" tests/cases/eco_function/stops.tsv | { status=0; cases=0; \
	while IFS='	' read -r changes message; do \
	  cases=$$((cases + 1)); folder=$(ECO_DIR)/tests/$$(basename $$changes .txt); rm -rf $$folder; mkdir -p $$folder; \
	  if ECO_START_DB=$(ECO_DIR)/start.odb ECO_CHANGES=$$changes ECO_OUT_DIR=$$folder \
	      $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $$folder/eco_function.log flow/eco_function.tcl > /dev/null 2>&1; then \
	    echo "FAIL the functional ECO took $$changes"; status=1; \
	  elif ! grep -q "$$message" $$folder/eco_function.log || [ -e $$folder/final.def ] || [ -e $$folder/reports/eco_function.rpt ]; then \
	    echo "FAIL the functional ECO stopped on $$changes for another cause, or after an edit"; status=1; \
	  else \
	    echo "stops before any edit on $$changes: $$(grep -m 1 -o "$$message.*" $$folder/eco_function.log)"; \
	  fi; \
	done; test $$cases -gt 0 || { echo "FAIL no case in tests/cases/eco_function/stops.tsv"; status=1; }; exit $$status; }

# the spare mapping must stop before any edit on each bad change, with its own message
test-eco-spares: $(ECO_DIR)/start.odb $(ECO_DIR)/spares.tsv tests/cases/eco_spares/stops.tsv
	@grep -v "^#" tests/cases/eco_spares/stops.tsv | { status=0; cases=0; \
	while IFS='	' read -r changes message; do \
	  cases=$$((cases + 1)); folder=$(ECO_DIR)/tests/$$(basename $$changes .txt); rm -rf $$folder; mkdir -p $$folder; \
	  if ECO_START_DB=$(ECO_DIR)/start.odb ECO_CHANGES=$$changes ECO_OUT_DIR=$$folder ECO_SPARES=$(ECO_DIR)/spares.tsv \
	      $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $$folder/eco_spares.log flow/eco_spares.tcl > /dev/null 2>&1; then \
	    echo "FAIL the spare mapping took $$changes"; status=1; \
	  elif ! grep -q "$$message" $$folder/eco_spares.log || [ -e $$folder/mapped.def ] || [ -e $$folder/touched_nets.txt ]; then \
	    echo "FAIL the spare mapping stopped on $$changes for another cause, or after an edit"; status=1; \
	  else \
	    echo "stops before any edit on $$changes: $$(grep -m 1 -o "$$message.*" $$folder/eco_spares.log)"; \
	  fi; \
	done; test $$cases -gt 0 || { echo "FAIL no case in tests/cases/eco_spares/stops.tsv"; status=1; }; exit $$status; }

eco-layout: $(ECO_FLOW)/final.gds $(if $(filter metal,$(ECO_STYLE)),$(ECO_FLOW)/equivalence.v)
	@grep -v "^rerouted" $(ECO_REPORT)

# a metal-only change proved before mapping: added as new cells beside the registers on a copy of
# the layout, proved equal to the patched RTL and timed there
eco-premap:
	$(MAKE) eco-layout eco-equivalence ECO_STYLE=function ECO_FUNCTION_CHANGES=$(ECO_SPARE_CHANGES) ECO_DIR=$(ECO_DIR)/premap

# the rehearsal: a change that needs a spare flop, mapped and judged by sign-off's frozen check and
# by equivalence; it leaves the function alone, so the grade's own design description serves and
# its own RTL is the project's RTL
REHEARSAL_CHANGES = tests/cases/eco_spares/rehearsal_flop.txt
REHEARSAL_DIR = $(BUILD)/eco/rehearsal_flop
REHEARSAL_NETLIST = $(REHEARSAL_DIR)/flow/equivalence.v
REHEARSAL_REAL_DIR = $(abspath $(shell readlink -f $(BUILD)))/eco/rehearsal_flop

eco-rehearsal:
	$(MAKE) eco-layout ECO=rehearsal_flop ECO_SPARE_CHANGES=$(REHEARSAL_CHANGES)
	cp $(ECO_DESIGN) $(REHEARSAL_DIR)/design.json
	status=0; \
	signoff run signoff/borkum_rtx_eco.toml $(if $(GRADE),-D grade=$(GRADE)) -D eco=$(REHEARSAL_DIR) --only frozen \
	  --out $(REHEARSAL_DIR)/signoff || status=1; \
	$(MAKE) eco-rehearsal-equivalence || status=1; \
	exit $$status

# the rehearsal proved before mapping: its flop and gate added as new cells on a copy of the layout
REHEARSAL_PREMAP_NETLIST = $(REHEARSAL_DIR)/premap/flow/equivalence.v

eco-rehearsal-premap:
	$(MAKE) eco-layout ECO=rehearsal_flop ECO_STYLE=function ECO_FUNCTION_CHANGES=$(REHEARSAL_CHANGES) ECO_DIR=$(REHEARSAL_DIR)/premap
	$(MAKE) --no-print-directory equivalence-of EQUIV_OF_NETLIST=$(REHEARSAL_PREMAP_NETLIST) EQUIV_OF_ROOT=. \
	  EQUIV_OF_DIR=$(REHEARSAL_REAL_DIR)/premap/equivalence EQUIV_OF_HINTS=$(BUILD)/synth/stages

# the grade's own synthesis gives the hints, since no register of the RTL changes
eco-rehearsal-equivalence:
	@test -f $(REHEARSAL_NETLIST) && test -d $(BUILD)/synth/stages || { echo "FAIL no $(REHEARSAL_NETLIST) or synthesis stages: run make eco-rehearsal"; exit 1; }
	$(MAKE) --no-print-directory equivalence-of EQUIV_OF_NETLIST=$(REHEARSAL_NETLIST) EQUIV_OF_ROOT=. \
	  EQUIV_OF_DIR=$(REHEARSAL_REAL_DIR)/equivalence EQUIV_OF_HINTS=$(BUILD)/synth/stages

test-eco-rehearsal-equivalence:
	@test -f $(REHEARSAL_NETLIST) && test -d $(BUILD)/synth/stages || { echo "FAIL no $(REHEARSAL_NETLIST) or synthesis stages: run make eco-rehearsal"; exit 1; }
	$(MAKE) --no-print-directory equivalence-fault-of EQUIV_OF_NETLIST=$(REHEARSAL_NETLIST) EQUIV_OF_ROOT=. \
	  EQUIV_OF_DIR=$(REHEARSAL_REAL_DIR)/equivalence_fault EQUIV_OF_HINTS=$(BUILD)/synth/stages

# equivalence of a netlist with the RTL listed in rtl/files.f of a source folder: EQUIV_OF_NETLIST,
# EQUIV_OF_ROOT, EQUIV_OF_DIR (a resolved folder for the job), EQUIV_OF_HINTS and EQUIV_OF_NAMES (flop
# names, if any)
source_rtl = $(foreach file,$(filter-out -% +%,$(shell sed -e 's://.*::' -e 's:#.*::' $(1)/rtl/files.f)),$(if $(findstring /models/,$(file)),,$(1)/$(file)))

equivalence-of:
	$(call eco_equivalence,$(EQUIV_OF_NETLIST),$(call source_rtl,$(EQUIV_OF_ROOT)),$(EQUIV_OF_DIR),$(EQUIV_OF_HINTS),$(if $(EQUIV_OF_NAMES),--names $(EQUIV_OF_NAMES)))
	@echo "$(EQUIV_OF_NETLIST) is equal to the RTL of $(EQUIV_OF_ROOT): $$(grep -m 1 -i "verdict" $(EQUIV_OF_DIR)/run.log)"

# the same job against that RTL with a known fault must not pass
EQUIV_FAULT = tests/cases/mutants/flit_valid_reset.patch

equivalence-fault-of: $(EQUIV_FAULT)
	rm -rf $(EQUIV_OF_DIR)_src && mkdir -p $(EQUIV_OF_DIR)_src
	cp -r $(EQUIV_OF_ROOT)/rtl $(EQUIV_OF_DIR)_src/
	patch -d $(EQUIV_OF_DIR)_src -p1 --no-backup-if-mismatch -s < $(EQUIV_FAULT)
	@if $(MAKE) --no-print-directory equivalence-of EQUIV_OF_ROOT=$(EQUIV_OF_DIR)_src > $(EQUIV_OF_DIR).log 2>&1; then \
	  echo "FAIL $(EQUIV_OF_NETLIST) was proved equal to the RTL with $(EQUIV_FAULT)"; exit 1; \
	fi
	@grep -q "^equivalence: exit code [1-9]" $(EQUIV_OF_DIR).log || { tail -20 $(EQUIV_OF_DIR).log; exit 1; }
	@echo "$(EQUIV_OF_NETLIST) is not proved equal to the RTL with $(EQUIV_FAULT): $$(grep -m 1 '^equivalence: exit code' $(EQUIV_OF_DIR).log)"

eco-function: eco-layout $(ECO_DIR)/synth/$(DESIGN_TOP).v eco-equivalence eco-bench

# what sign-off reads of a revision: its layout, the changed RTL synthesized and its design description
eco-synth: $(ECO_DIR)/synth/$(DESIGN_TOP).v $(ECO_SRC)/patched

# How the proof pairs a new flop with a register of the RTL, on the changes of
# tests/cases/eco_function/pairing.tsv: each change is added as new cells on its own copy of the
# layout and proved against the RTL with the case's patch, with the hints of that RTL's synthesis.
# A case passes when the proof ends as the table expects (equal, or any other end).
PAIRING_CASES = tests/cases/eco_function/pairing.tsv
PAIRING_DIR = $(BUILD)/eco/pairing
PAIRING_REAL_DIR = $(abspath $(shell readlink -f $(BUILD)))/eco/pairing
PAIRING_CASE ?=

eco-pairing-case:
	@test -n "$(PAIRING_CASE)" || { echo "FAIL give PAIRING_CASE=NAME of $(PAIRING_CASES)"; exit 1; }
	@grep -q "^$(PAIRING_CASE)	" $(PAIRING_CASES) || { echo "FAIL no case $(PAIRING_CASE) in $(PAIRING_CASES)"; exit 1; }
	rm -rf $(PAIRING_DIR)/$(PAIRING_CASE)/src && mkdir -p $(PAIRING_DIR)/$(PAIRING_CASE)/src
	cp -r rtl $(PAIRING_DIR)/$(PAIRING_CASE)/src/
	patch=$$(awk -F '\t' '$$1 == "$(PAIRING_CASE)" {print $$3}' $(PAIRING_CASES)); \
	if [ "$$patch" != "-" ]; then \
	  patch -d $(PAIRING_DIR)/$(PAIRING_CASE)/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	  $(MAKE) --no-print-directory pairing-synthesis; \
	fi
	$(MAKE) --no-print-directory $(PAIRING_DIR)/$(PAIRING_CASE)/flow/final.def ECO_STYLE=function ECO_DIR=$(PAIRING_DIR)/$(PAIRING_CASE) \
	  ECO_FUNCTION_CHANGES=$$(awk -F '\t' '$$1 == "$(PAIRING_CASE)" {print $$2}' $(PAIRING_CASES))
	$(MAKE) --no-print-directory equivalence-of EQUIV_OF_NETLIST=$(PAIRING_DIR)/$(PAIRING_CASE)/flow/equivalence.v \
	  EQUIV_OF_ROOT=$(PAIRING_DIR)/$(PAIRING_CASE)/src EQUIV_OF_DIR=$(PAIRING_REAL_DIR)/$(PAIRING_CASE)/equivalence \
	  EQUIV_OF_NAMES=$(filter-out -,$(shell awk -F '\t' '$$1 == "$(PAIRING_CASE)" {print $$5}' $(PAIRING_CASES) 2>/dev/null)) \
	  EQUIV_OF_HINTS=$(if $(filter -,$(shell awk -F '\t' '$$1 == "$(PAIRING_CASE)" {print $$3}' $(PAIRING_CASES) 2>/dev/null)),$(BUILD)/synth/stages,$(PAIRING_DIR)/$(PAIRING_CASE)/synth/stages)

# the patched copy synthesized, for its hints
pairing-synthesis: RTL_FILES = $(call source_rtl,$(PAIRING_DIR)/$(PAIRING_CASE)/src)
pairing-synthesis:
	$(call run_synthesis,$(PAIRING_DIR)/$(PAIRING_CASE)/synth)

test-eco-pairing: $(PAIRING_CASES)
	@mkdir -p $(PAIRING_DIR)
	@grep -v "^#" $(PAIRING_CASES) | { status=0; cases=0; \
	while IFS='	' read -r name changes patch expected names; do \
	  cases=$$((cases + 1)); \
	  if $(MAKE) --no-print-directory eco-pairing-case PAIRING_CASE=$$name > $(PAIRING_DIR)/$$name.log 2>&1; then ended=equal; else ended=fails; fi; \
	  proof="$$(grep -m 1 -o 'Verdict: [A-Z-]* (exit [0-9]*)' $(PAIRING_REAL_DIR)/$$name/equivalence/run.log 2>/dev/null)"; \
	  if [ -n "$$proof" ] && [ "$$ended" = "$$expected" ]; then \
	    echo "$$name: $$proof, as expected"; \
	  else \
	    echo "FAIL $$name: the proof $${proof:-did not run} ($$ended), expected $$expected"; status=1; \
	  fi; \
	done; test $$cases -gt 0 || { echo "FAIL no case in $(PAIRING_CASES)"; status=1; }; exit $$status; }

.PHONY: eco-synth eco-bench eco-equivalence eco-layout eco-function eco-premap eco-rehearsal eco-rehearsal-premap eco-pairing-case pairing-synthesis test-eco-pairing test-eco-function-stops eco-files test-eco-files test-eco-design test-rename-instances eco-handoff test-eco test-eco-spares test-compare-def-nets test-gds-merge-log eco-rehearsal-equivalence test-eco-rehearsal-equivalence equivalence-of equivalence-fault-of
