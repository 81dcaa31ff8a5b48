# ----------------------------------------------------------------------
# power.mk    Stage power on the workload's activity
# ----------------------------------------------------------------------

.PHONY: stage-power-part stage-power-breakdown-part stage-power-part-fault stage-power-correlation-part

include tools/activity.mk

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Sign-off's assumption for each SRAM, and the least share of the
# partition's pins that the activity must annotate
POWER_SRAM_MW       := 1.6
POWER_MIN_ANNOTATED := 90

POWER_TEST    := workload
POWER_BENCH   := lgt_tile_tb
POWER_SCOPE   := lgt_tile_tb/dut/u_part_w0
POWER_DESIGN  := designs/lgt_part$(if $(GRADE),_$(GRADE)).json
POWER_PERIOD  := $(shell python3 -c "import json; print(json.load(open('$(POWER_DESIGN)'))['clocks'][0]['period_ns'])")
POWER_VIEW    := $(BUILD)/views/fakeregfile_128x64.lib
POWER_STAGES  := place groute finish

POWER_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
POWER_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(POWER_LIB_DIR)/asap7sc7p5t_, \
                    AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                    OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                    SEQ_$(vt)_TT_nldm_220123.lib))

# The clock gate comes from the project's own model, since its Liberty
# view describes it by a state table.
POWER_MODELS  := sim/asap7_cells.sv sim/fakeregfile_128x64.sv
POWER_OWN_CELLS := ICGx2_ASAP7_75t_L

POWER_BREAKDOWN ?= scripts/power_breakdown.py
POWER_PINS      ?= scripts/netlist_pins.tcl

POWER_ACTIVITY_DIR = $(PART_DIR)/activity/$(STAGE)
POWER_DIR          = $(PART_DIR)/reports/power_$(STAGE)

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

# Pattern targets are kept, or make would delete the stamps and the
# activity as intermediate files and redo them on every call.
.PRECIOUS: $(PART_DIR)/activity/%/stamp $(PART_DIR)/activity/%/activity.saif $(PART_DIR)/reports/power_%/stamp

# The partition's netlist stands for every lgt_part of the tile's RTL,
# and the SAIF holds the whole run of the test.
$(PART_DIR)/activity/%/stamp: FORCE | $(PART_DIR)/%/$(PART).odb
	$(call stamp,$(PART_DIR)/$*/$(PART).odb $(POWER_DESIGN) $(POWER_MODELS) sim/activity_dump.sv \
	  scripts/liberty_models.py scripts/write_netlist.tcl tools/activity.mk tb/lgt_tb_pkg.sv tb/lgt_tile_tb.sv \
	  $(wildcard rtl/*.sv) $(sort $(shell find tests/cases -type f)),$(PNR_VERSION) $(ACTIVITY_VERSION) test=$(POWER_TEST) period=$(POWER_PERIOD))

$(PART_DIR)/activity/%/activity.saif: $(PART_DIR)/activity/%/stamp
	@start=$$(date +%s); \
	NETLIST_ODB=$(PART_DIR)/$*/$(PART).odb NETLIST_OUT=$(@D)/$(PART).v \
	  $(PNR_RUN) $(@D)/netlist.log scripts/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }; \
	python3 scripts/liberty_models.py $(@D)/cells.v --netlist $(@D)/$(PART).v \
	  --lib $(POWER_CELL_LIBS) --skip $(POWER_OWN_CELLS) || exit 1; \
	python3 -c "import json; d = json.load(open('$(POWER_DESIGN)')); \
	  print('\n'.join([f for f in d['files'] if not f.endswith('/$(PART).sv')] + '$(POWER_MODELS)'.split() \
	    + ['$(@D)/cells.v', '$(@D)/$(PART).v'] + d['bench']['files'] + ['sim/activity_dump.sv']))" \
	  > $(@D)/files.f || exit 1; \
	rm -rf $(@D)/obj; \
	$(call activity_build,$(@D)/obj,$(@D)/files.f,$(POWER_BENCH)) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }; \
	$(call activity_run,$(@D)/obj,$(POWER_BENCH),$@.new,+test=$(POWER_TEST) +period_ns=$(POWER_PERIOD)) \
	  > $(@D)/sim.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(@D)/sim.log; then \
	  tail -20 $(@D)/sim.log; echo "$@: the bench did not pass"; rm -f $@.new; exit 1; fi; \
	mv -f $@.new $@; \
	grep -E '^NOTE cycle 0:|cycles$$' $(@D)/sim.log; grep -m 1 DURATION $@; \
	echo "$(PART) activity $* $$(( $$(date +%s) - start )) s" | tee -a $(PART_DIR)/runtimes.txt

# ----------------------------------------------------------------------
# Power of a stage: make stage-power-part STAGE=place|groute|finish
# ----------------------------------------------------------------------

# Runs the stage power script with its output in DIR and activity
# SAIF under SCOPE: $(call stage_power,STAGE,SAIF,SCOPE,DIR)
stage_power = mkdir -p $(4) && LEVEL_DIR=$(PART_DIR) POWER_LEVEL=$(PART) POWER_STAGE=$(1) \
  POWER_ACTIVITY=$(2) POWER_SCOPE=$(3) POWER_SRAM_VIEW=$(POWER_VIEW) POWER_SRAM_MW=$(POWER_SRAM_MW) \
  POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_OUT=$(4) \
  $(PNR_RUN) $(4)/stage_power.log flow/common/stage_power.tcl > /dev/null 2>&1

