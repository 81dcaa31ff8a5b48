# ----------------------------------------------------------------------
# eco_checks.mk    Project checks on the ECO top
# ----------------------------------------------------------------------

.PHONY: eco-own-checks eco-own-checks-fault handoff-sdc-eco flat-timing-eco flat-timing-eco-fault \
        scan-netlist-eco scan-shift-eco scan-shift-eco-fault check-floorplan-eco check-floorplan-eco-fault \
        gates-eco xcheck-eco xcheck-eco-fault bench-core-reset bench-core-reset-fault

# The checks read the ECO's final files where they are and never start
# one of its stages. Only the simulation runs and their faults bring the
# patched sources up to date.
ECO_FINISH = $(ECO_DIR)/finish
ECO_CHECKS = $(ECO_DIR)/checks

eco-own-checks: flat-timing-eco scan-shift-eco check-floorplan-eco gates-eco xcheck-eco equiv-eco bench-core-reset

eco-own-checks-fault: flat-timing-eco-fault scan-shift-eco-fault check-floorplan-eco-fault xcheck-eco-fault \
                      bench-core-reset-fault

# ----------------------------------------------------------------------
# Hand-off constraints of the ECO top
# ----------------------------------------------------------------------

# The release set does not fit the ECO top: its shift files name the
# scan_en loads of release 1.0, which lack the SE pins of the three new
# scan flops, and its port references were measured on the old tree.
# handoff_sdc.tcl reads BUILD/LEVEL/finish and the partition's views in
# BUILD/lgt_part/abstract, so it runs on a tree of links to the ECO's
# final files and the release partition.
ECO_HANDOFF_SDC    = $(ECO_DIR)/handoff-sdc
ECO_HANDOFF_TREE   = $(ECO_HANDOFF_SDC)/tree
ECO_HANDOFF_INPUTS = $(ECO_FINISH)/lgt_tile.v $(ECO_FINISH)/lgt_tile.spef \
                     constraints/lgt_tile.sdc constraints/lgt_tile_shift.sdc \
                     $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/lgt_part/abstract/lgt_part_$(corner).lib) \
                     scripts/handoff_sdc.tcl flow/common/kit.tcl

handoff-sdc-eco: $(ECO_HANDOFF_SDC)/done

$(ECO_HANDOFF_SDC)/stamp: FORCE
	@for file in $(ECO_HANDOFF_INPUTS); do test -f $$file || { echo "$@: no $$file"; exit 1; }; done
	$(call stamp,$(ECO_HANDOFF_INPUTS),$(shell $(TIMER) -version 2>&1))

