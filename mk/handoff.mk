# hand-off views for the NIC top
# An ECO revision ships its own layout, netlist, SPEF and models from its folder
# (HANDOFF_FLOW, HANDOFF_DB), with the base's offsets and scan chains, which a metal-only ECO keeps.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FLOW ?= $(FLOW_DIR)
HANDOFF_DB ?= $(ROUTED_DB)
HANDOFF_WORK = $(HANDOFF_FLOW)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_REPO ?= .
PYTHON_EXE ?= python3

# The kit has one set of extraction rules, so the flow extracts once and that SPEF serves every
# corner. It is named for its RC corner.
HANDOFF_RC = nominal

# inputs written by other parts of the flow
# The chain list is traced from the routed netlist until the flow writes its own; set
# HANDOFF_SCAN_ORDER = $(HANDOFF_FLOW)/reports/scan_order.tsv to ship that one.
OFFSET_EVIDENCE ?= $(FLOW_DIR)/reports/offset_evidence.tsv
HANDOFF_SCAN_ORDER ?= $(HANDOFF_WORK)/scan_order.tsv

HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_TOP)_$(mode)_$(corner).lib))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_TOP)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP)_$(HANDOFF_RC).spef $(HANDOFF_LIBS) \
  $(HANDOFF_SDCS) $(DESIGN_TOP)_offsets.tsv $(DESIGN_TOP)_scan_chains.tsv $(DESIGN_TOP)_spares.tsv

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(HANDOFF_FLOW)/final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(HANDOFF_FLOW)/final.v
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_$(HANDOFF_RC).spef: $(HANDOFF_FLOW)/final.spef
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).lef: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/$(DESIGN_TOP).lef: export ROUTED_DB := $(HANDOFF_DB)
$(HANDOFF_DIR)/$(DESIGN_TOP).lef: export FLOW_DIR := $(HANDOFF_FLOW)
$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(HANDOFF_DB) flow/handoff_views.tcl
	mkdir -p $(dir $@)
	$(call run_stage,flow/handoff_views.tcl,$(HANDOFF_FLOW)/logs/handoff_views.log)

# timing models, one mode and one corner per session
# The models are written from the constraints without set_driving_cell, because the driver of the
# clock port would otherwise be counted into every arc.
MODE_SDC_func = $(SDC_FUNC)
MODE_SDC_shift = $(SDC_SHIFT)

define handoff_model_rule
$(HANDOFF_WORK)/model_$(1).sdc: $(MODE_SDC_$(1))
	mkdir -p $$(dir $$@)
	sed '/set_driving_cell/d' $$< > $$@

$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.lib: export HANDOFF_MODE = $(1)
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.lib: export HANDOFF_CORNER = $$*
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.lib: export ROUTED_DB := $(HANDOFF_DB)
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.lib: export FLOW_DIR := $(HANDOFF_FLOW)
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.lib: export HANDOFF_SDC = $(HANDOFF_WORK)/model_$(1).sdc
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.lib: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.lib: $(HANDOFF_DB) $(HANDOFF_FLOW)/final.spef $(HANDOFF_WORK)/model_$(1).sdc \
                                         flow/handoff_timing.tcl flow/corner_libraries.tcl
	mkdir -p $$(dir $$@)
	$$(call run_stage,flow/handoff_timing.tcl,$(HANDOFF_FLOW)/logs/handoff_$(1)_$$*.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model_rule,$(mode))))

# constraints of both modes at each corner, with the port budgets as plain delays
$(HANDOFF_WORK)/arrivals_%.done: export HANDOFF_CORNER = $*
$(HANDOFF_WORK)/arrivals_%.done: export ROUTED_DB := $(HANDOFF_DB)
$(HANDOFF_WORK)/arrivals_%.done: export FLOW_DIR := $(HANDOFF_FLOW)
$(HANDOFF_WORK)/arrivals_%.done: export HANDOFF_WORK := $(HANDOFF_WORK)
$(HANDOFF_WORK)/arrivals_%.done: $(HANDOFF_DB) $(HANDOFF_FLOW)/final.spef $(SDC_FUNC) $(SDC_SHIFT) flow/handoff_sdc.tcl flow/corner_libraries.tcl
	mkdir -p $(dir $@)
	$(call run_stage,flow/handoff_sdc.tcl,$(HANDOFF_FLOW)/logs/handoff_sdc_$*.log)
	touch $@

