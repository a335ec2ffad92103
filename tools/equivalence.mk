# equivalence of the placed netlist, the last of the landing flow, with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# resolved build folder with its inputs one level below. Scan outputs are tied low in the RTL and
# driven by the stitched chains, so they are taken off both sides; scan_en is held at 0.
# EQUIV_NETLIST, EQUIV_NAME (the folder) and EQUIV_VTS let the same job prove another netlist.
EQUIV_NETLIST ?= $(BUILD)/flow/8_detail_place.v
EQUIV_NAME ?= equivalence
EQUIV_VTS ?= $(SYNTH_VTS)
EQUIV_DIR = $(abspath $(shell readlink -f $(BUILD)))/$(EQUIV_NAME)
EQUIV_LIBS = $(foreach vt,$(EQUIV_VTS),$(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(BUILD)/$(EQUIV_NAME)/inputs.hash: $(EQUIV_NETLIST) $(RTL_FILES) $(RTL_INCLUDES) tools/equivalence.mk scripts/remove_ports.py FORCE
	$(call update_hash,$(EQUIV_VTS))

$(BUILD)/$(EQUIV_NAME)/result: $(BUILD)/$(EQUIV_NAME)/inputs.hash
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/exit_code && mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	python3 scripts/remove_ports.py --top $(DESIGN_TOP) --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	TMPDIR=/tmp $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_hif, clk_ring, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code
	@test "$$(cat $(EQUIV_DIR)/exit_code)" = 0 || { tail -20 $(EQUIV_DIR)/run.log; echo "equivalence: exit code $$(cat $(EQUIV_DIR)/exit_code)"; exit 1; }
	cp $(EQUIV_DIR)/run.log $@

equivalence: $(BUILD)/$(EQUIV_NAME)/result

# the routed netlist: clock tree, hold buffers and the chains as ordered on the tree
equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(FLOW_DIR)/final.v EQUIV_NAME=equivalence_final \
	  EQUIV_VTS="$(SYNTH_VTS) $(CLOCK_VT)"
.PHONY: equivalence equivalence-final

# equivalence of a mutant of the RTL with the RTL (make equivalence-mutant MUTANT=8)
# The mutant is the RTL with tests/cases/mutants/$(MUTANT).patch applied, synthesized by tools/synth.tcl;
# the reference is written from the unchanged RTL as above. Both designs start with the three resets
# held low and scan_mode at 0 for MUTANT_RESET_TICKS ticks, after which every input but scan_en is
# free, so the proof also covers resets far shorter than the interface allows. Exit 0 is "equal",
# 1 "different" and 2 "undecided", which fails like a difference.
MUTANT ?=
MUTANT_RESET_TICKS ?= 40
MUTANT_BUDGET_S ?= 1800
MUTANT_PATCH = tests/cases/mutants/$(MUTANT).patch
MUTANT_BUILD = $(BUILD)/mutants/$(MUTANT)
MUTANT_DIR = $(abspath $(shell readlink -f $(BUILD)))/mutants/$(MUTANT)
MUTANT_RTL_FILES = $(foreach file,$(RTL_FILES),$(MUTANT_DIR)/src/$(file))

$(MUTANT_BUILD)/inputs.hash: $(MUTANT_PATCH) $(RTL_FILES) $(RTL_INCLUDES) $(SDC_FUNC) tools/synth.tcl tools/flow.mk tools/equivalence.mk FORCE
	@test -n "$(MUTANT)" || { echo "equivalence-mutant: give MUTANT=N"; exit 1; }
	$(call update_hash,$(SYNTH_VTS) $(DONT_USE_CELLS) $(MUTANT_RESET_TICKS) $(MUTANT_BUDGET_S))

$(MUTANT_BUILD)/result: $(MUTANT_BUILD)/inputs.hash
	rm -rf $(MUTANT_DIR)/src $(MUTANT_DIR)/synth $(MUTANT_DIR)/in $(MUTANT_DIR)/job.yaml $(MUTANT_DIR)/exit_code $@
	mkdir -p $(MUTANT_DIR)/src $(MUTANT_DIR)/in
	tar -cf - $(RTL_FILES) $(RTL_INCLUDES) | tar -xf - -C $(MUTANT_DIR)/src
	patch -d $(MUTANT_DIR)/src -p1 --no-backup-if-mismatch -s < $(MUTANT_PATCH)
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(MUTANT_DIR)/synth SDC=$(SDC_FUNC) RTL_FILES="$(MUTANT_RTL_FILES)" TMPDIR=/tmp \
	  $(SYNTH_TOOL) tools/synth.tcl > $(MUTANT_DIR)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/synth.log; exit 1; }
	cp $(MUTANT_DIR)/synth/$(DESIGN_TOP).v $(MUTANT_DIR)/in/mutant.v
	cp -r $(MUTANT_DIR)/synth/stages $(MUTANT_DIR)/in/stages
	TMPDIR=/tmp $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --findings $(MUTANT_DIR)/in/reference.findings -o $(MUTANT_DIR)/in/reference.v $(RTL_FILES) > $(MUTANT_DIR)/reference.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_core_n: 0, rst_hif_n: 0, rst_ring_n: 0, scan_mode: 0}"; \
	  echo "reset_cycles: $(MUTANT_RESET_TICKS)"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_hif, clk_ring, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; } > $(MUTANT_DIR)/job.yaml
	cd $(MUTANT_DIR) && start=$$(date +%s) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; } && \
	  echo "$$(( $$(date +%s) - start ))" > seconds
	@code=$$(cat $(MUTANT_DIR)/exit_code); \
	case $$code in 0) verdict=equal;; 1) verdict=different;; 2) verdict=undecided;; *) verdict="no result";; esac; \
	echo "mutant $(MUTANT): $$verdict (exit $$code, $$(cat $(MUTANT_DIR)/seconds) s, $$(date -u '+%Y-%m-%d %H:%M') UTC)" > $(MUTANT_DIR)/verdict; \
	cat $(MUTANT_DIR)/verdict; \
	test "$$code" = 0 || { tail -5 $(MUTANT_DIR)/run.log; exit 1; }
	cat $(MUTANT_DIR)/verdict $(MUTANT_DIR)/run.log > $@

