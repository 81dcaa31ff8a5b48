# ----------------------------------------------------------------------
# metal_checks.mk    Project checks on the metal revision
# ----------------------------------------------------------------------

.PHONY: metal-own-checks metal-own-checks-fault handoff-sdc-metal flat-timing-metal flat-timing-metal-fault \
        scan-netlist-metal scan-shift-metal scan-shift-metal-fault check-floorplan-metal \
        check-floorplan-metal-fault spares-metal drc-seeds-metal drc-windows-metal signoff-metal-1g6 signoff-metal-1g6_lp bench-metal

METAL_FINISH = $(METAL_DIR)/finish
METAL_CHECKS = $(METAL_DIR)/checks

metal-own-checks: flat-timing-metal scan-shift-metal check-floorplan-metal equiv-metal spares-metal

metal-own-checks-fault: flat-timing-metal-fault scan-shift-metal-fault check-floorplan-metal-fault

# ----------------------------------------------------------------------
# Hand-off constraints and flat timing
# ----------------------------------------------------------------------

# The base's set names the scan_en loads and port references of the
# base. The revision's set is written from its own final files, with the
# base partition, as for the ECO of release 1.1, and its references are
# measured on the parasitics of its own sign-off run, as the grade's are.
METAL_HANDOFF_SDC    = $(METAL_DIR)/handoff-sdc
METAL_HANDOFF_TREE   = $(METAL_HANDOFF_SDC)/tree
METAL_REFERENCE_SPEF = build/signoff/lgt_tile_$(GRADE)-metal/parasitics/SS.spef

# On the flow's own parasitics in CI, as the base's (handoff.mk)
ifeq ($(HANDOFF_REFERENCE),flow)
METAL_HANDOFF_SDC    = $(METAL_DIR)/handoff-sdc-flow
METAL_REFERENCE_SPEF = $(METAL_FINISH)/lgt_tile.spef
endif

# The revision's sign-off configuration of the grade
METAL_CONFIG = signoff/lgt_tile_$(GRADE)_metal.toml
METAL_DESIGN = designs/lgt_tile_$(GRADE)_metal.json
METAL_HANDOFF_INPUTS = $(METAL_FINISH)/lgt_tile.v $(METAL_FINISH)/lgt_tile.spef $(METAL_REFERENCE_SPEF) \
                       constraints/lgt_tile.sdc constraints/lgt_tile_shift.sdc constraints/grades.sdc \
                       $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/lgt_part/abstract/lgt_part_$(corner).lib) \
                       scripts/handoff_sdc.tcl flow/common/kit.tcl

handoff-sdc-metal: $(METAL_HANDOFF_SDC)/done

$(METAL_HANDOFF_SDC)/stamp: FORCE
	@for file in $(METAL_HANDOFF_INPUTS); do test -f $$file || { echo "$@: no $$file"; exit 1; }; done
	$(call stamp,$(METAL_HANDOFF_INPUTS),$(shell $(TIMER) -version 2>&1) $(GRADE_WORDS))

