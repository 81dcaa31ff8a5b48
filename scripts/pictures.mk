# ----------------------------------------------------------------------
# pictures.mk    Floorplan and release pictures of the tile
# ----------------------------------------------------------------------

.PHONY: floorplan-pictures

BUILD ?= build

FLOORPLAN_PYTHON   ?= $(or $(PYTHON_EXE),python3)
FLOORPLAN_KIT_LEF   = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
FLOORPLAN_LEFS      = $(addprefix $(FLOORPLAN_KIT_LEF)/,asap7_tech_1x_201209.lef \
                        asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                        asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
FLOORPLAN_PART_LEF  = $(or $(PART_ABSTRACT),$(BUILD)/lgt_part/abstract)/lgt_part.lef
FLOORPLAN_PART_DEF  = $(BUILD)/lgt_part/finish/lgt_part.def
# Release 1.1: the tile is the ECO's
FLOORPLAN_TILE_DEF  = $(ECO_DIR)/finish/lgt_tile.def
FLOORPLAN_IMAGES    = doc/images
FLOORPLAN_INPUTS    = $(FLOORPLAN_PART_DEF) $(FLOORPLAN_TILE_DEF) $(FLOORPLAN_PART_LEF) $(FLOORPLAN_LEFS)

# Commit or run that built the layouts, for the captions
FLOORPLAN_LAYOUT   ?=

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# The pictures are committed, so their dates say nothing about the
# layouts in BUILD: both are drawn again on every call.
floorplan-pictures:
	@for file in $(FLOORPLAN_INPUTS); do \
	  test -f "$$file" || { echo "$@: missing input $$file"; exit 1; }; \
	done
	@echo "$@: generated pictures of the routed layouts in $(BUILD), into $(FLOORPLAN_IMAGES)"
	@$(FLOORPLAN_PYTHON) scripts/floorplan_picture.py $(FLOORPLAN_PART_DEF) \
	  $(FLOORPLAN_IMAGES)/lgt_part_floorplan.png $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
	  --layout "$(FLOORPLAN_LAYOUT)"
	@$(FLOORPLAN_PYTHON) scripts/floorplan_picture.py $(FLOORPLAN_TILE_DEF) \
	  $(FLOORPLAN_IMAGES)/lgt_tile_floorplan.png $(addprefix --lef ,$(FLOORPLAN_LEFS) $(FLOORPLAN_PART_LEF)) \
	  --part-def $(FLOORPLAN_PART_DEF) --layout "$(FLOORPLAN_LAYOUT)"

# ----------------------------------------------------------------------
# Release picture
# ----------------------------------------------------------------------

.PHONY: release-picture

# The routed tile of a grade's metal revision with the spare sets and the
# spares that the revision used: make GRADE=1g6_lp release-picture
RELEASE_OF_1g6    := 1.3
RELEASE_OF_1g6_lp := 1.5
RELEASE_NAME       = $(RELEASE_OF_$(GRADE))
RELEASE_PICTURE    = $(FLOORPLAN_IMAGES)/release-$(RELEASE_NAME).png
RELEASE_INPUTS     = $(METAL_DIR)/finish/$(TILE).def $(TILE_DIR)/finish/$(TILE).def \
                     $(PART_DIR)/finish/$(PART).def $(TILE_PART_LEF) $(FLOORPLAN_LEFS)

# Run or commit that built the layouts, for the caption
RELEASE_LAYOUT ?=

release-picture:
	@test -n "$(RELEASE_NAME)" || { echo "$@: grade '$(GRADE)' has no released metal revision"; exit 1; }
	@for file in $(RELEASE_INPUTS); do \
	  test -f "$$file" || { echo "$@: missing input $$file"; exit 1; }; \
	done
	$(FLOORPLAN_PYTHON) scripts/release_picture.py $(METAL_DIR)/finish/$(TILE).def $(RELEASE_PICTURE) \
	  --base $(TILE_DIR)/finish/$(TILE).def --part-def $(PART_DIR)/finish/$(PART).def \
	  $(addprefix --lef ,$(FLOORPLAN_LEFS) $(TILE_PART_LEF)) \
	  --release $(RELEASE_NAME) --grade $(GRADE) --layout "$(RELEASE_LAYOUT)"