$(ECO_HANDOFF_SDC)/done: $(ECO_HANDOFF_SDC)/stamp
	@rm -rf $(ECO_HANDOFF_TREE) $(ECO_HANDOFF_SDC)/*.sdc $(ECO_HANDOFF_SDC)/*.log $@
	@mkdir -p $(ECO_HANDOFF_TREE)/lgt_tile
	@ln -s $(abspath $(ECO_FINISH)) $(ECO_HANDOFF_TREE)/lgt_tile/finish
	@ln -s $(abspath $(BUILD)/lgt_part) $(ECO_HANDOFF_TREE)/lgt_part
	@start=$$(date +%s); \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo $$mode $$corner; done; done \
	| xargs -P $(HANDOFF_JOBS) -L 1 sh -c 'LEVEL=lgt_tile MODE=$$0 CORNER=$$1 BUILD=$(ECO_HANDOFF_TREE) \
	    OUT_DIR=$(ECO_HANDOFF_SDC) $(TIMER) -no_init -exit scripts/handoff_sdc.tcl \
	    > $(ECO_HANDOFF_SDC)/lgt_tile_$$0_$$1.log 2>&1 \
	    || { tail -5 $(ECO_HANDOFF_SDC)/lgt_tile_$$0_$$1.log; exit 255; }' \
	|| { echo "$@: a constraint file was not written"; exit 1; }; \
	grep -h -e "port budgets" -e "scan_en held" $(ECO_HANDOFF_SDC)/*.log; \
	echo "handoff-sdc-eco $$(( $$(date +%s) - start )) s"
	@for file in $(ECO_HANDOFF_SDC)/*.sdc; do \
	  release=$(HANDOFF_SDC)/$$(basename $$file); \
	  if [ -f $$release ]; then \
	    echo "$$(basename $$file): $$(diff $$release $$file | grep -c '^[<>]') lines differ from $$release"; \
	  else echo "$$(basename $$file): no release file to compare"; fi; \
	done
	@touch $@

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

ECO_FLAT_DIR     = $(ECO_DIR)/flat
ECO_FLAT_SDC_DIR = $(ECO_HANDOFF_SDC)

flat-timing-eco: handoff-sdc-eco
	$(call flat_timing,$(ECO_DIR),$(ECO_FLAT_DIR),$(ECO_FLAT_SDC_DIR))

flat-timing-eco-fault: handoff-sdc-eco
	$(call flat_timing_fault,flat-timing-eco,ECO_FLAT_DIR,ECO_FLAT_SDC_DIR,$(ECO_FLAT_DIR),$(ECO_HANDOFF_SDC),$(ECO_DIR)/flat)

# ----------------------------------------------------------------------
# Floorplan and bus plan
# ----------------------------------------------------------------------

ECO_DEF = $(ECO_FINISH)/lgt_tile.def

check-floorplan-eco:
	$(call check_floorplan_top,$(ECO_DEF),$(ECO_SRC)/rtl,$(ECO_CHECKS)/floorplan_tile.log)

check-floorplan-eco-fault:
	$(call check_floorplan_top_fault,$(ECO_DEF),$(ECO_SRC)/rtl,$(ECO_CHECKS)/fault_tile)

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# The chain lengths are printed beside release 1.0's, from the verdict of
# scan-shift-tile.
scan-netlist-eco:
	$(call scan_netlist_of,lgt_tile,$(ECO_FINISH)/lgt_tile.odb,$(ECO_CHECKS)/netlist/lgt_tile)

scan-shift-eco: scan-netlist-part scan-netlist-eco scan-shift-tile
	$(call scan_prepare_tile,$(ECO_CHECKS)/netlist/lgt_tile.v,$(ECO_CHECKS)/scan_tile)
	$(call scan_run,$(ECO_CHECKS)/scan_tile,--baseline $(CHECKS_DIR)/scan_tile/verdict.log --baseline-name "release 1.0")

# The first flop that the ECO added to a chain loses its scan input.
ECO_CHAINS = $(ECO_DIR)/reports/eco/chains.tsv

scan-shift-eco-fault: scan-netlist-part scan-netlist-eco
	$(call check_exists,$(ECO_CHAINS),list of the ECO's scan flops)
	$(call scan_tile_fault,$(ECO_CHECKS)/netlist/lgt_tile.v,$(ECO_CHECKS)/scan_tile_fault,\
	  --flop '$(shell awk -F'\t' 'NR == 2 { print $$1 }' $(ECO_CHAINS) 2>/dev/null)')

# ----------------------------------------------------------------------
# Flow gates
# ----------------------------------------------------------------------

gates-eco:
	$(call gates_run,lgt_tile,open_tile,$(ECO_CHECKS)/gates/tile,$(ECO_DIR)/synth/lgt_tile.sdc,\
	  constraints/lgt_tile.sdc constraints/lgt_tile_shift.sdc,$(ECO_DIR)/reports/stages.txt,$(ECO_DIR))

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

# The release bench never reads ERROR nor looks at hrdata, so the ECO's
# copy of it is patched to read ERROR and to check hrdata at the end of
# each read. A run that reads no register fails.
XCHECK_ECO_RTL = $(call xcheck_rtl,$(ECO_SRC)/rtl)
XCHECK_ECO_SIM = sim/fakeregfile_128x64.sv sim/asap7_cells.sv $(ECO_SRC)/tb/lgt_xcheck_tb.sv

xcheck-eco: $(ECO_SRC)/applied
	$(call xcheck_run,$(ECO_CHECKS)/xcheck,$(XCHECK_ECO_RTL) $(XCHECK_ECO_SIM))
	@grep -q '^xcheck: [1-9][0-9]* register reads checked' $(ECO_CHECKS)/xcheck/sim.log \
	  || { echo "$@: the bench checked no read of hrdata"; exit 1; }

# ERROR.SATURATED loses its reset in a copy of the patched RTL, and the
# bench must see hrdata unknown.
XCHECK_ECO_FAULT = $(ECO_CHECKS)/xcheck_fault

xcheck-eco-fault: $(ECO_SRC)/applied
	@rm -rf $(XCHECK_ECO_FAULT)
	@mkdir -p $(XCHECK_ECO_FAULT)
	@cp -r $(ECO_SRC)/rtl $(XCHECK_ECO_FAULT)/
	@patch -s -p1 -d $(XCHECK_ECO_FAULT) < tests/faults/xcheck_eco_no_reset.patch
	@printf '%s\n' $(patsubst $(ECO_SRC)/%,$(XCHECK_ECO_FAULT)/%,$(XCHECK_ECO_RTL)) $(XCHECK_ECO_SIM) \
	  > $(XCHECK_ECO_FAULT)/files.f
	@if $(call xcheck_sim,$(XCHECK_ECO_FAULT)) || grep -q '^xcheck PASS' $(XCHECK_ECO_FAULT)/sim.log; \
	  then echo "$@: the testbench passed RTL without the ERROR.SATURATED reset"; exit 1; fi
	@grep -m 3 'hrdata is' $(XCHECK_ECO_FAULT)/sim.log || { echo "$@: no unknown hrdata reported"; exit 1; }
	@grep 'xcheck FAIL' $(XCHECK_ECO_FAULT)/sim.log
	@echo "$@: the testbench failed as expected"

# ----------------------------------------------------------------------
# Error flags over a core reset
# ----------------------------------------------------------------------

# The bench's run core_reset_reports on the patched sources. ERROR must
# read both flags of a set after every core reset alone that follows it.
CORE_RESET_FILES = $(XCHECK_ECO_RTL) sim/fakeregfile_128x64.sv sim/asap7_cells.sv \
                   $(ECO_SRC)/tb/lgt_tb_pkg.sv $(ECO_SRC)/tb/lgt_tile_tb.sv
CORE_RESET_BENCH = $(ECO_CHECKS)/bench_core_reset
CORE_RESET_FAULT = $(ECO_CHECKS)/bench_core_reset_fault

# Run of the files listed in DIR/files.f: $(call core_reset_sim,DIR)
core_reset_sim = $(SIM_RUN) -f $(1)/files.f --top lgt_tile_tb --seed 1 +test=core_reset_reports > $(1)/sim.log 2>&1

bench-core-reset: $(ECO_SRC)/applied
	@rm -rf $(CORE_RESET_BENCH)
	@mkdir -p $(CORE_RESET_BENCH)
	@printf '%s\n' $(CORE_RESET_FILES) > $(CORE_RESET_BENCH)/files.f
	@$(call core_reset_sim,$(CORE_RESET_BENCH)); status=$$?; \
	grep -e '^NOTE.*ps_last' -e '^ERROR' $(CORE_RESET_BENCH)/sim.log; \
	if [ $$status -ne 0 ] || ! tail -1 $(CORE_RESET_BENCH)/sim.log | grep -qx 'BENCH PASS'; then \
	  tail -3 $(CORE_RESET_BENCH)/sim.log; echo "$@: core_reset_reports failed"; exit 1; fi
	@echo "$@: core_reset_reports passed"

# A copy of the patched RTL clears the error flags on a core reset, drops
# the snapshot acknowledge and resets the request with it, as before the
# flags were kept, and the bench must fail.
bench-core-reset-fault: $(ECO_SRC)/applied
	@rm -rf $(CORE_RESET_FAULT)
	@mkdir -p $(CORE_RESET_FAULT)
	@cp -r $(ECO_SRC)/rtl $(CORE_RESET_FAULT)/
	@patch -s -p1 -d $(CORE_RESET_FAULT) < tests/faults/core_reset_flags.patch
	@printf '%s\n' $(patsubst $(ECO_SRC)/rtl/%,$(CORE_RESET_FAULT)/rtl/%,$(CORE_RESET_FILES)) \
	  > $(CORE_RESET_FAULT)/files.f
	@if $(call core_reset_sim,$(CORE_RESET_FAULT)) || ! grep -qx 'BENCH FAIL' $(CORE_RESET_FAULT)/sim.log; \
	  then echo "$@: the testbench passed RTL whose core reset clears the error flags"; exit 1; fi
	@grep -m 3 'after rst_n rose, expected' $(CORE_RESET_FAULT)/sim.log \
	  || { echo "$@: no ERROR short of its flags reported"; exit 1; }
	@grep 'core resets left ERROR short' $(CORE_RESET_FAULT)/sim.log
	@echo "$@: the testbench failed as expected"