$(METAL_HANDOFF_SDC)/done: $(METAL_HANDOFF_SDC)/stamp
	@rm -rf $(METAL_HANDOFF_TREE) $(METAL_HANDOFF_SDC)/*.sdc $(METAL_HANDOFF_SDC)/*.log $@
	@mkdir -p $(METAL_HANDOFF_TREE)/lgt_tile
	@ln -s $(abspath $(METAL_FINISH)) $(METAL_HANDOFF_TREE)/lgt_tile/finish
	@ln -s $(abspath $(BUILD)/lgt_part) $(METAL_HANDOFF_TREE)/lgt_part
	@start=$$(date +%s); \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo $$mode $$corner; done; done \
	| xargs -P $(HANDOFF_JOBS) -L 1 sh -c 'LEVEL=lgt_tile MODE=$$0 CORNER=$$1 BUILD=$(METAL_HANDOFF_TREE) \
	    REFERENCE_SPEF_lgt_tile=$(METAL_REFERENCE_SPEF) \
	    OUT_DIR=$(METAL_HANDOFF_SDC) $(TIMER) -no_init -exit scripts/handoff_sdc.tcl \
	    > $(METAL_HANDOFF_SDC)/lgt_tile_$$0_$$1.log 2>&1 \
	    || { tail -5 $(METAL_HANDOFF_SDC)/lgt_tile_$$0_$$1.log; exit 255; }' \
	|| { echo "$@: a constraint file was not written"; exit 1; }; \
	grep -h -e "port budgets" -e "scan_en held" $(METAL_HANDOFF_SDC)/*.log; \
	echo "handoff-sdc-metal $$(( $$(date +%s) - start )) s"
	@touch $@

METAL_FLAT_DIR     = $(METAL_DIR)/flat
METAL_FLAT_SDC_DIR = $(METAL_HANDOFF_SDC)

flat-timing-metal: handoff-sdc-metal
	$(call flat_timing,$(METAL_DIR),$(METAL_FLAT_DIR),$(METAL_FLAT_SDC_DIR))

flat-timing-metal-fault: handoff-sdc-metal
	$(call flat_timing_fault,flat-timing-metal,METAL_FLAT_DIR,METAL_FLAT_SDC_DIR,$(METAL_FLAT_DIR),$(METAL_HANDOFF_SDC),$(METAL_DIR)/flat)

# ----------------------------------------------------------------------
# Floorplan, bus plan and scan shift
# ----------------------------------------------------------------------

METAL_DEF = $(METAL_FINISH)/lgt_tile.def

check-floorplan-metal:
	$(call check_floorplan_top,$(METAL_DEF),$(METAL_SRC)/rtl,$(METAL_CHECKS)/floorplan_tile.log)

check-floorplan-metal-fault:
	$(call check_floorplan_top_fault,$(METAL_DEF),$(METAL_SRC)/rtl,$(METAL_CHECKS)/fault_tile)

scan-netlist-metal:
	$(call scan_netlist_of,lgt_tile,$(METAL_FINISH)/lgt_tile.odb,$(METAL_CHECKS)/netlist/lgt_tile)

scan-shift-metal: scan-netlist-part scan-netlist-metal scan-shift-tile
	$(call scan_prepare_tile,$(METAL_CHECKS)/netlist/lgt_tile.v,$(METAL_CHECKS)/scan_tile)
	$(call scan_run,$(METAL_CHECKS)/scan_tile,--baseline $(CHECKS_DIR)/scan_tile/verdict.log --baseline-name "the base")

# The spare flop that holds RO_WRITE loses its scan input
METAL_USED = $(METAL_DIR)/reports/metal/spares_used.txt

scan-shift-metal-fault: scan-netlist-part scan-netlist-metal
	$(call check_exists,$(METAL_USED),list of the revision's spares)
	$(call scan_tile_fault,$(METAL_CHECKS)/netlist/lgt_tile.v,$(METAL_CHECKS)/scan_tile_fault,\
	  --flop '$(shell awk -F'\t' '$$1 == "SDFHx1" { print $$3 }' $(METAL_USED) 2>/dev/null)')

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

spares-metal:
	@mkdir -p $(METAL_CHECKS)
	$(call check_exists,$(CHECK_PART_LEF),partition LEF)
	$(call spares_run,lgt_tile,$(METAL_DEF),$(METAL_CHECKS)/spares_lgt_tile.log,--lef $(CHECK_PART_LEF) --revision --base $(SPARES_TILE_DEF))

# ----------------------------------------------------------------------
# DRC windows of the rerouted nets
# ----------------------------------------------------------------------

# The deck draws a sample of the tile's windows; seeds of DRC_SEEDS draw
# more, until every window that a rerouted net crosses has been drawn.
METAL_NETS = $(METAL_DIR)/reports/metal/predicted_nets.txt

# Run with the grade; sign-off's folders stay in build/signoff.
drc-seeds-metal: views metal-sources
	@for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run $(METAL_CONFIG) --only drc --seed $$seed -j $(SO_JOBS) \
	    --out build/signoff/drc-metal-$(GRADE)-s$$seed | tail -1 || exit 1; \
	done

drc-windows-metal:
	$(call check_exists,$(METAL_NETS),list of the rerouted nets)
	$(PYTHON) scripts/drc_windows.py build/signoff/lgt_tile_$(GRADE)-metal \
	  $$(ls -dv build/signoff/drc-metal-$(GRADE)-s* 2>/dev/null) --def $(METAL_DEF) --nets $(METAL_NETS)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

signoff-metal-1g6: grade-views grade-metal-sources
	$(SIGNOFF) run signoff/lgt_tile_1g6_metal.toml -j $(SO_JOBS)

signoff-metal-1g6_lp: lp-views lp-metal-sources
	$(SIGNOFF) run signoff/lgt_tile_1g6_lp_metal.toml -j $(SO_JOBS)

# ----------------------------------------------------------------------
# Bench of the revision
# ----------------------------------------------------------------------

# The runs of the register file on the patched RTL, for CI; sign-off runs
# the whole bench
METAL_BENCH_TESTS := ro_write ahb saturated resets

bench-metal: $(METAL_SRC)/applied
	@mkdir -p $(METAL_CHECKS)/bench
	@python3 -c "import json; d = json.load(open('$(METAL_DESIGN)')); \
	  print('\n'.join(d['files'] + ['sim/fakeregfile_128x64.sv', 'sim/asap7_cells.sv'] + d['bench']['files']))" \
	  > $(METAL_CHECKS)/bench/files.f
	@for test in $(METAL_BENCH_TESTS); do \
	  $(SIM_RUN) -f $(METAL_CHECKS)/bench/files.f --top lgt_tile_tb --seed 1 +test=$$test \
	    > $(METAL_CHECKS)/bench/$$test.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! tail -1 $(METAL_CHECKS)/bench/$$test.log | grep -qx 'BENCH PASS'; then \
	    tail -20 $(METAL_CHECKS)/bench/$$test.log; echo "$@: $$test failed"; exit 1; fi; \
	  echo "bench-metal: $$test passed"; \
	done
