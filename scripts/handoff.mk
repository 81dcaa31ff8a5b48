# ----------------------------------------------------------------------
# handoff.mk    Hand-off set for chip integration
# ----------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-sdc handoff-check handoff-check-fault handoff-timer-case

TIMER          := sta
READBACK       := openroad
HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_SDC    := $(BUILD)/handoff-sdc
HANDOFF_LEVELS := lgt_part lgt_tile
HANDOFF_MODES  := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_JOBS   ?= 4

ifeq ($(GRADE),)
# Release 1.1: the tile is the ERROR.SATURATED ECO on the routed tile of
# release 1.0, with its own constraints (handoff-sdc-eco); the partition
# is release 1.0's. Sign-off reports that the figures and the timing
# read-back refer to:
SIGNOFF_REPORT_PART ?= build/signoff/lgt_part/report.json
SIGNOFF_REPORT_TILE ?= build/signoff/lgt_tile-saturated/report.json
HANDOFF_RELEASE     := 1.1
HANDOFF_TILE        := eco-tile handoff-sdc-eco

# Final layout, views and constraints of each level in the set
handoff_finish   = $(if $(filter lgt_tile,$(1)),$(ECO_DIR)/finish,$(BUILD)/$(1)/finish)
handoff_abstract = $(if $(filter lgt_tile,$(1)),$(ECO_DIR)/abstract,$(BUILD)/$(1)/abstract)
handoff_sdc      = $(if $(filter lgt_tile,$(1)),$(ECO_DIR)/handoff-sdc,$(HANDOFF_SDC))
else
# A 1.6 GHz base (release 1.3, or the low-power base of release 1.4):
# the base's partition and the tile of metal revision 2, with their
# sign-off reports. The revision's tile has its own constraints
# (handoff-sdc-metal).
SIGNOFF_REPORT_PART ?= build/signoff/lgt_part_$(GRADE)/report.json
SIGNOFF_REPORT_TILE ?= build/signoff/lgt_tile_$(GRADE)-metal/report.json
HANDOFF_RELEASE     := $(if $(filter 1g6_lp,$(GRADE)),1.4,1.3)
HANDOFF_TILE        := metal-abstract handoff-sdc-metal

handoff_finish   = $(if $(filter lgt_tile,$(1)),$(METAL_DIR)/finish,$(BUILD)/$(1)/finish)
handoff_abstract = $(if $(filter lgt_tile,$(1)),$(METAL_DIR)/abstract,$(BUILD)/$(1)/abstract)
handoff_sdc      = $(if $(filter lgt_tile,$(1)),$(METAL_HANDOFF_SDC),$(HANDOFF_SDC))

# The port references are measured on the sign-off command's parasitics,
# which the set carries: on the flow's own, the partition's reference
# stood 2.5 ps off, over the read-back's tolerance. The base's own
# constraints, and the flat timing that reads them, follow the base's
# sign-off runs; the revision's follow its own (metal_checks.mk).
#
# CI runs no sign-off, so there HANDOFF_REFERENCE=flow measures the
# references on the flow's own parasitics, into folders of their own that
# only flat timing reads.
ifeq ($(HANDOFF_REFERENCE),flow)
HANDOFF_SDC  := $(BUILD)/handoff-sdc-flow
FLAT_SDC_DIR := $(HANDOFF_SDC)
else
export REFERENCE_SPEF_lgt_part := $(dir $(SIGNOFF_REPORT_PART))parasitics/SS.spef
export REFERENCE_SPEF_lgt_tile := build/signoff/lgt_tile_$(GRADE)/parasitics/SS.spef
HANDOFF_REFERENCE_SPEFS := $(REFERENCE_SPEF_lgt_part) $(REFERENCE_SPEF_lgt_tile)
endif
endif

# ----------------------------------------------------------------------
# Constraints with the port references as numbers
# ----------------------------------------------------------------------

# The committed constraints place the port budgets at the mean clock
# arrival through the sign-off command's helper, which chip integration
# does not have. One file a level, mode and corner is written from them,
# with the reference measured on the final layout.
HANDOFF_SDC_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/finish/$(level).v \
                       $(BUILD)/$(level)/finish/$(level).spef constraints/$(level).sdc constraints/$(level)_shift.sdc) \
                     $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/lgt_part/abstract/lgt_part_$(corner).lib) \
                     $(HANDOFF_REFERENCE_SPEFS) scripts/handoff_sdc.tcl flow/common/kit.tcl

