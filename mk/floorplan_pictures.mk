# pictures of a placed floorplan, before the clock tree: macros, pin channels, pins and placement
# density, drawn from the detailed placement and copied under runs/pictures/FLOORPLAN_RUN
FLOORPLAN_RUN ?=
FLOORPLAN_PICTURE_DIR = $(FLOW_DIR)/pictures_placed
FLOORPLAN_PICTURE_WIDTH = 1200

floorplan-pictures: export PICTURE_DEF = $(FLOW_DIR)/8_detail_place.def
floorplan-pictures: export PICTURE_DIR := $(FLOORPLAN_PICTURE_DIR)
floorplan-pictures: export PICTURE_WIDTH = $(FLOORPLAN_PICTURE_WIDTH)
floorplan-pictures: export PICTURE_RUN := $(FLOORPLAN_RUN)
floorplan-pictures: $(FLOW_DIR)/8_detail_place.odb flow/layout_pictures.tcl
	@test -n "$(FLOORPLAN_RUN)" || { echo "name the layout run: make floorplan-pictures FLOORPLAN_RUN=name"; exit 1; }
	$(call run_viewer,flow/layout_pictures.tcl,$(FLOW_DIR)/logs/pictures_placed.log)
	@$(call check_sizes,$(FLOORPLAN_PICTURE_DIR)/borkum_rtx.floorplan.png $(FLOORPLAN_PICTURE_DIR)/borkum_rtx.density.png,$(PICTURE_MAX_BYTES))
	mkdir -p runs/pictures/$(FLOORPLAN_RUN)
	cp $(FLOORPLAN_PICTURE_DIR)/borkum_rtx.floorplan.png runs/pictures/$(FLOORPLAN_RUN)/$(DESIGN_TOP).floorplan.png
	cp $(FLOORPLAN_PICTURE_DIR)/borkum_rtx.density.png runs/pictures/$(FLOORPLAN_RUN)/$(DESIGN_TOP).placed_density.png

.PHONY: floorplan-pictures