.PRECIOUS: $(HANDOFF_WORK)/arrivals_%.done

define handoff_sdc_rule
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.sdc: $(HANDOFF_WORK)/arrivals_%.done scripts/handoff_sdc.py
	mkdir -p $$(dir $$@)
	python3 scripts/handoff_sdc.py --sdc $(HANDOFF_WORK)/$(1)_$$*_read.sdc --arrivals $(HANDOFF_WORK)/$(1)_$$*_arrivals.tsv \
	  --mode $(1) --corner $$* -o $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode))))

# offsets with the reason for each SRAM clock pin
# offset-evidence is a phony target, so the file that it writes gets a rule of its own here.
$(FLOW_DIR)/reports/offset_evidence.tsv: $(ROUTED_DB) $(FLOW_DIR)/final.spef $(OFFSETS_FILE) scripts/offset_evidence.tcl
	$(MAKE) --no-print-directory offset-evidence

$(HANDOFF_DIR)/$(DESIGN_TOP)_offsets.tsv: $(OFFSETS_FILE) $(OFFSET_EVIDENCE) scripts/handoff_offsets.py
	mkdir -p $(dir $@)
	python3 scripts/handoff_offsets.py --offsets $(OFFSETS_FILE) --evidence $(OFFSET_EVIDENCE) -o $@

# scan chains
# The chain report is written beside the stitching stage and has no rule of its own, so the
# netlist, which follows it, stands for it.
$(HANDOFF_WORK)/scan_order.tsv: $(HANDOFF_FLOW)/final.v scripts/handoff_scan_order.py
	mkdir -p $(dir $@)
	python3 scripts/handoff_scan_order.py --netlist $(HANDOFF_FLOW)/final.v --report $(FLOW_DIR)/reports/scan_chains.rpt \
	  --top $(DESIGN_TOP) -o $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_scan_chains.tsv: $(HANDOFF_SCAN_ORDER)
	mkdir -p $(dir $@)
	cp $< $@

# spare cells, free or used
$(HANDOFF_DIR)/$(DESIGN_TOP)_spares.tsv: $(HANDOFF_FLOW)/final.def $(FLOW_DIR)/spares.tsv scripts/spare_list.py
	mkdir -p $(dir $@)
	python3 scripts/spare_list.py --def $(HANDOFF_FLOW)/final.def --spares $(FLOW_DIR)/spares.tsv -o $@

# Files that an older flow left in the folder would ship unlisted, so they are removed.
$(HANDOFF_DIR)/MANIFEST.tsv: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	cd $(HANDOFF_DIR) && for file in *; do \
	  case " $(HANDOFF_FILES) MANIFEST.tsv " in *" $$file "*) ;; *) echo "removing $$file, no hand-off file"; rm -rf "$$file";; esac; \
	done
	python3 scripts/handoff_manifest.py --repo $(HANDOFF_REPO) --dir $(HANDOFF_DIR) -o $@ $(HANDOFF_FILES)

handoff: $(HANDOFF_DIR)/MANIFEST.tsv
	@cat $<

# ports, outline and checksums of the views, against each other
HANDOFF_CHECK_ARGS = --top $(DESIGN_TOP) --gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
  --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v --liberty $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LIBS)) \
  --sdc $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDCS)) --scan-chains $(HANDOFF_DIR)/$(DESIGN_TOP)_scan_chains.tsv \
  --offsets $(HANDOFF_DIR)/$(DESIGN_TOP)_offsets.tsv --spares $(HANDOFF_DIR)/$(DESIGN_TOP)_spares.tsv \
  --manifest $(HANDOFF_DIR)/MANIFEST.tsv $(if $(HANDOFF_UNCHAINED),--unchained $(HANDOFF_UNCHAINED))
HANDOFF_CHAINS = $(shell echo '$(SCAN_CHAINS)' | tr ' ' '\n' | awk -F: '{count += $$2} END {print count + 0}')

check-views: $(HANDOFF_DIR)/MANIFEST.tsv
	$(PYTHON_EXE) scripts/check_views.py $(HANDOFF_CHECK_ARGS) --chain-count $(HANDOFF_CHAINS)

# the check must reject its bad case and a missing input
BAD_VIEWS = tests/cases/bad_views
BAD_VIEWS_OUT = $(BUILD)/tests/bad_views

