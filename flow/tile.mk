# ----------------------------------------------------------------------
# tile.mk    Top-level build of lgt_tile
# ----------------------------------------------------------------------

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-cts tile-groute tile-route tile-trim \
        tile-finish tile-power tile-picture tile-abstract flat-timing flat-timing-fault tile-clean

TILE           := lgt_tile
TILE_DIR       := $(BUILD)/$(TILE)
TILE_SDC       := constraints/$(TILE).sdc
TILE_SHIFT_SDC := constraints/$(TILE)_shift.sdc
TILE_RTL       := rtl/lgt_pkg.sv rtl/lgt_tile.sv rtl/lgt_sequencer.sv rtl/lgt_code_input.sv \
                  rtl/lgt_act_input.sv rtl/lgt_reduce.sv rtl/lgt_out_queue.sv \
                  rtl/lgt_snapshot_cdc.sv rtl/lgt_regfile.sv rtl/lgt_sync.sv \
                  rtl/lgt_reset_sync.sv rtl/lgt_clock_gate.sv

# A grade has the function of release 1.1: the RTL with the patches of
# eco/saturated, applied to a copy by eco-sources (flow/eco.mk).
TILE_RTL_BASE  := $(TILE_RTL)
TILE_RTL_DIR   := rtl
TILE_TB_DIR    := tb
TILE_RTL_READY :=
ifneq ($(GRADE),)
TILE_RTL_DIR   := $(BUILD)/eco/saturated/src/rtl
TILE_TB_DIR    := $(BUILD)/eco/saturated/src/tb
TILE_RTL       := $(patsubst rtl/%,$(TILE_RTL_DIR)/%,$(TILE_RTL))
TILE_RTL_READY := $(BUILD)/eco/saturated/src/applied
endif

# The partitions enter as their abstract, a LEF and one Liberty view a
# corner, and synthesis keeps each instance as a cell of that Liberty.
# PART_ABSTRACT may name another folder with the same files. Every timed
# stage hashes the views, so that a new abstract redoes it.
PART_ABSTRACT   ?= $(PART_DIR)/abstract
TILE_PART_LEF   := $(PART_ABSTRACT)/$(PART).lef
TILE_PART_VIEWS := $(TILE_PART_LEF) $(PART_ABSTRACT)/$(PART)_slow.lib $(PART_ABSTRACT)/$(PART)_fast.lib

# The layout reads the partition's own LEF, whose shapes all lie inside
# its outline.
TILE_LAYOUT_LEF := $(TILE_PART_LEF)

TILE_COMMON := flow/common/kit.tcl flow/common/open.tcl flow/common/report.tcl flow/common/spares.tcl flow/common/scan_reorder.tcl flow/common/pads.tcl \
               flow/$(TILE)/settings.tcl flow/$(TILE)/figures.tcl $(PNR_HOOKS) $(GRADE_SDC)
TILE_LAYOUT_WORDS := $(PNR_VERSION) THREADS=$(THREADS) $(GRADE_WORDS)

# Runs a layout stage of the top and notes its time: $(call tile_layout,STAGE)
define tile_layout
	@mkdir -p $(TILE_DIR)/$(1)
	@start=$$(date +%s); \
	LEVEL_DIR=$(TILE_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
	  $(PNR_RUN) $(TILE_DIR)/$(1)/$(1).log flow/$(TILE)/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(TILE_DIR)/$(1)/$(1).log; exit 1; }; \
	echo "$(TILE) $(1) $$(( $$(date +%s) - start )) s" | tee -a $(TILE_DIR)/runtimes.txt
endef

tile: tile-finish

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

tile-synth: $(TILE_DIR)/synth/$(TILE).v

$(TILE_DIR)/synth/stamp: FORCE | $(TILE_PART_LEF) $(TILE_RTL_READY)
	$(call stamp,$(TILE_RTL) $(TILE_SDC) $(GRADE_SDC) $(TILE_PART_VIEWS) $(SYNTH_SCRIPT) flow/common/kit.tcl,$(SYNTH_VERSION) THREADS=$(THREADS) $(GRADE_WORDS))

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

