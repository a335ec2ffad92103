# placed timing of the derivative's named paths: the SRAM read paths, the ack table decode and both
# loops in both directions, at SS with ideal clocks
NAMED_PATHS_TCL = flow/levels/lr/placed_paths.tcl

$(FLOW_DIR)/reports/8_named_paths.rpt: $(FLOW_DIR)/8_detail_place.odb $(NAMED_PATHS_TCL) flow/wire_rc.tcl $(SDC_FUNC)
	$(call run_stage,$(NAMED_PATHS_TCL),$(FLOW_DIR)/logs/8_named_paths.log)

named-paths: $(FLOW_DIR)/reports/8_named_paths.rpt
	@cat $<

.PHONY: named-paths