test-check-views:
	@mkdir -p $(BAD_VIEWS_OUT)
	$(PYTHON_EXE) $(BAD_VIEWS)/outline.py $(BAD_VIEWS_OUT)/block.gds
	@if $(PYTHON_EXE) scripts/check_views.py --top block --gds $(BAD_VIEWS_OUT)/block.gds --lef $(BAD_VIEWS)/block.lef \
	    --netlist $(BAD_VIEWS)/block.v --liberty $(BAD_VIEWS)/block_SS.lib $(BAD_VIEWS)/block_shift_SS.lib $(BAD_VIEWS)/block_shift_FF.lib \
	    --sdc $(BAD_VIEWS)/block_func_SS.sdc \
	    --scan-chains $(BAD_VIEWS)/block_scan_chains.tsv \
	    --offsets $(BAD_VIEWS)/block_offsets.tsv --spares $(BAD_VIEWS)/block_spares.tsv \
	    --manifest $(BAD_VIEWS)/MANIFEST.tsv > $(BAD_VIEWS_OUT)/check.log 2>&1; then \
	  echo "check_views.py passed $(BAD_VIEWS)"; exit 1; \
	fi
	@grep -q "^FAIL port data_out: missing from block.lef" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL port data_in: 8 bits in block.lef, 16 in block.v" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL port ready: output in block_SS.lib, input in block.v" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL block_func_SS.sdc names port data_ok" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL block_func_SS.sdc: clock fast_clk is on no port" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL outline: block.lef is 20.000 x 10.000 um, block.gds 20.000 x 12.000 um" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL MANIFEST.tsv: block.v checksum" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL block_offsets.tsv: u_mem/clk is on no instance of the netlist" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL block_spares.tsv: spare_000_inv_0 is listed but not in the netlist" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL block_scan_chains.tsv: chain 0 position 0 is f1 in the list, f0 in the netlist" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL block_shift_FF.lib: library block_shift_SS, not block_shift_FF" $(BAD_VIEWS_OUT)/check.log
	@grep -q "^FAIL clock to output: the shift FF model (106.7 ps) is not faster than the shift SS model (96.7 ps)" $(BAD_VIEWS_OUT)/check.log
	@if $(PYTHON_EXE) scripts/check_views.py --top block --gds $(BAD_VIEWS_OUT)/none.gds --lef $(BAD_VIEWS)/block.lef \
	    --netlist $(BAD_VIEWS)/block.v --liberty $(BAD_VIEWS)/block_SS.lib --sdc $(BAD_VIEWS)/block_func_SS.sdc \
	    --scan-chains $(BAD_VIEWS)/block_scan_chains.tsv \
	    --offsets $(BAD_VIEWS)/block_offsets.tsv --manifest $(BAD_VIEWS)/MANIFEST.tsv > $(BAD_VIEWS_OUT)/missing.log 2>&1; then \
	  echo "check_views.py passed without a GDS"; exit 1; \
	fi
	@grep -q "^FAIL cannot read .*none.gds" $(BAD_VIEWS_OUT)/missing.log
	@echo "check_views.py rejects tests/cases/bad_views and a missing GDS"
	@test -z "$(filter lr,$(LEVEL))" || $(MAKE) --no-print-directory test-check-views-lr

# the derivative's own views held to the base's 18 chains
# The views must be built first: the test asks for no layout stage.
test-check-views-lr:
	@test -f $(HANDOFF_DIR)/MANIFEST.tsv || { echo "FAIL no hand-off views in $(HANDOFF_DIR): run make LEVEL=lr handoff"; exit 1; }
	@mkdir -p $(BAD_VIEWS_OUT)
	@if $(PYTHON_EXE) scripts/check_views.py $(HANDOFF_CHECK_ARGS) --chain-count 18 > $(BAD_VIEWS_OUT)/chains_lr.log 2>&1; then \
	  echo "check_views.py passed $(HANDOFF_CHAINS) chains against 18"; exit 1; \
	fi
	@grep -q "^FAIL $(DESIGN_TOP)_scan_chains.tsv: $(HANDOFF_CHAINS) chains, the settings give 18" $(BAD_VIEWS_OUT)/chains_lr.log
	@test $$(grep -c "^FAIL" $(BAD_VIEWS_OUT)/chains_lr.log) -eq 1 || { cat $(BAD_VIEWS_OUT)/chains_lr.log; exit 1; }
	@echo "check_views.py rejects the derivative's views against the base's chain count"

