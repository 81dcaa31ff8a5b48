# ----------------------------------------------------------------------
# Makefile    Partition and tile build
# ----------------------------------------------------------------------

THREADS ?= 4

# Speed grade: empty for the 1.5 GHz grade of releases 1.0 and 1.1, 1g6
# for the 1.6 GHz grade (Tile Specification, section 13). A grade builds
# in a build folder of its own, build/grade-GRADE, with the same targets,
# and its constraints take their period and budgets from
# constraints/grades.sdc through LGT_GRADE.
GRADE ?=
ifeq ($(GRADE),)
BUILD := build
else
BUILD := build/grade-$(GRADE)
GRADE_WORDS  := GRADE=$(GRADE)
export LGT_GRADE := $(GRADE)
endif
GRADE_SDC := constraints/grades.sdc

include tools/tools.mk

export FLOW_DIR := $(CURDIR)/flow
export THREADS

# Python with KLayout's module, for the GDS and the congestion map
PYTHON ?= $(or $(PYTHON_EXE),python3)

.DEFAULT_GOAL := part-place
.DELETE_ON_ERROR:
.PHONY: FORCE part part-synth part-floorplan part-pdn part-scan part-place part-cts part-groute part-route part-trim \
        part-finish part-power part-abstract part-picture part-congestion part-clean

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage's stamp holds a hash of the contents of its inputs and of its
# settings. The stamp is rewritten only when that hash changes, so a stage
# is redone when its inputs change in content, whatever their dates.
# Usage in a recipe: $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Runs a layout stage and notes its time: $(call layout,STAGE)
define layout
	@mkdir -p $(PART_DIR)/$(1)
	@start=$$(date +%s); \
	LEVEL_DIR=$(PART_DIR) $(PNR_RUN) $(PART_DIR)/$(1)/$(1).log flow/$(PART)/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(PART_DIR)/$(1)/$(1).log; exit 1; }; \
	echo "$(PART) $(1) $$(( $$(date +%s) - start )) s" | tee -a $(PART_DIR)/runtimes.txt
endef

# ----------------------------------------------------------------------
# Partition lgt_part
# ----------------------------------------------------------------------

PART     := lgt_part
PART_DIR := $(BUILD)/$(PART)
PART_SDC := constraints/$(PART).sdc
PART_RTL := rtl/lgt_pkg.sv rtl/lgt_part.sv rtl/lgt_builder_lane.sv \
            rtl/lgt_lookup_engine.sv rtl/lgt_part_tree.sv rtl/lgt_table_ram.sv \
            rtl/lgt_clock_gate.sv

PART_COMMON := flow/common/kit.tcl flow/common/open.tcl flow/common/report.tcl flow/common/spares.tcl flow/common/scan_reorder.tcl flow/common/pads.tcl \
               flow/$(PART)/settings.tcl $(PNR_HOOKS) $(GRADE_SDC)
PART_LAYOUT_WORDS := $(PNR_VERSION) THREADS=$(THREADS) $(GRADE_WORDS)
KIT_MACRO_LEF     := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/fakeregfile_128x64.lef

part: part-abstract

# Synthesis
part-synth: $(PART_DIR)/synth/$(PART).v

$(PART_DIR)/synth/stamp: FORCE
	$(call stamp,$(PART_RTL) $(PART_SDC) $(GRADE_SDC) $(SYNTH_SCRIPT) flow/common/kit.tcl,$(SYNTH_VERSION) THREADS=$(THREADS) $(GRADE_WORDS))

$(PART_DIR)/synth/$(PART).v: $(PART_DIR)/synth/stamp
	@start=$$(date +%s); \
	SYNTH_TOP=$(PART) SYNTH_RTL="$(PART_RTL)" SYNTH_SDC=$(PART_SDC) SYNTH_OUT=$(PART_DIR)/synth \
	  $(SYNTH_RUN) > $(PART_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(PART_DIR)/synth/synth.log; exit 1; }; \
	echo "$(PART) synth $$(( $$(date +%s) - start )) s" | tee -a $(PART_DIR)/runtimes.txt
	@cat $(PART_DIR)/synth/results.txt

# Floorplan: outline, memories, pins, taps
part-floorplan: $(PART_DIR)/floorplan/$(PART).odb

