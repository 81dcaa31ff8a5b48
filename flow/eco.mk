# ----------------------------------------------------------------------
# eco.mk    Functional ECO ERROR.SATURATED on the release 1.0 tile
# ----------------------------------------------------------------------

.PHONY: eco-sources eco-model-test eco-synth eco-cones eco-route eco-finish eco-abstract eco-picture eco-tile eco-clean

ECO          := saturated
ECO_DIR      := $(BUILD)/eco/$(ECO)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_BASE     := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv))

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# The frozen RTL, model and bench stay as they are. The patches of
# eco/saturated are applied to a copy of them in $(ECO_SRC).
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/stamp: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES),$(ECO))

$(ECO_SRC)/applied: $(ECO_SRC)/stamp
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "$(ECO_SRC): $(words $(ECO_PATCHES)) patches applied"
	@touch $@

eco-model-test: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/model/test_lgt_model.py

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))

eco-synth: $(ECO_DIR)/synth/$(TILE).v

$(ECO_DIR)/synth/stamp: FORCE | $(ECO_SRC)/applied $(TILE_PART_LEF)
	$(call stamp,$(ECO_RTL) $(TILE_SDC) $(GRADE_SDC) $(TILE_PART_VIEWS) $(SYNTH_SCRIPT) flow/common/kit.tcl,$(SYNTH_VERSION) THREADS=$(THREADS))

$(ECO_DIR)/synth/$(TILE).v: $(ECO_DIR)/synth/stamp
	@start=$$(date +%s); \
	SYNTH_TOP=$(TILE) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_OUT=$(ECO_DIR)/synth \
	SYNTH_MACRO_LIBS=$(PART_ABSTRACT)/$(PART)_slow.lib SYNTH_MACRO_LEFS=$(TILE_PART_LEF) \
	  $(SYNTH_RUN) > $(ECO_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }; \
	echo "$(TILE) eco synth $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/runtimes.txt
	@cat $(ECO_DIR)/synth/results.txt

eco-clean:
	rm -rf $(ECO_DIR)

# ----------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------

# Endpoints whose cone leaves differ between the synthesized netlists of
# the frozen and the patched RTL, and the cones of the patched netlist
# that drive them, as Tcl for the ECO stage
ECO_LIBS  = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs slow]' | tclsh)
ECO_TWINS = $(shell echo 'source flow/common/kit.tcl; foreach {plain scan} $$kit_scan_twins { puts -nonewline "$$plain=$$scan " }' | tclsh)

eco-cones: $(ECO_DIR)/cones/cones.tcl

$(ECO_DIR)/cones/stamp: FORCE | $(ECO_DIR)/synth/$(TILE).v $(TILE_DIR)/synth/$(TILE).v
	$(call stamp,$(TILE_DIR)/synth/$(TILE).v $(ECO_DIR)/synth/$(TILE).v $(PART_ABSTRACT)/$(PART)_slow.lib \
	  scripts/eco_cones.py flow/common/kit.tcl,$(ECO))

$(ECO_DIR)/cones/cones.tcl: $(ECO_DIR)/cones/stamp
	python3 scripts/eco_cones.py --old $(TILE_DIR)/synth/$(TILE).v --new $(ECO_DIR)/synth/$(TILE).v \
	  $(addprefix --lib ,$(ECO_LIBS) $(PART_ABSTRACT)/$(PART)_slow.lib) $(addprefix --scan-twin ,$(ECO_TWINS)) \
	  --prefix eco_$(ECO)_ --tcl $@ --report $(ECO_DIR)/cones/cones.txt

# ----------------------------------------------------------------------
# ECO on the routed database of release 1.0
# ----------------------------------------------------------------------

# The new cells are placed with every start cell locked, joined to the
# clock tree and a chain, and routed incrementally. Fill, GDS and views
# then follow the release's own stages, run on the ECO's folder.
ECO_START := $(TILE_DIR)/route/$(TILE).odb

eco-route: $(ECO_DIR)/route/$(TILE).odb

$(ECO_DIR)/route/stamp: FORCE | $(ECO_START) $(ECO_DIR)/cones/cones.tcl
	$(call stamp,$(ECO_START) $(ECO_DIR)/cones/cones.tcl $(ECO_DIR)/synth/$(TILE).sdc $(TILE_PART_VIEWS) \
	  $(TILE_COMMON) flow/$(TILE)/eco.tcl,$(TILE_LAYOUT_WORDS))

