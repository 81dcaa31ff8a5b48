# ----------------------------------------------------------------------
# metal.mk    Metal-only revision ERROR.RO_WRITE on the 1.6 GHz base
# ----------------------------------------------------------------------

.PHONY: metal-sources metal-model-test

METAL         := ro_write
METAL_DIR     := $(BUILD)/eco/$(METAL)
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/$(METAL)/*.patch))

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# The revision's patches apply over those of eco/saturated, to a copy of
# the sources that eco-sources patched.
metal-sources: $(METAL_SRC)/applied

$(METAL_SRC)/stamp: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(METAL_PATCHES),$(ECO) $(METAL))

$(METAL_SRC)/applied: $(METAL_SRC)/stamp $(ECO_SRC)/applied
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "$(METAL_SRC): $(words $(METAL_PATCHES)) patches applied over $(ECO)"
	@touch $@

metal-model-test: $(METAL_SRC)/applied
	python3 $(METAL_SRC)/model/test_lgt_model.py

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The revision's reference netlist for equivalence, and its constraints
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(TILE_RTL_BASE))

.PHONY: metal-synth metal-taps metal-map metal-route metal-finish metal-abstract metal-picture metal

metal-synth: $(METAL_DIR)/synth/$(TILE).v

$(METAL_DIR)/synth/stamp: FORCE | $(METAL_SRC)/applied $(TILE_PART_LEF)
	$(call stamp,$(METAL_RTL) $(TILE_SDC) $(GRADE_SDC) $(TILE_PART_VIEWS) $(SYNTH_SCRIPT) flow/common/kit.tcl,$(SYNTH_VERSION) THREADS=$(THREADS) $(GRADE_WORDS))

$(METAL_DIR)/synth/$(TILE).v: $(METAL_DIR)/synth/stamp
	@start=$$(date +%s); \
	SYNTH_TOP=$(TILE) SYNTH_RTL="$(METAL_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_OUT=$(METAL_DIR)/synth \
	SYNTH_MACRO_LIBS=$(PART_ABSTRACT)/$(PART)_slow.lib SYNTH_MACRO_LEFS=$(TILE_PART_LEF) \
	  $(SYNTH_RUN) > $(METAL_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/synth/synth.log; exit 1; }; \
	echo "$(TILE) metal synth $$(( $$(date +%s) - start )) s" | tee -a $(METAL_DIR)/runtimes.txt
	@cat $(METAL_DIR)/synth/results.txt

# ----------------------------------------------------------------------
# Taps and the mapped difference
# ----------------------------------------------------------------------

METAL_START     := $(TILE_DIR)/finish/$(TILE).odb
METAL_BASE_V    := $(TILE_DIR)/finish/$(TILE).v
METAL_KIT_LIBS   = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs slow]' | tclsh)
METAL_SPARE_GATES = $(shell echo 'source flow/common/spares.tcl; puts [join [lmap e $$spare_set {expr {[lindex $$e 0] eq "flop" ? [continue] : [lindex $$e 1]}}] ,]' | tclsh)

metal-taps: $(METAL_DIR)/taps/taps.tcl

$(METAL_DIR)/taps/stamp: FORCE | $(METAL_START)
	$(call stamp,$(METAL_BASE_V) $(PART_ABSTRACT)/$(PART)_slow.lib scripts/metal_taps.py scripts/eco_cones.py flow/common/kit.tcl,$(METAL))

$(METAL_DIR)/taps/taps.tcl: $(METAL_DIR)/taps/stamp
	python3 scripts/metal_taps.py --netlist $(METAL_BASE_V) \
	  $(addprefix --lib ,$(METAL_KIT_LIBS) $(PART_ABSTRACT)/$(PART)_slow.lib) \
	  --tcl $@ --defines $(METAL_DIR)/taps/defines.svh --report $(METAL_DIR)/taps/taps.txt

metal-map: $(METAL_DIR)/map/cells.tcl

$(METAL_DIR)/map/stamp: FORCE | $(METAL_DIR)/taps/taps.tcl
	$(call stamp,$(METAL_DIR)/taps/defines.svh eco/$(METAL)/difference.sv flow/common/spares.tcl \
	  scripts/metal_cells.py flow/common/kit.tcl,$(SYNTH_VERSION) $(METAL))

# Every cell of the kit but the spare gates is barred from the mapping
$(METAL_DIR)/map/barred.txt: $(METAL_DIR)/map/stamp
	python3 scripts/metal_cells.py --kinds $(METAL_SPARE_GATES) --others $(METAL_KIT_LIBS) > $@

$(METAL_DIR)/map/cells.tcl: $(METAL_DIR)/map/barred.txt
	$(call synth_map,ro_write_difference,$(METAL_KIT_LIBS),$(shell cat $(METAL_DIR)/map/barred.txt),$(METAL_DIR)/map/difference.v,$(METAL_DIR)/taps/defines.svh eco/$(METAL)/difference.sv) \
	  > $(METAL_DIR)/map/map.log 2>&1 || { tail -20 $(METAL_DIR)/map/map.log; exit 1; }
	python3 scripts/metal_cells.py $(METAL_DIR)/map/difference.v --kinds $(METAL_SPARE_GATES) --tcl $@

# ----------------------------------------------------------------------
# ECO on the routed, filled base
# ----------------------------------------------------------------------

metal-route: $(METAL_DIR)/route/$(TILE).odb

$(METAL_DIR)/route/stamp: FORCE | $(METAL_START) $(METAL_DIR)/map/cells.tcl $(METAL_DIR)/synth/$(TILE).v
	$(call stamp,$(METAL_START) $(METAL_DIR)/taps/taps.tcl $(METAL_DIR)/map/cells.tcl $(METAL_DIR)/synth/$(TILE).sdc \
	  $(TILE_PART_VIEWS) $(TILE_COMMON) flow/$(TILE)/metal.tcl flow/$(TILE)/metal_route.tcl \
	  flow/$(TILE)/metal_load.tcl scripts/def_hold.py,$(TILE_LAYOUT_WORDS))

# The spares are connected on the base's database; the changed nets are
# routed alone, in a session on a copy whose other wires are fixed; their
# wiring then goes into the edited database, which is the route stage.
$(METAL_DIR)/route/$(TILE).odb: $(METAL_DIR)/route/stamp
	@mkdir -p $(METAL_DIR)/route $(METAL_DIR)/edit
	@start=$$(date +%s); \
	LEVEL_DIR=$(METAL_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) METAL_START=$(METAL_START) \
	METAL_TAPS=$(METAL_DIR)/taps/taps.tcl METAL_CELLS=$(METAL_DIR)/map/cells.tcl \
	  $(PNR_RUN) $(METAL_DIR)/edit/metal.log flow/$(TILE)/metal.tcl > /dev/null 2>&1 \
	  || { tail -20 $(METAL_DIR)/edit/metal.log; exit 1; }; \
	python3 scripts/def_hold.py $(METAL_DIR)/edit/$(TILE).def $(METAL_DIR)/edit/held.def \
	  --hold $(METAL_DIR)/reports/metal/predicted_nets.txt || exit 1; \
	LEVEL_DIR=$(METAL_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
	METAL_HELD=$(METAL_DIR)/edit/held.def METAL_ROUTED=$(METAL_DIR)/edit/routed_held.def \
	  $(PNR_RUN) $(METAL_DIR)/edit/metal_route.log flow/$(TILE)/metal_route.tcl > /dev/null 2>&1 \
	  || { tail -20 $(METAL_DIR)/edit/metal_route.log; exit 1; }; \
	LEVEL_DIR=$(METAL_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) METAL_ROUTED=$(METAL_DIR)/edit/routed_held.def \
	  $(PNR_RUN) $(METAL_DIR)/route/metal_load.log flow/$(TILE)/metal_load.tcl > /dev/null 2>&1 \
	  || { tail -20 $(METAL_DIR)/route/metal_load.log; exit 1; }; \
	echo "$(TILE) metal route $$(( $$(date +%s) - start )) s" | tee -a $(METAL_DIR)/runtimes.txt
	@grep -h "^metal" $(METAL_DIR)/edit/metal.log $(METAL_DIR)/edit/metal_route.log $(METAL_DIR)/route/metal_load.log

# Fill, final files and GDS, by the base's own stages on the revision's
# folder
define metal_layout
	@mkdir -p $(METAL_DIR)/$(1)
	@start=$$(date +%s); \
	LEVEL_DIR=$(METAL_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) FINISH_FROM=route \
	  $(PNR_RUN) $(METAL_DIR)/$(1)/$(1).log flow/$(TILE)/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(METAL_DIR)/$(1)/$(1).log; exit 1; }; \
	echo "$(TILE) metal $(1) $$(( $$(date +%s) - start )) s" | tee -a $(METAL_DIR)/runtimes.txt
endef

metal-finish: $(METAL_DIR)/finish/$(TILE).gds

$(METAL_DIR)/finish/stamp: FORCE | $(METAL_DIR)/route/$(TILE).odb
	$(call stamp,$(METAL_DIR)/route/$(TILE).odb $(TILE_PART_VIEWS) $(TILE_COMMON) flow/$(TILE)/finish.tcl,$(TILE_LAYOUT_WORDS))

$(METAL_DIR)/finish/$(TILE).odb: $(METAL_DIR)/finish/stamp
	$(call metal_layout,finish)

$(METAL_DIR)/finish/$(TILE).gds: $(METAL_DIR)/finish/$(TILE).odb $(TILE_PART_GDS) $(TILE_PART_LEF) \
                                 flow/$(TILE)/gds.py flow/common/gds.py
	$(PYTHON) flow/$(TILE)/gds.py $(METAL_DIR)/finish/$(TILE).def $@ --lef $(TILE_PART_LEF) --gds $(TILE_PART_GDS) \
	  > $(METAL_DIR)/finish/gds.log 2>&1 || { tail -20 $(METAL_DIR)/finish/gds.log; exit 1; }
	@cat $(METAL_DIR)/finish/gds.log

metal-abstract: $(METAL_DIR)/abstract/$(TILE).lef

$(METAL_DIR)/abstract/stamp: FORCE | $(METAL_DIR)/finish/$(TILE).odb $(TILE_DIR)/abstract/$(TILE).lef
	$(call stamp,$(METAL_DIR)/finish/$(TILE).odb $(METAL_DIR)/finish/$(TILE).spef $(TILE_PART_VIEWS) \
	  $(PART_ABSTRACT)/$(PART)_typical.lib $(TILE_COMMON) flow/$(TILE)/abstract.tcl,$(TILE_LAYOUT_WORDS))

$(METAL_DIR)/abstract/$(TILE).lef: $(METAL_DIR)/abstract/stamp
	@start=$$(date +%s); \
	for corner in slow fast typical; do \
	  LEVEL_DIR=$(METAL_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) ABSTRACT_CORNER=$$corner \
	    $(PNR_RUN) $(METAL_DIR)/abstract/abstract_$$corner.log flow/$(TILE)/abstract.tcl > /dev/null 2>&1 \
	    || { tail -20 $(METAL_DIR)/abstract/abstract_$$corner.log; exit 1; }; \
	done; \
	echo "$(TILE) metal abstract $$(( $$(date +%s) - start )) s" | tee -a $(METAL_DIR)/runtimes.txt
	@cmp -s $@ $(TILE_DIR)/abstract/$(TILE).lef \
	  || { echo "$@: the revision's LEF differs from the base's"; diff $@ $(TILE_DIR)/abstract/$(TILE).lef | head; exit 1; }
	@echo "$@: identical to the base's LEF"

metal-picture: $(METAL_DIR)/finish/$(TILE).png

$(METAL_DIR)/finish/$(TILE).png: $(METAL_DIR)/finish/$(TILE).odb $(TILE_PART_LEF) flow/common/picture.tcl
	PICTURE_DEF=$(METAL_DIR)/finish/$(TILE).def PICTURE_PNG=$@ PICTURE_LEFS=$(TILE_PART_LEF) \
	PICTURE_RESOLUTION=$(TILE_PICTURE_RESOLUTION) \
	  $(VIEWER_RUN) flow/common/picture.tcl > $(METAL_DIR)/finish/picture.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/finish/picture.log; exit 1; }

metal: metal-finish metal-abstract
