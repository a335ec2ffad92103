# equivalence of the placed netlist, the last of the landing flow, with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# resolved build folder with its inputs one level below. Scan outputs are tied low in the RTL and
# driven by the stitched chains, so they are taken off both sides; scan_en is held at 0.
EQUIV_DIR = $(abspath $(shell readlink -f $(BUILD)))/equivalence
EQUIV_LIBS = $(foreach vt,$(SYNTH_VTS),$(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(BUILD)/equivalence/inputs.hash: $(BUILD)/flow/8_detail_place.v $(RTL_FILES) tools/equivalence.mk scripts/remove_ports.py FORCE
	$(call update_hash,$(SYNTH_VTS))

$(BUILD)/equivalence/result: $(BUILD)/equivalence/inputs.hash
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/exit_code && mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	python3 scripts/remove_ports.py --top $(DESIGN_TOP) --port scan_out $(BUILD)/flow/8_detail_place.v $(EQUIV_DIR)/in/netlist.v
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

equivalence: $(BUILD)/equivalence/result
.PHONY: equivalence