# each model against the block's own timing at its corner, for a few port arcs of each mode
COMPARE_INPUTS_func = rec_valid rec_data[0] ack_valid ack_data[0]
COMPARE_OUTPUTS_func = flit_valid flit_data[0] cpl_valid cpl_data[0]
# In shift mode the first and last clk_core chains, the clk_hif chain and the clk_ring chain, which
# come last.
COMPARE_HIF_CHAIN = $(shell expr $(HANDOFF_CHAINS) - 2)
COMPARE_RING_CHAIN = $(shell expr $(HANDOFF_CHAINS) - 1)
COMPARE_INPUTS_shift = scan_en scan_in[0] scan_in[$(COMPARE_HIF_CHAIN)] scan_in[$(COMPARE_RING_CHAIN)]
COMPARE_OUTPUTS_shift = scan_out[0] scan_out[$(shell expr $(HANDOFF_CHAINS) - 3)] scan_out[$(COMPARE_HIF_CHAIN)] scan_out[$(COMPARE_RING_CHAIN)]

# Largest difference of a model arc from the block's own path, in ps. An output arc is read between
# two load indexes of its table, which leaves it up to about 1 ps off the block. An arc of another
# corner or of the other (early or late) side is off by 10 ps or more.
COMPARE_TOLERANCE = 2

define handoff_compare_rules
COMPARE_PATTERNS_$(1) = $(foreach kind,compare constraints standalone context,$(HANDOFF_WORK)/$(kind)_$(1)_%.rpt)
$$(COMPARE_PATTERNS_$(1)): export HANDOFF_MODE = $(1)
$$(COMPARE_PATTERNS_$(1)): export HANDOFF_CORNER = $$*
$$(COMPARE_PATTERNS_$(1)): export COMPARE_INPUTS = $(COMPARE_INPUTS_$(1))
$$(COMPARE_PATTERNS_$(1)): export COMPARE_OUTPUTS = $(COMPARE_OUTPUTS_$(1))
$$(COMPARE_PATTERNS_$(1)): export COMPARE_REPORT = $$@

# the block under the model's own constraints
$(HANDOFF_WORK)/compare_$(1)_%.rpt: export COMPARE_SDC = $(HANDOFF_WORK)/model_$(1).sdc
$(HANDOFF_WORK)/compare_$(1)_%.rpt: $(ROUTED_DB) $(FLOW_DIR)/final.spef $(HANDOFF_WORK)/model_$(1).sdc flow/handoff_compare.tcl
	$$(call run_stage,flow/handoff_compare.tcl,$(FLOW_DIR)/logs/handoff_compare_$(1)_$$*.log)

# the same paths under the block's constraints and under the hand-off SDC of that corner
$(HANDOFF_WORK)/constraints_$(1)_%.rpt: export COMPARE_SDC = $(MODE_SDC_$(1))
$(HANDOFF_WORK)/constraints_$(1)_%.rpt: $(ROUTED_DB) $(FLOW_DIR)/final.spef $(MODE_SDC_$(1)) flow/handoff_compare.tcl
	$$(call run_stage,flow/handoff_compare.tcl,$(FLOW_DIR)/logs/handoff_constraints_$(1)_$$*.log)

$(HANDOFF_WORK)/standalone_$(1)_%.rpt: export COMPARE_SDC = $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_$$*.sdc
$(HANDOFF_WORK)/standalone_$(1)_%.rpt: $(ROUTED_DB) $(FLOW_DIR)/final.spef $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.sdc flow/handoff_compare.tcl
	$$(call run_stage,flow/handoff_compare.tcl,$(FLOW_DIR)/logs/handoff_standalone_$(1)_$$*.log)

# the model alone, in a netlist that holds only it, under the same hand-off SDC
$(HANDOFF_WORK)/context_$(1)_%.rpt: export HANDOFF_DIR := $(HANDOFF_DIR)
$(HANDOFF_WORK)/context_$(1)_%.rpt: export CONTEXT_NETLIST = $(HANDOFF_WORK)/context.v
$(HANDOFF_WORK)/context_$(1)_%.rpt: export COMPARE_SDC = $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_$$*.sdc
$(HANDOFF_WORK)/context_$(1)_%.rpt: $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_%.sdc \
                                     $(HANDOFF_WORK)/context.v flow/handoff_context.tcl
	$$(call run_stage,flow/handoff_context.tcl,$(FLOW_DIR)/logs/handoff_context_$(1)_$$*.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_compare_rules,$(mode))))