$(TILE_DIR)/floorplan/stamp: FORCE | $(TILE_DIR)/synth/$(TILE).v $(TILE_LAYOUT_LEF)
	$(call stamp,$(TILE_DIR)/synth/$(TILE).v $(TILE_DIR)/synth/$(TILE).sdc $(TILE_PART_VIEWS) \
	  $(TILE_LAYOUT_LEF) $(TILE_COMMON) flow/$(TILE)/floorplan.tcl flow/$(TILE)/release_pins.tcl,$(TILE_LAYOUT_WORDS))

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
	$(call stamp,$(TILE_DIR)/scan/$(TILE).odb $(TILE_PART_VIEWS) $(TILE_COMMON) flow/$(TILE)/place.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/place/$(TILE).odb: $(TILE_DIR)/place/stamp
	$(call tile_layout,place)

# ----------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------

tile-cts: $(TILE_DIR)/cts/$(TILE).odb

$(TILE_DIR)/cts/stamp: FORCE | $(TILE_DIR)/place/$(TILE).odb
	$(call stamp,$(TILE_DIR)/place/$(TILE).odb $(TILE_PART_VIEWS) $(TILE_COMMON) flow/$(TILE)/cts.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/cts/$(TILE).odb: $(TILE_DIR)/cts/stamp
	$(call tile_layout,cts)

# ----------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------

tile-groute: $(TILE_DIR)/groute/$(TILE).odb

$(TILE_DIR)/groute/stamp: FORCE | $(TILE_DIR)/cts/$(TILE).odb
	$(call stamp,$(TILE_DIR)/cts/$(TILE).odb $(TILE_PART_VIEWS) $(TILE_COMMON) flow/$(TILE)/groute.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/groute/$(TILE).odb: $(TILE_DIR)/groute/stamp
	$(call tile_layout,groute)

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

tile-route: $(TILE_DIR)/route/$(TILE).odb

$(TILE_DIR)/route/stamp: FORCE | $(TILE_DIR)/groute/$(TILE).odb
	$(call stamp,$(TILE_DIR)/groute/$(TILE).odb $(TILE_PART_VIEWS) $(TILE_COMMON) flow/$(TILE)/route.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/route/$(TILE).odb: $(TILE_DIR)/route/stamp
	$(call tile_layout,route)

# ----------------------------------------------------------------------
# Fill, final database, netlist, parasitics and GDS
# ----------------------------------------------------------------------

# The partition's GDS is merged under its instances. PART_FINISH may name
# another folder with the partition's final files.
PART_FINISH ?= $(PART_DIR)/finish
TILE_PART_GDS := $(PART_FINISH)/$(PART).gds

# Hold pads trimmed on the routed wires (the 1.6 GHz grade's finish
# starts from here)
TILE_ROUTED := $(if $(GRADE),trim,route)

tile-trim: $(TILE_DIR)/trim/$(TILE).odb

$(TILE_DIR)/trim/stamp: FORCE | $(TILE_DIR)/route/$(TILE).odb
	$(call stamp,$(TILE_DIR)/route/$(TILE).odb $(TILE_DIR)/route/$(TILE).spef $(TILE_PART_VIEWS) $(TILE_COMMON) \
	  flow/$(TILE)/trim.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/trim/$(TILE).odb: $(TILE_DIR)/trim/stamp
	$(call tile_layout,trim)
	@cat $(TILE_DIR)/reports/trim/pads_summary.txt

tile-finish: $(TILE_DIR)/finish/$(TILE).gds

$(TILE_DIR)/finish/stamp: FORCE | $(TILE_DIR)/$(TILE_ROUTED)/$(TILE).odb
	$(call stamp,$(TILE_DIR)/$(TILE_ROUTED)/$(TILE).odb $(TILE_PART_VIEWS) $(TILE_COMMON) flow/$(TILE)/finish.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/finish/$(TILE).odb: $(TILE_DIR)/finish/stamp
	$(call tile_layout,finish)

$(TILE_DIR)/finish/$(TILE).gds: $(TILE_DIR)/finish/$(TILE).odb $(TILE_PART_GDS) $(TILE_PART_LEF) \
                                flow/$(TILE)/gds.py flow/common/gds.py
	$(PYTHON) flow/$(TILE)/gds.py $(TILE_DIR)/finish/$(TILE).def $@ --lef $(TILE_PART_LEF) --gds $(TILE_PART_GDS) \
	  > $(TILE_DIR)/finish/gds.log 2>&1 || { tail -20 $(TILE_DIR)/finish/gds.log; exit 1; }
	@cat $(TILE_DIR)/finish/gds.log

# ----------------------------------------------------------------------
# Picture of the whole die
# ----------------------------------------------------------------------

# 0.4 um a pixel gives about 1,540 by 260 pixels
TILE_PICTURE_RESOLUTION ?= 0.4

tile-picture: $(TILE_DIR)/finish/$(TILE).png

$(TILE_DIR)/finish/$(TILE).png: $(TILE_DIR)/finish/$(TILE).odb $(TILE_PART_LEF) flow/common/picture.tcl
	PICTURE_DEF=$(TILE_DIR)/finish/$(TILE).def PICTURE_PNG=$@ PICTURE_LEFS=$(TILE_PART_LEF) \
	PICTURE_RESOLUTION=$(TILE_PICTURE_RESOLUTION) \
	  $(VIEWER_RUN) flow/common/picture.tcl > $(TILE_DIR)/finish/picture.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/finish/picture.log; exit 1; }

# ----------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------

# The top's final netlist and parasitics with the partition's in each of
# its eight instances, one session a mode and corner, with the top's
# constraints of that corner (port references as numbers, the same as
# the hand-off set's). FLAT_PERIOD overrides the clk period and FLAT_SDC_DIR
# the constraints, to see the check fail.
FLAT_DIR     := $(TILE_DIR)/flat
FLAT_PERIOD  ?=
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_DIR ?= $(BUILD)/handoff-sdc

# Flat timing of the top whose final files are in LEVEL_DIR, into DIR,
# with the constraints of SDC_DIR: $(call flat_timing,LEVEL_DIR,DIR,SDC_DIR)
define flat_timing
	@mkdir -p $(2)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  rm -rf $(2)/$$mode; mkdir -p $(2)/$$mode; \
	  for corner in $(FLAT_CORNERS); do \
	    start=$$(date +%s); \
	    LEVEL_DIR=$(1) FLAT_DIR=$(2) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SDC=$(abspath $(3))/$(TILE)_$${mode}_$$corner.sdc PART_FINISH=$(abspath $(PART_FINISH)) \
	    FLAT_PERIOD=$(FLAT_PERIOD) \
	      $(PNR_RUN) $(2)/$$mode/flat_timing_$$corner.log scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	    echo "$(TILE) flat timing $$mode $$corner $$(( $$(date +%s) - start )) s" | tee -a $(1)/runtimes.txt; \
	    cat $(2)/$$mode/summary_$$corner.txt 2>/dev/null || tail -20 $(2)/$$mode/flat_timing_$$corner.log; \
	  done; \
	done; \
	exit $$status
endef

flat-timing: $(TILE_DIR)/finish/$(TILE).odb handoff-sdc
	$(call flat_timing,$(TILE_DIR),$(FLAT_DIR),$(FLAT_SDC_DIR))

# Static drop estimate of the finished tile at the assumed bumps
tile-power: $(TILE_DIR)/power/stamp.done

$(TILE_DIR)/power/stamp: FORCE | $(TILE_DIR)/finish/$(TILE).odb
	$(call stamp,$(TILE_DIR)/finish/$(TILE).odb $(TILE_DIR)/finish/$(TILE).spef $(TILE_PART_VIEWS) \
	  $(PART_ABSTRACT)/$(PART)_typical.lib $(TILE_COMMON) flow/$(TILE)/power.tcl scripts/bump_points.py,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/power/stamp.done: $(TILE_DIR)/power/stamp
	$(call tile_layout,power)
	@cat $(TILE_DIR)/reports/power/summary.txt
	@touch $@

# ----------------------------------------------------------------------
# Views for chip integration
# ----------------------------------------------------------------------

tile-abstract: $(TILE_DIR)/abstract/$(TILE).lef

$(TILE_DIR)/abstract/stamp: FORCE | $(TILE_DIR)/finish/$(TILE).odb
	$(call stamp,$(TILE_DIR)/finish/$(TILE).odb $(TILE_DIR)/finish/$(TILE).spef $(TILE_PART_VIEWS) \
	  $(PART_ABSTRACT)/$(PART)_typical.lib $(TILE_COMMON) flow/$(TILE)/abstract.tcl,$(TILE_LAYOUT_WORDS))

$(TILE_DIR)/abstract/$(TILE).lef: $(TILE_DIR)/abstract/stamp
	@start=$$(date +%s); \
	for corner in slow fast typical; do \
	  LEVEL_DIR=$(TILE_DIR) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) ABSTRACT_CORNER=$$corner \
	    $(PNR_RUN) $(TILE_DIR)/abstract/abstract_$$corner.log flow/$(TILE)/abstract.tcl > /dev/null 2>&1 \
	    || { tail -20 $(TILE_DIR)/abstract/abstract_$$corner.log; exit 1; }; \
	done; \
	echo "$(TILE) abstract $$(( $$(date +%s) - start )) s" | tee -a $(TILE_DIR)/runtimes.txt

# At a clk period of 500 ps the functional mode must fail between
# registers, and with every clk port budget 200 ps tighter it must fail
# on the port paths. The runs go through TARGET, whose folder is the
# variable DIR_VARIABLE and whose constraints SDC_VARIABLE; the results
# stay in DIR and the log in LOG_STEM-*.txt:
# $(call flat_timing_fault,TARGET,DIR_VARIABLE,SDC_VARIABLE,DIR,SDC_DIR,LOG_STEM)
define flat_timing_fault
	@if $(MAKE) --no-print-directory $(1) FLAT_MODES=func FLAT_CORNERS=slow FLAT_PERIOD=500 \
	    $(2)=$(4)/fault > $(6)-fault.txt 2>&1; then \
	  cat $(6)-fault.txt; echo "$@: flat timing passed at 500 ps"; exit 1; fi
	@grep -q "^FAIL.*setup registers -" $(6)-fault.txt \
	  || { cat $(6)-fault.txt; echo "$@: no setup miss between registers reported"; exit 1; }
	@grep "^FAIL" $(6)-fault.txt
	@rm -rf $(4)/fault/sdc; mkdir -p $(4)/fault/sdc
	@awk '/^set_(input|output)_delay -clock clk -max / { $$5 = sprintf("%.2f", $$5 + 200) } { print }' \
	  $(5)/$(TILE)_func_slow.sdc > $(4)/fault/sdc/$(TILE)_func_slow.sdc
	@if $(MAKE) --no-print-directory $(1) FLAT_MODES=func FLAT_CORNERS=slow $(3)=$(4)/fault/sdc \
	    $(2)=$(4)/fault-ports > $(6)-fault-ports.txt 2>&1; then \
	  cat $(6)-fault-ports.txt; echo "$@: flat timing passed with port budgets 200 ps tighter"; exit 1; fi
	@grep -q "^FAIL.*setup \(from\|to\)_ports -" $(6)-fault-ports.txt \
	  || { cat $(6)-fault-ports.txt; echo "$@: no setup miss on a port path reported"; exit 1; }
	@grep "^FAIL" $(6)-fault-ports.txt
	@echo "$@: flat timing failed as expected"
endef

flat-timing-fault: $(TILE_DIR)/finish/$(TILE).odb handoff-sdc
	$(call flat_timing_fault,flat-timing,FLAT_DIR,FLAT_SDC_DIR,$(FLAT_DIR),$(FLAT_SDC_DIR),$(TILE_DIR)/flat)

tile-clean:
	rm -rf $(TILE_DIR)