ifneq ($(filter stage-power-%,$(MAKECMDGOALS)),)
ifeq ($(filter $(STAGE),$(POWER_STAGES)),)
$(error STAGE must be one of $(POWER_STAGES))
endif
endif

stage-power-part: $(POWER_DIR)/summary.txt

$(PART_DIR)/reports/power_%/stamp: FORCE | $(PART_DIR)/activity/%/activity.saif $(POWER_VIEW)
	$(call stamp,$(PART_DIR)/$*/$(PART).odb $(wildcard $(PART_DIR)/$*/$(PART).spef) $(PART_DIR)/activity/$*/activity.saif \
	  $(POWER_VIEW) $(PART_COMMON) flow/common/stage_power.tcl,$(PART_LAYOUT_WORDS) sram=$(POWER_SRAM_MW) \
	  annotated=$(POWER_MIN_ANNOTATED) scope=$(POWER_SCOPE))

$(PART_DIR)/reports/power_%/summary.txt: $(PART_DIR)/reports/power_%/stamp
	@start=$$(date +%s); \
	$(call stage_power,$*,$(PART_DIR)/activity/$*/activity.saif,$(POWER_SCOPE),$(@D)) \
	  || { tail -20 $(@D)/stage_power.log; exit 1; }; \
	echo "$(PART) power $* $$(( $$(date +%s) - start )) s" | tee -a $(PART_DIR)/runtimes.txt
	@cat $@

# Power by class and unit from the stage's figures
stage-power-breakdown-part: stage-power-part
	@LEVEL_ODB=$(PART_DIR)/$(STAGE)/$(PART).odb PINS_OUT=$(POWER_DIR)/pins.tsv \
	  $(PNR_RUN) $(POWER_DIR)/pins.log $(POWER_PINS) > /dev/null 2>&1 || { tail -20 $(POWER_DIR)/pins.log; exit 1; }
	python3 $(POWER_BREAKDOWN) part $(POWER_DIR)/instances.tsv $(POWER_DIR)/report.json $(POWER_DIR)/pins.tsv \
	  $(POWER_DIR)/breakdown.txt --macro-mw fakeregfile_128x64=$(POWER_SRAM_MW)
	@cat $(POWER_DIR)/breakdown.txt

# ----------------------------------------------------------------------
# Correlation with sign-off
# ----------------------------------------------------------------------

SIGNOFF_POWER_PART ?= build/signoff/power-part$(if $(GRADE),-$(GRADE))

stage-power-correlation-part: $(foreach stage,$(POWER_STAGES),$(PART_DIR)/reports/power_$(stage)/summary.txt)
	python3 scripts/power_correlation.py --level-dir $(PART_DIR) --signoff $(SIGNOFF_POWER_PART) \
	  --out $(PART_DIR)/reports/power_correlation.txt
	@cat $(PART_DIR)/reports/power_correlation.txt

# ----------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------

# Every case must fail and name its fault: a missing activity file, one
# whose cells are cut to every other one (about half the pins), one read
# under a scope that is not in it, and a netlist with a cell that the
# kit does not have.
POWER_FAULT_DIR = $(PART_DIR)/reports/power_fault

# $(call stage_power_fault,NAME,SAIF,SCOPE,TEXT)
define stage_power_fault
	@if $(call stage_power,$(STAGE),$(2),$(3),$(POWER_FAULT_DIR)/$(1)); then \
	  echo "$@: $(1): the script passed"; exit 1; fi
	@grep -m 1 -F -- '$(4)' $(POWER_FAULT_DIR)/$(1)/stage_power.log \
	  || { tail -5 $(POWER_FAULT_DIR)/$(1)/stage_power.log; echo "$@: $(1): not reported: $(4)"; exit 1; }
endef

stage-power-part-fault: stage-power-part
	@rm -rf $(POWER_FAULT_DIR) && mkdir -p $(POWER_FAULT_DIR)
	$(call stage_power_fault,missing,$(POWER_FAULT_DIR)/none.saif,$(POWER_SCOPE),no activity file)
	@python3 tests/faults/thin_activity.py $(POWER_ACTIVITY_DIR)/activity.saif $(POWER_SCOPE) $(POWER_FAULT_DIR)/thin.saif
	$(call stage_power_fault,thin,$(POWER_FAULT_DIR)/thin.saif,$(POWER_SCOPE),annotates)
	$(call stage_power_fault,scope,$(POWER_ACTIVITY_DIR)/activity.saif,lgt_tile_tb/dut/u_part_x9,has no instance)
	@sed '0,/INVx1_ASAP7_75t_R /s//INVx9_ASAP7_75t_R /' $(POWER_ACTIVITY_DIR)/$(PART).v > $(POWER_FAULT_DIR)/cell.v
	@if python3 scripts/liberty_models.py $(POWER_FAULT_DIR)/cells.v --netlist $(POWER_FAULT_DIR)/cell.v \
	  --lib $(POWER_CELL_LIBS) --skip $(POWER_OWN_CELLS) > $(POWER_FAULT_DIR)/cell.log 2>&1; \
	  then echo "$@: cell: the models were written"; exit 1; fi
	@grep -F 'INVx9_ASAP7_75t_R' $(POWER_FAULT_DIR)/cell.log || { echo "$@: cell: not reported"; exit 1; }
	@echo "$@: every case failed as expected"