$(HANDOFF_WORK)/context.v: $(HANDOFF_DIR)/$(DESIGN_TOP).v scripts/handoff_wrapper.py
	python3 scripts/handoff_wrapper.py --netlist $< --top $(DESIGN_TOP) -o $@

COMPARE_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,compare constraints standalone context,\
  $(HANDOFF_WORK)/$(kind)_$(mode)_$(corner).rpt)))
compare_ports = $(foreach mode,$(HANDOFF_MODES),'$(mode)=$(subst $(space),$(comma),$(strip $(COMPARE_$(1)_$(mode))))')

compare-views: $(COMPARE_REPORTS) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LIBS)) scripts/compare_views.py
	python3 scripts/compare_views.py --dir $(HANDOFF_WORK) --handoff $(HANDOFF_DIR) --top $(DESIGN_TOP) \
	  --corners $(HANDOFF_CORNERS) --inputs $(call compare_ports,INPUTS) --outputs $(call compare_ports,OUTPUTS) \
	  --load 5 --tolerance $(COMPARE_TOLERANCE) -o $(HANDOFF_WORK)/compare_views.tsv

# the comparison must reject a hold arc moved in the model, a missing report and a missing arc
# The moved arc passes at a 10 ps tolerance, so that the later runs fail on what is missing alone.
BAD_COMPARE = tests/cases/bad_compare
BAD_COMPARE_OUT = $(BUILD)/tests/bad_compare
BAD_COMPARE_ARGS = --handoff $(BAD_COMPARE) --top block --corners SS --outputs func=dout --load 5

test-compare-views:
	@rm -rf $(BAD_COMPARE_OUT) && mkdir -p $(BAD_COMPARE_OUT)/missing
	@if python3 scripts/compare_views.py --dir $(BAD_COMPARE) $(BAD_COMPARE_ARGS) --inputs func=din --tolerance $(COMPARE_TOLERANCE) \
	    -o $(BAD_COMPARE_OUT)/check.tsv > $(BAD_COMPARE_OUT)/check.log 2>&1; then \
	  echo "compare_views.py passed $(BAD_COMPARE)"; exit 1; \
	fi
	@grep -q "^FAIL hold din v, func SS: model 25.0 ps, block 20.0 ps" $(BAD_COMPARE_OUT)/check.log
	@cp $(BAD_COMPARE)/* $(BAD_COMPARE_OUT)/missing/ && rm $(BAD_COMPARE_OUT)/missing/context_func_SS.rpt
	@if python3 scripts/compare_views.py --dir $(BAD_COMPARE_OUT)/missing $(BAD_COMPARE_ARGS) --inputs func=din --tolerance 10 \
	    -o $(BAD_COMPARE_OUT)/missing.tsv > $(BAD_COMPARE_OUT)/missing.log 2>&1; then \
	  echo "compare_views.py passed without context_func_SS.rpt"; exit 1; \
	fi
	@grep -q "^FAIL cannot read .*context_func_SS.rpt" $(BAD_COMPARE_OUT)/missing.log
	@if python3 scripts/compare_views.py --dir $(BAD_COMPARE) $(BAD_COMPARE_ARGS) --inputs func=din,din_spare --tolerance 10 \
	    -o $(BAD_COMPARE_OUT)/spare.tsv > $(BAD_COMPARE_OUT)/spare.log 2>&1; then \
	  echo "compare_views.py passed without arcs of din_spare"; exit 1; \
	fi
	@grep -q "^FAIL compare_func_SS.rpt: 0 max paths from din_spare" $(BAD_COMPARE_OUT)/spare.log
	@grep -q "^FAIL compare_func_SS.rpt: 0 min paths from din_spare" $(BAD_COMPARE_OUT)/spare.log
	@for count in check:1 missing:1 spare:2; do \
	  log=$(BAD_COMPARE_OUT)/$${count%:*}.log; \
	  test $$(grep -c "^FAIL" $$log) -eq $${count#*:} || { cat $$log; exit 1; }; \
	done
	@echo "compare_views.py rejects $(BAD_COMPARE), a missing report and a missing arc"

.PHONY: handoff check-views test-check-views test-check-views-lr compare-views test-compare-views