handoff-sdc: $(HANDOFF_SDC)/done

$(HANDOFF_SDC)/stamp: FORCE | part-finish part-abstract tile-finish
	$(call stamp,$(HANDOFF_SDC_INPUTS),$(shell $(TIMER) -version 2>&1))

$(HANDOFF_SDC)/done: $(HANDOFF_SDC)/stamp
	@rm -f $(HANDOFF_SDC)/*.sdc $(HANDOFF_SDC)/*.log $@
	@start=$$(date +%s); \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo $$level $$mode $$corner; done; done; done \
	| xargs -P $(HANDOFF_JOBS) -L 1 sh -c 'LEVEL=$$0 MODE=$$1 CORNER=$$2 BUILD=$(BUILD) OUT_DIR=$(HANDOFF_SDC) \
	    $(TIMER) -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_SDC)/$$0_$$1_$$2.log 2>&1 \
	    || { tail -5 $(HANDOFF_SDC)/$$0_$$1_$$2.log; exit 255; }' \
	|| { echo "handoff-sdc: a constraint file was not written"; exit 1; }; \
	grep -h -e "port budgets" -e "scan_en held" $(HANDOFF_SDC)/*.log; \
	echo "handoff-sdc $$(( $$(date +%s) - start )) s"
	@touch $@

# ----------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------

# GDS, LEF, Liberty at each corner, final netlist, DEF, parasitics and
# the constraints of each mode and corner, for both levels, with the
# budgets, the bus plan and the integration notes beside them.
handoff-views: part-abstract $(HANDOFF_TILE) handoff-sdc
	@rm -rf $(HANDOFF_DIR)
	@$(foreach level,$(HANDOFF_LEVELS), \
	  mkdir -p $(HANDOFF_DIR)/$(level) && \
	  cp $(call handoff_finish,$(level))/$(level).gds $(call handoff_finish,$(level))/$(level).v \
	     $(call handoff_finish,$(level))/$(level).spef $(call handoff_finish,$(level))/$(level).def \
	     $(call handoff_abstract,$(level))/$(level).lef $(call handoff_abstract,$(level))/$(level)_*.lib \
	     $(call handoff_sdc,$(level))/$(level)_*.sdc $(HANDOFF_DIR)/$(level)/ || exit 1;)
	@mkdir -p $(HANDOFF_DIR)/doc
	@cp doc/budgets.rst doc/bus_plan.rst doc/integration.rst doc/pin_table.rst $(HANDOFF_DIR)/doc/
	@echo "handoff-views: $(HANDOFF_DIR)"

# The whole set adds the figures, which come from the sign-off reports of
# both levels, and the checksums. Its parasitics are sign-off's own
# extraction, which serves every corner, in place of the flow's.
handoff: handoff-views
	@for report in $(SIGNOFF_REPORT_PART) $(SIGNOFF_REPORT_TILE); do \
	  test -f $$report || { echo "$@: no sign-off report $$report (make signoff-part signoff-tile)"; exit 1; }; \
	done
	@cp $(dir $(SIGNOFF_REPORT_PART))parasitics/SS.spef $(HANDOFF_DIR)/lgt_part/lgt_part.spef
	@cp $(dir $(SIGNOFF_REPORT_TILE))parasitics/SS.spef $(HANDOFF_DIR)/lgt_tile/lgt_tile.spef
	@python3 scripts/handoff_figures.py --part $(SIGNOFF_REPORT_PART) --tile $(SIGNOFF_REPORT_TILE) \
	  --release $(HANDOFF_RELEASE) \
	  --commit "$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" -o $(HANDOFF_DIR)/FIGURES.txt
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_DIR)"; awk '{print "  " $$2}' $(HANDOFF_DIR)/SHA256SUMS

# ----------------------------------------------------------------------
# Read-back of the hand-off set
# ----------------------------------------------------------------------

# A fresh timer session for each level, mode and corner reads the set
# (Liberty, LEF, netlist, parasitics, constraints) and must agree with
# the sign-off reports within HANDOFF_TOLERANCE_PS in both modes.
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_CHECK        := $(BUILD)/handoff-check

handoff-check:
	@test -f $(HANDOFF_DIR)/SHA256SUMS || { echo "$@: no hand-off set in $(HANDOFF_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_CHECK); mkdir -p $(HANDOFF_CHECK)
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo $$level $$mode $$corner; done; done; done \
	| xargs -P $(HANDOFF_JOBS) -L 1 sh -c 'LEVEL=$$0 MODE=$$1 CORNER=$$2 HANDOFF_DIR=$(HANDOFF_DIR) OUT_DIR=$(HANDOFF_CHECK) \
	    $(READBACK) -no_init -no_splash -exit scripts/handoff_check.tcl > $(HANDOFF_CHECK)/$$0_$$1_$$2.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECK)/$$0_$$1_$$2.log; exit 255; }' \
	|| { echo "$@: a read-back session failed"; exit 1; }
	@python3 scripts/handoff_compare.py $(HANDOFF_CHECK) --part $(SIGNOFF_REPORT_PART) \
	  --tile $(SIGNOFF_REPORT_TILE) --tolerance $(HANDOFF_TOLERANCE_PS) > $(HANDOFF_CHECK)/summary.txt; \
	  status=$$?; cat $(HANDOFF_CHECK)/summary.txt; exit $$status

# The comparison must fail where the read-back differs from sign-off:
# here every slack of the read-back is moved by 15 ps, and every slack of
# both levels and both modes must be reported as differing.
handoff-check-fault:
	@test -f $(HANDOFF_CHECK)/summary.txt || { echo "$@: run handoff-check first"; exit 1; }
	@if python3 scripts/handoff_compare.py $(HANDOFF_CHECK) --part $(SIGNOFF_REPORT_PART) \
	    --tile $(SIGNOFF_REPORT_TILE) --tolerance $(HANDOFF_TOLERANCE_PS) --shift-ps 15 \
	    > $(HANDOFF_CHECK)/fault.txt; then \
	  cat $(HANDOFF_CHECK)/fault.txt; echo "$@: the comparison passed a shifted read-back"; exit 1; fi
	@if grep " agrees$$" $(HANDOFF_CHECK)/fault.txt; then \
	  echo "$@: the slacks above passed a 15 ps shift"; exit 1; fi
	@for level in lgt_part lgt_tile; do for mode in func shift; do \
	  count=$$(grep -c "^$$level *[a-z_]*/$$mode/.* DIFFERS$$" $(HANDOFF_CHECK)/fault.txt); \
	  echo "$$level $$mode: $$count slacks differ"; \
	  test $$count -gt 0 || { echo "$@: no $$level $$mode slack was compared"; exit 1; }; \
	done; done
	@echo "$@: the comparison failed as expected"

# ----------------------------------------------------------------------
# Clock gate case of the open timer
# ----------------------------------------------------------------------

# One clock gate of the kit drives one scan flop, with scan_en held at
# its port as the committed shift constraints hold it, and at the flop's
# SE pin alone as the hand-off shift constraints hold it. The open timer
# leaves the flop untimed in the first, so this target fails while that
# fault is in the timer.
TIMER_CASE_DIR := tests/cases/timer
TIMER_CASE_OUT := $(BUILD)/timer-case

handoff-timer-case:
	@rm -rf $(TIMER_CASE_OUT); mkdir -p $(TIMER_CASE_OUT)
	@status=0; for sdc in icg_shift_pins.sdc icg_shift_port.sdc; do \
	  CASE_DIR=$(TIMER_CASE_DIR) CASE_SDC=$$sdc $(TIMER) -no_init -exit scripts/timer_case.tcl \
	    > $(TIMER_CASE_OUT)/$${sdc%.sdc}.log 2>&1 || status=1; \
	  grep "^timer case" $(TIMER_CASE_OUT)/$${sdc%.sdc}.log \
	    || { echo "$@: $$sdc gave no result"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "$@: a gated flop is not timed"; exit 1; fi
	@echo "$@: the gated flop is timed in both"