$(PART_DIR)/floorplan/stamp: FORCE | $(PART_DIR)/synth/$(PART).v
	$(call stamp,$(PART_DIR)/synth/$(PART).v $(PART_DIR)/synth/$(PART).sdc $(PART_COMMON) \
	  flow/$(PART)/floorplan.tcl flow/$(PART)/pins.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/floorplan/$(PART).odb: $(PART_DIR)/floorplan/stamp
	$(call layout,floorplan)

# Power grid
part-pdn: $(PART_DIR)/pdn/$(PART).odb

$(PART_DIR)/pdn/stamp: FORCE | $(PART_DIR)/floorplan/$(PART).odb
	$(call stamp,$(PART_DIR)/floorplan/$(PART).odb $(PART_COMMON) flow/$(PART)/pdn.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/pdn/$(PART).odb: $(PART_DIR)/pdn/stamp
	$(call layout,pdn)

# Scan flops in place of the plain ones
part-scan: $(PART_DIR)/scan/$(PART).odb

$(PART_DIR)/scan/stamp: FORCE | $(PART_DIR)/pdn/$(PART).odb
	$(call stamp,$(PART_DIR)/pdn/$(PART).odb $(PART_COMMON) flow/$(PART)/scan.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/scan/$(PART).odb: $(PART_DIR)/scan/stamp
	$(call layout,scan)

# Placement
part-place: $(PART_DIR)/place/$(PART).odb

$(PART_DIR)/place/stamp: FORCE | $(PART_DIR)/scan/$(PART).odb
	$(call stamp,$(PART_DIR)/scan/$(PART).odb $(PART_COMMON) flow/$(PART)/place.tcl \
	  flow/$(PART)/stitch.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/place/$(PART).odb: $(PART_DIR)/place/stamp
	$(call layout,place)

# Clock tree and repair
part-cts: $(PART_DIR)/cts/$(PART).odb

$(PART_DIR)/cts/stamp: FORCE | $(PART_DIR)/place/$(PART).odb
	$(call stamp,$(PART_DIR)/place/$(PART).odb $(PART_COMMON) flow/$(PART)/cts.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/cts/$(PART).odb: $(PART_DIR)/cts/stamp
	$(call layout,cts)

# Global route and repair on its wires
part-groute: $(PART_DIR)/groute/$(PART).odb

$(PART_DIR)/groute/stamp: FORCE | $(PART_DIR)/cts/$(PART).odb
	$(call stamp,$(PART_DIR)/cts/$(PART).odb $(PART_COMMON) flow/$(PART)/groute.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/groute/$(PART).odb: $(PART_DIR)/groute/stamp
	$(call layout,groute)

# Detailed route
part-route: $(PART_DIR)/route/$(PART).odb

$(PART_DIR)/route/stamp: FORCE | $(PART_DIR)/groute/$(PART).odb
	$(call stamp,$(PART_DIR)/groute/$(PART).odb $(PART_COMMON) flow/$(PART)/route.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/route/$(PART).odb: $(PART_DIR)/route/stamp
	$(call layout,route)

# Hold pads trimmed on the routed wires (the 1.6 GHz grade's finish
# starts from here)
PART_ROUTED := $(if $(GRADE),trim,route)

part-trim: $(PART_DIR)/trim/$(PART).odb

$(PART_DIR)/trim/stamp: FORCE | $(PART_DIR)/route/$(PART).odb
	$(call stamp,$(PART_DIR)/route/$(PART).odb $(PART_DIR)/route/$(PART).spef $(PART_COMMON) \
	  flow/$(PART)/trim.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/trim/$(PART).odb: $(PART_DIR)/trim/stamp
	$(call layout,trim)
	@cat $(PART_DIR)/reports/trim/pads_summary.txt

# Fill, final database and GDS
part-finish: $(PART_DIR)/finish/$(PART).gds

$(PART_DIR)/finish/stamp: FORCE | $(PART_DIR)/$(PART_ROUTED)/$(PART).odb
	$(call stamp,$(PART_DIR)/$(PART_ROUTED)/$(PART).odb $(PART_COMMON) flow/$(PART)/finish.tcl \
	  flow/common/gds.py,$(PART_LAYOUT_WORDS))

$(PART_DIR)/finish/$(PART).odb: $(PART_DIR)/finish/stamp
	$(call layout,finish)

$(PART_DIR)/finish/$(PART).gds: $(PART_DIR)/finish/$(PART).odb
	$(PYTHON) flow/common/gds.py $(PART_DIR)/finish/$(PART).def $@ > $(PART_DIR)/finish/gds.log 2>&1 \
	  || { tail -20 $(PART_DIR)/finish/gds.log; exit 1; }

# Static IR drop estimate of the finished layout
part-power: $(PART_DIR)/power/stamp.done

$(PART_DIR)/power/stamp: FORCE | $(PART_DIR)/finish/$(PART).odb
	$(call stamp,$(PART_DIR)/finish/$(PART).odb $(PART_COMMON) flow/$(PART)/power.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/power/stamp.done: $(PART_DIR)/power/stamp
	$(call layout,power)
	@cat $(PART_DIR)/reports/power/summary.txt
	@touch $@

# Abstract for the top: LEF and one Liberty view a corner
part-abstract: $(PART_DIR)/abstract/$(PART).lef

# From the finished layout; PART_ABSTRACT_SOURCE=place gives early views
PART_ABSTRACT_SOURCE ?= finish

$(PART_DIR)/abstract/stamp: FORCE | $(PART_DIR)/$(PART_ABSTRACT_SOURCE)/$(PART).odb
	$(call stamp,$(PART_DIR)/$(PART_ABSTRACT_SOURCE)/$(PART).odb $(PART_COMMON) flow/$(PART)/abstract.tcl,$(PART_LAYOUT_WORDS))

$(PART_DIR)/abstract/$(PART).lef: $(PART_DIR)/abstract/stamp
	@start=$$(date +%s); \
	for corner in slow fast typical; do \
	  LEVEL_DIR=$(PART_DIR) ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) ABSTRACT_CORNER=$$corner \
	    $(PNR_RUN) $(PART_DIR)/abstract/abstract_$$corner.log flow/$(PART)/abstract.tcl > /dev/null 2>&1 \
	    || { tail -20 $(PART_DIR)/abstract/abstract_$$corner.log; exit 1; }; \
	done; \
	echo "$(PART) abstract $$(( $$(date +%s) - start )) s" | tee -a $(PART_DIR)/runtimes.txt

# Pictures of a stage: make part-picture STAGE=route
STAGE ?= place
part-picture: $(PART_DIR)/$(STAGE)/$(PART).png

$(PART_DIR)/%/$(PART).png: $(PART_DIR)/%/$(PART).odb flow/common/picture.tcl
	PICTURE_DEF=$(PART_DIR)/$*/$(PART).def PICTURE_PNG=$@ \
	  $(VIEWER_RUN) flow/common/picture.tcl > $(PART_DIR)/$*/picture.log 2>&1

# Map of the global-route congestion
part-congestion: $(PART_DIR)/groute/congestion.png

$(PART_DIR)/groute/congestion.png: $(PART_DIR)/groute/$(PART).odb flow/common/congestion.py
	$(PYTHON) flow/common/congestion.py $(PART_DIR)/groute/$(PART).def $(KIT_MACRO_LEF) \
	  $(PART_DIR)/reports/groute_congestion.rpt $@

part-clean:
	rm -rf $(PART_DIR)

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------

-include flow/tile.mk
include flow/eco.mk
include flow/metal.mk
include scripts/checks.mk

# ----------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------

# SRAM view for power and IR drop, with the placeholder clock energy removed
SRAM_LIB := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

views: $(BUILD)/views/fakeregfile_128x64.lib

$(BUILD)/views/fakeregfile_128x64.lib: $(SRAM_LIB) scripts/sram_power_view.py
	@mkdir -p $(@D)
	python3 scripts/sram_power_view.py $< $@
include scripts/project.mk
include scripts/handoff.mk
include scripts/pictures.mk
include scripts/docs.mk
include scripts/formal.mk
include scripts/gates.mk
include tools/equiv.mk
include scripts/eco_checks.mk
include scripts/metal_checks.mk
include scripts/breakdown.mk
include scripts/workload.mk
include scripts/power.mk