equivalence-mutant: $(MUTANT_BUILD)/result
.PHONY: equivalence-mutant

# equivalence job of a functional ECO (mk/eco.mk): $(1) netlist, $(2) RTL files, $(3) resolved folder,
# $(4) the synthesis stages given as hints, $(5) options of scripts/rename_instances.py, if any
# A new flop is paired with its RTL register through the hints, by the register's name, so a flop of
# the change that bears another name (a spare's, or the change's own) is renamed in the job's copy.
# The routed netlist holds the clock tree's SLVT cells as well. With the released synthesis's hints
# the check ran out of time on exactly the two registers that the ECO changes, so the hints are taken
# from a synthesis of the changed RTL.
EQUIV_ROUTED_LIBS = $(EQUIV_LIBS) $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(CLOCK_VT)VT_SS_nldm_*.lib*))

define eco_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	cp -r $(4) $(3)/in/stages
	python3 scripts/remove_ports.py --top $(DESIGN_TOP) --port scan_out $(1) $(3)/in/netlist.v
	$(if $(strip $(5)),python3 scripts/rename_instances.py $(5) $(3)/in/netlist.v $(3)/in/netlist.v > $(3)/rename.log \
	  || { cat $(3)/rename.log; exit 1; })
	TMPDIR=/tmp $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(3)/in/reference.findings -o $(3)/in/reference.v $(2) > $(3)/reference.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_ROUTED_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_hif, clk_ring, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; } > $(3)/job.yaml
	cd $(3) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code
	@test "$$(cat $(3)/exit_code)" = 0 || { tail -20 $(3)/run.log; echo "equivalence: exit code $$(cat $(3)/exit_code)"; exit 1; }
endef

# the check must find the mutant of tests/cases/mutants/flit_valid_reset.patch different
test-equivalence-mutant:
	@mkdir -p $(BUILD)/tests
	@if $(MAKE) --no-print-directory equivalence-mutant MUTANT=flit_valid_reset > $(BUILD)/tests/equivalence_mutant.log 2>&1; then \
	  echo "equivalence-mutant passed tests/cases/mutants/flit_valid_reset.patch"; exit 1; \
	fi
	@grep -q "^mutant flit_valid_reset: different" $(BUILD)/tests/equivalence_mutant.log
	@echo "equivalence-mutant finds tests/cases/mutants/flit_valid_reset.patch different"
.PHONY: test-equivalence-mutant
