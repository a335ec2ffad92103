# ECO on a copy of the routed layout: make eco-function ECO=NAME
# An ECO whose folder holds spare_changes.txt is metal-only: it maps its change onto the base's spare
# cells and reroutes the touched nets alone. One with changes.txt adds cells (functional ECO).
ECO ?= id_revision
ECO_SPEC ?= eco/$(ECO)
ECO_SPARE_CHANGES ?= $(ECO_SPEC)/spare_changes.txt
ECO_STYLE ?= $(if $(wildcard $(ECO_SPARE_CHANGES)),metal,function)
ECO_FUNCTION_CHANGES ?= $(ECO_SPEC)/changes.txt
ECO_DIR = $(BUILD)/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_BENCH_TEST ?= +test=ring +seed=8 $(if $(BENCH_PERIOD_NS),+period_ns=$(BENCH_PERIOD_NS))

# the grade's design description, with the patched sources
ECO_DESIGN = $(if $(GRADE),signoff/grades/$(GRADE).design.json,design.json)

# sources: a copy of the RTL and the bench with the ECO's patches
$(ECO_SRC)/patched: $(ECO_SPEC)/rtl.patch $(ECO_SPEC)/bench.patch $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_DESIGN)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) < $(ECO_SPEC)/rtl.patch
	patch -p1 -d $(ECO_SRC) < $(ECO_SPEC)/bench.patch
	python3 -c 'import json, sys; design = json.load(open("$(ECO_DESIGN)")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(abspath $(ECO_SRC)) $(ECO_DIR)/design.json
	touch $@

# the changed RTL synthesized, for sign-off's comparison with the ECO's netlist
$(ECO_DIR)/synth/$(DESIGN_TOP).v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/synth/$(DESIGN_TOP).v: $(ECO_SRC)/patched tools/synth.tcl $(SDC_FUNC)
	$(call run_synthesis,$(ECO_DIR)/synth)

# the released layout is the start; it is copied, never edited
$(ECO_DIR)/start.odb: $(ROUTED_DB) $(FLOW_DIR)/final.def
	mkdir -p $(ECO_DIR)
	cp $(ROUTED_DB) $@
	cp $(FLOW_DIR)/final.def $(ECO_DIR)/start.def

ifeq ($(ECO_STYLE),function)
$(ECO_FLOW)/final.def: export ECO_START_DB = $(ECO_DIR)/start.odb
$(ECO_FLOW)/final.def: export ECO_CHANGES = $(ECO_FUNCTION_CHANGES)
$(ECO_FLOW)/final.def: export ECO_OUT_DIR = $(ECO_FLOW)
$(ECO_FLOW)/final.def: $(ECO_DIR)/start.odb $(ECO_FUNCTION_CHANGES) flow/eco_function.tcl flow/eco_names.tcl flow/scenes.tcl $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(ECO_FLOW)/logs
	$(call run_stage,flow/eco_function.tcl,$(ECO_FLOW)/logs/eco_function.log)

ECO_REPORT = $(ECO_FLOW)/reports/eco_function.rpt
ECO_NETLIST = $(ECO_FLOW)/final.def
else
# metal-only: map onto spares, hold every other net's wires, route the touched nets in a scratch
# design, splice them back, and compare every net's wiring with the start
$(ECO_DIR)/spares.tsv: $(ECO_DIR)/start.odb
	cp $(FLOW_DIR)/spares.tsv $@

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
endif

# the held-wiring route and the net comparison on their small cases, good and bad
test-compare-def-nets:
	@mkdir -p $(BUILD)/tests/eco_cases
	PNR_TOOL=$(PNR_TOOL) bash tests/eco/run_cases.sh $(BUILD)/tests/eco_cases

# the ECO revision's views, built and checked as the base's are
eco-handoff: eco-layout
	$(MAKE) handoff check-views check-pins HANDOFF_FLOW=$(ECO_FLOW) HANDOFF_DB=$(ECO_FLOW)/final.odb HANDOFF_DIR=$(ECO_DIR)/handoff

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

# the bench case must fail on the released RTL and pass on the changed one
# It is built by Verilator as sign-off builds the bench: the four-state simulator fires the RTL's
# assertions on unknown values before the resets.
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_PATCHED_BENCH := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(ECO_BENCH_FILES))

# $(1) list of RTL files, $(2) folder of the run
eco_bench_run = mkdir -p $(2) && \
  verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps --top-module borkum_rtx_tb --Mdir $(2) \
    -f rtl/models.f -f $(1) $(ECO_PATCHED_BENCH) > $(2)/build.log 2>&1 && \
  $(2)/Vborkum_rtx_tb $(ECO_BENCH_TEST) > $(2)/run.log 2>&1

eco-bench: $(ECO_SRC)/patched
	mkdir -p $(ECO_BENCH_DIR)
	printf '%s\n' $(RTL_FILES) > $(ECO_BENCH_DIR)/released.f
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_BENCH_DIR)/changed.f
	@if $(call eco_bench_run,$(ECO_BENCH_DIR)/released.f,$(ECO_BENCH_DIR)/released); then \
	  echo "FAIL the ECO's bench case passed on the released RTL"; exit 1; \
	fi
	@grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/released/run.log || { tail -20 $(ECO_BENCH_DIR)/released/*.log; echo "FAIL no bench verdict on the released RTL"; exit 1; }
	$(call eco_bench_run,$(ECO_BENCH_DIR)/changed.f,$(ECO_BENCH_DIR)/changed) || { tail -20 $(ECO_BENCH_DIR)/changed/*.log; exit 1; }
	@grep -q "^BENCH PASS" $(ECO_BENCH_DIR)/changed/run.log && ! grep -q "ERROR" $(ECO_BENCH_DIR)/changed/run.log \
	  || { tail -20 $(ECO_BENCH_DIR)/changed/run.log; echo "FAIL no pass on the changed RTL"; exit 1; }
	@echo "bench $(ECO_BENCH_TEST): fails on the released RTL, passes on the changed RTL"

# the ECO's netlist against the changed RTL
$(ECO_DIR)/equivalence/result: $(ECO_NETLIST) $(ECO_DIR)/synth/$(DESIGN_TOP).v tools/equivalence.mk scripts/remove_ports.py
	$(call eco_equivalence,$(ECO_FLOW)/equivalence.v,$(ECO_RTL_FILES),$(abspath $(shell readlink -f $(ECO_DIR)))/equivalence,$(ECO_DIR)/synth/stages)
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
# EQUIV_OF_ROOT, EQUIV_OF_DIR (a resolved folder for the job) and EQUIV_OF_HINTS
source_rtl = $(foreach file,$(filter-out -% +%,$(shell sed -e 's://.*::' -e 's:#.*::' $(1)/rtl/files.f)),$(if $(findstring /models/,$(file)),,$(1)/$(file)))

equivalence-of:
	$(call eco_equivalence,$(EQUIV_OF_NETLIST),$(call source_rtl,$(EQUIV_OF_ROOT)),$(EQUIV_OF_DIR),$(EQUIV_OF_HINTS))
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

.PHONY: eco-bench eco-equivalence eco-layout eco-function eco-premap eco-rehearsal eco-handoff test-eco test-eco-spares test-compare-def-nets test-gds-merge-log eco-rehearsal-equivalence test-eco-rehearsal-equivalence equivalence-of equivalence-fault-of