$(ECO_DIR)/route/$(TILE).odb: $(ECO_DIR)/route/stamp
	@mkdir -p $(ECO_DIR)/route
	@start=$$(date +%s); \
	LEVEL_DIR=$(ECO_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) ECO_START=$(ECO_START) \
	ECO_CONES=$(ECO_DIR)/cones/cones.tcl \
	  $(PNR_RUN) $(ECO_DIR)/route/eco.log flow/$(TILE)/eco.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_DIR)/route/eco.log; exit 1; }; \
	echo "$(TILE) eco route $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/runtimes.txt

# ----------------------------------------------------------------------
# Fill, final database, GDS and views of the ECO
# ----------------------------------------------------------------------

# Runs a stage of the top on the ECO's folder: $(call eco_layout,STAGE)
define eco_layout
	@mkdir -p $(ECO_DIR)/$(1)
	@start=$$(date +%s); \
	LEVEL_DIR=$(ECO_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
	  $(PNR_RUN) $(ECO_DIR)/$(1)/$(1).log flow/$(TILE)/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_DIR)/$(1)/$(1).log; exit 1; }; \
	echo "$(TILE) eco $(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/runtimes.txt
endef

eco-finish: $(ECO_DIR)/finish/$(TILE).gds

$(ECO_DIR)/finish/stamp: FORCE | $(ECO_DIR)/route/$(TILE).odb
	$(call stamp,$(ECO_DIR)/route/$(TILE).odb $(TILE_PART_VIEWS) $(TILE_COMMON) flow/$(TILE)/finish.tcl,$(TILE_LAYOUT_WORDS))

$(ECO_DIR)/finish/$(TILE).odb: $(ECO_DIR)/finish/stamp
	$(call eco_layout,finish)

$(ECO_DIR)/finish/$(TILE).gds: $(ECO_DIR)/finish/$(TILE).odb $(TILE_PART_GDS) $(TILE_PART_LEF) \
                               flow/$(TILE)/gds.py flow/common/gds.py
	$(PYTHON) flow/$(TILE)/gds.py $(ECO_DIR)/finish/$(TILE).def $@ --lef $(TILE_PART_LEF) --gds $(TILE_PART_GDS) \
	  > $(ECO_DIR)/finish/gds.log 2>&1 || { tail -20 $(ECO_DIR)/finish/gds.log; exit 1; }
	@cat $(ECO_DIR)/finish/gds.log

eco-abstract: $(ECO_DIR)/abstract/$(TILE).lef

$(ECO_DIR)/abstract/stamp: FORCE | $(ECO_DIR)/finish/$(TILE).odb $(TILE_DIR)/abstract/$(TILE).lef
	$(call stamp,$(ECO_DIR)/finish/$(TILE).odb $(ECO_DIR)/finish/$(TILE).spef $(TILE_PART_VIEWS) \
	  $(PART_ABSTRACT)/$(PART)_typical.lib $(TILE_COMMON) flow/$(TILE)/abstract.tcl,$(TILE_LAYOUT_WORDS))

$(ECO_DIR)/abstract/$(TILE).lef: $(ECO_DIR)/abstract/stamp
	@start=$$(date +%s); \
	for corner in slow fast typical; do \
	  LEVEL_DIR=$(ECO_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) ABSTRACT_CORNER=$$corner \
	    $(PNR_RUN) $(ECO_DIR)/abstract/abstract_$$corner.log flow/$(TILE)/abstract.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_DIR)/abstract/abstract_$$corner.log; exit 1; }; \
	done; \
	echo "$(TILE) eco abstract $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/runtimes.txt
	@cmp -s $@ $(TILE_DIR)/abstract/$(TILE).lef \
	  || { echo "$@: the ECO tile's LEF differs from release 1.0's"; diff $@ $(TILE_DIR)/abstract/$(TILE).lef | head; exit 1; }
	@echo "$@: identical to release 1.0's LEF"

eco-picture: $(ECO_DIR)/finish/$(TILE).png

$(ECO_DIR)/finish/$(TILE).png: $(ECO_DIR)/finish/$(TILE).odb $(TILE_PART_LEF) flow/common/picture.tcl
	PICTURE_DEF=$(ECO_DIR)/finish/$(TILE).def PICTURE_PNG=$@ PICTURE_LEFS=$(TILE_PART_LEF) \
	PICTURE_RESOLUTION=$(TILE_PICTURE_RESOLUTION) \
	  $(VIEWER_RUN) flow/common/picture.tcl > $(ECO_DIR)/finish/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/finish/picture.log; exit 1; }

eco-tile: eco-finish eco-abstract
