# store and manifest clock pins against the registers, and the SRAM paths, on the extracted routes;
# SS and FF each in a session of their own
SRAM_CLOCK_DB ?= $(ROUTED_DB)
SRAM_CLOCK_SPEF ?= $(FLOW_DIR)/final.spef
SRAM_CLOCK_DIR ?= $(TARGETS_DIR)

sram-clocks: $(SRAM_CLOCK_DB) $(SRAM_CLOCK_SPEF) scripts/sram_clocks.tcl
	mkdir -p $(SRAM_CLOCK_DIR)
	for corner in SS FF; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(SRAM_CLOCK_DB) CLOCK_SDC=$(SDC_FUNC) CLOCK_SPEF=$(SRAM_CLOCK_SPEF) \
	    CLOCK_REPORT=$(SRAM_CLOCK_DIR)/sram_clocks_$$corner.rpt \
	    $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS) -log $(SRAM_CLOCK_DIR)/sram_clocks_$$corner.log \
	    scripts/sram_clocks.tcl > /dev/null 2>&1 || { tail -20 $(SRAM_CLOCK_DIR)/sram_clocks_$$corner.log; exit 1; }; \
	done
	@cat $(SRAM_CLOCK_DIR)/sram_clocks_SS.rpt $(SRAM_CLOCK_DIR)/sram_clocks_FF.rpt

.PHONY: sram-clocks
