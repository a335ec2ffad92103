# the cone of a metal-only change, synthesized onto the masters of the spare mix alone
ECO_CONE_DIR = $(ECO_DIR)/cone
ECO_CONE_LIBS = $(foreach group,SIMPLE_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 AO_RVT_TT_nldm_211120 OA_RVT_TT_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)

$(ECO_CONE_DIR)/spare.lib: $(SPARE_MIX) scripts/spare_liberty.py
	mkdir -p $(ECO_CONE_DIR)
	python3 scripts/spare_liberty.py --mix $(SPARE_MIX) -o $@ $(ECO_CONE_LIBS)

$(ECO_CONE_DIR)/cone.v: $(ECO_CONE_SOURCE) $(ECO_CONE_DIR)/spare.lib
	gatesyn --top $(ECO_CONE_TOP) --lib $(ECO_CONE_DIR)/spare.lib --threads 2 $(foreach parameter,$(ECO_CONE_PARAMETERS),-G $(parameter)) \
	  -o $@ $(ECO_CONE_SOURCE) > $(ECO_CONE_DIR)/synthesis.log 2>&1 || { tail -20 $(ECO_CONE_DIR)/synthesis.log; rm -f $@; exit 1; }
