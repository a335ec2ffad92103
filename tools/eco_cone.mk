# the cone of an ECO's change, synthesized onto the masters of the spare mix alone (metal-only) or onto
# the synthesis libraries at the slow corner with a bound on its delay (functional)
ECO_CONE_DIR = $(ECO_DIR)/cone
ECO_SPARE_LIBS = $(foreach group,SIMPLE_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 AO_RVT_TT_nldm_211120 OA_RVT_TT_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)
ECO_FUNCTION_LIBS = $(foreach group,SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)

$(ECO_CONE_DIR)/spare.lib: $(SPARE_MIX) scripts/spare_liberty.py
	mkdir -p $(ECO_CONE_DIR)
	python3 scripts/spare_liberty.py --mix $(SPARE_MIX) -o $@ $(ECO_SPARE_LIBS)

ifeq ($(ECO_CONE_STYLE),function)
$(ECO_CONE_DIR)/cone.v: $(ECO_CONE_SOURCE) $(ECO_CONE_SDC)
	mkdir -p $(ECO_CONE_DIR)
	gatesyn --top $(ECO_CONE_TOP) $(foreach lib,$(ECO_FUNCTION_LIBS),--lib $(lib)) $(foreach cell,$(DONT_USE_CELLS),--dont-use "$(cell)") \
	  --sdc $(ECO_CONE_SDC) --threads 2 $(foreach parameter,$(ECO_CONE_PARAMETERS),-G $(parameter)) \
	  -o $@ $(ECO_CONE_SOURCE) > $(ECO_CONE_DIR)/synthesis.log 2>&1 || { tail -20 $(ECO_CONE_DIR)/synthesis.log; rm -f $@; exit 1; }
else
$(ECO_CONE_DIR)/cone.v: $(ECO_CONE_SOURCE) $(ECO_CONE_DIR)/spare.lib
	gatesyn --top $(ECO_CONE_TOP) --lib $(ECO_CONE_DIR)/spare.lib --threads 2 $(foreach parameter,$(ECO_CONE_PARAMETERS),-G $(parameter)) \
	  -o $@ $(ECO_CONE_SOURCE) > $(ECO_CONE_DIR)/synthesis.log 2>&1 || { tail -20 $(ECO_CONE_DIR)/synthesis.log; rm -f $@; exit 1; }
endif
