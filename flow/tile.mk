# ----------------------------------------------------------------------
# tile.mk    Top-level build of lgt_tile
# ----------------------------------------------------------------------

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-clean

TILE           := lgt_tile
TILE_DIR       := $(BUILD)/$(TILE)
TILE_SDC       := constraints/$(TILE).sdc
TILE_SHIFT_SDC := constraints/$(TILE)_shift.sdc
TILE_RTL       := rtl/lgt_pkg.sv rtl/lgt_tile.sv rtl/lgt_sequencer.sv rtl/lgt_code_input.sv \
                  rtl/lgt_act_input.sv rtl/lgt_reduce.sv rtl/lgt_out_queue.sv \
                  rtl/lgt_snapshot_cdc.sv rtl/lgt_regfile.sv rtl/lgt_sync.sv \
                  rtl/lgt_reset_sync.sv rtl/lgt_clock_gate.sv

# The partitions enter as their abstract, a LEF and one Liberty view a
# corner, and synthesis keeps each instance as a cell of that Liberty.
# PART_ABSTRACT may name another folder with the same files.
PART_ABSTRACT   ?= $(PART_DIR)/abstract
TILE_PART_LEF   := $(PART_ABSTRACT)/$(PART).lef
TILE_PART_VIEWS := $(TILE_PART_LEF) $(PART_ABSTRACT)/$(PART)_slow.lib $(PART_ABSTRACT)/$(PART)_fast.lib

TILE_COMMON := flow/common/kit.tcl flow/common/open.tcl flow/common/report.tcl \
               flow/$(TILE)/settings.tcl
TILE_LAYOUT_WORDS := $(PNR_VERSION) THREADS=$(THREADS)

# Runs a layout stage of the top and notes its time: $(call tile_layout,STAGE)
define tile_layout
	@mkdir -p $(TILE_DIR)/$(1)
	@start=$$(date +%s); \
	LEVEL_DIR=$(TILE_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
	  $(PNR_RUN) $(TILE_DIR)/$(1)/$(1).log flow/$(TILE)/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(TILE_DIR)/$(1)/$(1).log; exit 1; }; \
	echo "$(TILE) $(1) $$(( $$(date +%s) - start )) s" | tee -a $(TILE_DIR)/runtimes.txt
endef

tile: tile-place

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

tile-synth: $(TILE_DIR)/synth/$(TILE).v

$(TILE_DIR)/synth/stamp: FORCE | $(TILE_PART_LEF)
	$(call stamp,$(TILE_RTL) $(TILE_SDC) $(TILE_PART_VIEWS) $(SYNTH_SCRIPT) flow/common/kit.tcl,$(SYNTH_VERSION) THREADS=$(THREADS))

$(TILE_DIR)/synth/$(TILE).v: $(TILE_DIR)/synth/stamp
	@start=$$(date +%s); \
	SYNTH_TOP=$(TILE) SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_OUT=$(TILE_DIR)/synth \
	SYNTH_MACRO_LIBS=$(PART_ABSTRACT)/$(PART)_slow.lib SYNTH_MACRO_LEFS=$(TILE_PART_LEF) \
	  $(SYNTH_RUN) > $(TILE_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/synth/synth.log; exit 1; }; \
	echo "$(TILE) synth $$(( $$(date +%s) - start )) s" | tee -a $(TILE_DIR)/runtimes.txt
	@cat $(TILE_DIR)/synth/results.txt

# ----------------------------------------------------------------------
# Floorplan: outline, partitions, rows, taps, pins
# ----------------------------------------------------------------------

tile-floorplan: $(TILE_DIR)/floorplan/$(TILE).odb

$(TILE_DIR)/floorplan/stamp: FORCE | $(TILE_DIR)/synth/$(TILE).v
	$(call stamp,$(TILE_DIR)/synth/$(TILE).v $(TILE_DIR)/synth/$(TILE).sdc $(TILE_PART_VIEWS) \
	  $(TILE_COMMON) flow/$(TILE)/floorplan.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/floorplan/$(TILE).odb: $(TILE_DIR)/floorplan/stamp
	$(call tile_layout,floorplan)

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

tile-pdn: $(TILE_DIR)/pdn/$(TILE).odb

$(TILE_DIR)/pdn/stamp: FORCE | $(TILE_DIR)/floorplan/$(TILE).odb
	$(call stamp,$(TILE_DIR)/floorplan/$(TILE).odb $(TILE_COMMON) flow/$(TILE)/pdn.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/pdn/$(TILE).odb: $(TILE_DIR)/pdn/stamp
	$(call tile_layout,pdn)

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

tile-scan: $(TILE_DIR)/scan/$(TILE).odb

$(TILE_DIR)/scan/stamp: FORCE | $(TILE_DIR)/pdn/$(TILE).odb
	$(call stamp,$(TILE_DIR)/pdn/$(TILE).odb $(TILE_COMMON) flow/$(TILE)/scan.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/scan/$(TILE).odb: $(TILE_DIR)/scan/stamp
	$(call tile_layout,scan)

# ----------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------

tile-place: $(TILE_DIR)/place/$(TILE).odb

$(TILE_DIR)/place/stamp: FORCE | $(TILE_DIR)/scan/$(TILE).odb
	$(call stamp,$(TILE_DIR)/scan/$(TILE).odb $(TILE_COMMON) flow/$(TILE)/place.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/place/$(TILE).odb: $(TILE_DIR)/place/stamp
	$(call tile_layout,place)

tile-clean:
	rm -rf $(TILE_DIR)
