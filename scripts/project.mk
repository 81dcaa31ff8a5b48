# ----------------------------------------------------------------------
# project.mk    Model, bench, sign-off and integration targets
# ----------------------------------------------------------------------

.PHONY: model-test cases-check bench-tables signoff-front-part signoff-front-tile \
        drc-seeds-part drc-seeds-tile drc-windows-part drc-windows-tile drc-part-in-tile \
        early-part early-tile ci signoff signoff-part signoff-tile own-checks \
        signoff-front-eco signoff-front early-eco signoff-eco drc-windows-eco \
        signoff-front-part-1g6 signoff-front-tile-1g6 early-part-1g6 early-tile-1g6 \
        signoff-part-1g6 signoff-tile-1g6 tile-pin-places tile-pin-places-check tile-lef-check-1g6 \
        tile-lef-check-1g6-fault ci-front-grade ci-grade-layout ci-grade-early ci-grade-flat ci-grade-flat-fault \
        own-checks-1g6 own-checks-1g6-fault signoff-1g5 signoff-1g6 signoff-tops-1g6 \
        signoff-1g6_lp signoff-tops-1g6_lp own-checks-1g6_lp own-checks-1g6_lp-fault \
        signoff-part-1g6_lp signoff-tile-1g6_lp tile-lef-check-1g6_lp tile-lef-check-1g6_lp-fault \
        early-part-1g6_lp early-tile-1g6_lp drc-seeds-part-1g6_lp drc-seeds-tile-1g6_lp \
        drc-windows-part-1g6_lp drc-windows-tile-1g6_lp drc-part-in-tile-1g6_lp \
        drc-seeds-part-1g6 drc-seeds-tile-1g6 drc-windows-part-1g6 drc-windows-tile-1g6 drc-part-in-tile-1g6

SIGNOFF  ?= signoff
SO_JOBS  ?= 4
BENCH_TESTS := workload stalls short_sets back_to_back illegal enable resets reset_sweep ahb scan_enable rows_carry

# ----------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------

model-test:
	python3 model/test_lgt_model.py

# The committed cases must equal a fresh run of their generator. The
# timer's clock gate case in tests/cases/timer is written by hand.
cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	python3 tests/cases/gen_overflow.py $(BUILD)/cases
	diff -r -x gen_cases.py -x '*.py' -x timer tests/cases $(BUILD)/cases

# ----------------------------------------------------------------------
# Bench with the SRAM and clock gate checkers
# ----------------------------------------------------------------------

# The sign-off bench may not reach inside the design, so the checkers
# bound to every SRAM and clock gate, and the ROWS deposit, run here.
BENCH_CHECKERS := tb/lgt_table_check.sv tb/lgt_gate_check.sv tb/lgt_rows_preset.sv

bench-tables:
	@mkdir -p $(BUILD)/tables
	@python3 -c "import json; d = json.load(open('designs/lgt_tile.json')); \
	  b = d['bench']['files']; \
	  print('\n'.join(d['files'] + ['sim/fakeregfile_128x64.sv', 'sim/asap7_cells.sv'] + b[:1] + '$(BENCH_CHECKERS)'.split() + b[1:]))" \
	  > $(BUILD)/tables/files.f
	@for test in $(BENCH_TESTS); do \
	  $(SIM_RUN) -f $(BUILD)/tables/files.f --top lgt_tile_tb --seed 1 +test=$$test +table_check \
	    > $(BUILD)/tables/$$test.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! tail -1 $(BUILD)/tables/$$test.log | grep -qx 'BENCH PASS'; then \
	    tail -20 $(BUILD)/tables/$$test.log; echo "bench-tables: $$test failed"; exit 1; fi; \
	  grep -h 'table checks' $(BUILD)/tables/$$test.log | tail -1; \
	done

# ----------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------

# RTL, bench, coverage and mutants, on the sources alone
# (Explicit rules: make searches no pattern rule for a phony target.)
signoff-front-part: views
	$(SIGNOFF) run signoff/lgt_part.toml --only lock,design,bench,coverage,mutants -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/front-part

signoff-front-tile: views
	$(SIGNOFF) run signoff/lgt_tile.toml --only lock,design,bench,coverage,mutants -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/front-tile

# The partition, the release top and the ECO side by side, each at SO_JOBS
signoff-front: views eco-sources
	$(MAKE) --no-print-directory -j 3 signoff-front-part signoff-front-tile signoff-front-eco

signoff-front-eco: views eco-sources
	$(SIGNOFF) run signoff/lgt_tile_saturated.toml --only lock,design,bench,coverage,mutants -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/front-eco

# Constraints and taps on the placed layout
early-part: views
	$(SIGNOFF) run signoff/lgt_part.toml --early $(BUILD)/lgt_part/place/lgt_part.def -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/early-part

early-tile: views
	$(SIGNOFF) run signoff/lgt_tile.toml --early $(BUILD)/lgt_tile/place/lgt_tile.def -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/early-tile

# The ECO places its cells in the routed database, so its placed layout
# is that of its route stage
early-eco: views eco-sources
	$(SIGNOFF) run signoff/lgt_tile_saturated.toml --early $(ECO_DIR)/route/lgt_tile.def -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/early-eco

# Whole runs, one level at a time, partition first
signoff-part: views
	$(SIGNOFF) run signoff/lgt_part.toml -j $(SO_JOBS)

signoff-tile: views
	$(SIGNOFF) run signoff/lgt_tile.toml -j $(SO_JOBS)

# Needs the partition's run, as the tile's does
signoff-eco: views eco-sources
	$(SIGNOFF) run signoff/lgt_tile_saturated.toml -j $(SO_JOBS)

# ----------------------------------------------------------------------
# The 1.6 GHz grade
# ----------------------------------------------------------------------

# The grade builds in build/grade-1g6 with the same targets, run by a make
# of its own: make grade-TARGET runs make GRADE=1g6 TARGET.
GRADE_MAKE := $(MAKE) --no-print-directory GRADE=1g6

grade-%:
	$(GRADE_MAKE) $*

# The low-power base of release 1.4 builds in build/grade-1g6_lp: make
# lp-TARGET runs make GRADE=1g6_lp TARGET.
LP_MAKE := $(MAKE) --no-print-directory GRADE=1g6_lp

lp-%:
	$(LP_MAKE) $*

signoff-front-part-1g6: grade-views
	$(SIGNOFF) run signoff/lgt_part_1g6.toml --only lock,design,bench,coverage,mutants -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/front-part-1g6

signoff-front-tile-1g6: grade-views grade-eco-sources
	$(SIGNOFF) run signoff/lgt_tile_1g6.toml --only lock,design,bench,coverage,mutants -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/front-tile-1g6

early-part-1g6: grade-views
	$(SIGNOFF) run signoff/lgt_part_1g6.toml --early build/grade-1g6/lgt_part/place/lgt_part.def -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/early-part-1g6

early-tile-1g6: grade-views grade-eco-sources
	$(SIGNOFF) run signoff/lgt_tile_1g6.toml --early build/grade-1g6/lgt_tile/place/lgt_tile.def -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/early-tile-1g6

early-part-1g6_lp: lp-views
	$(SIGNOFF) run signoff/lgt_part_1g6_lp.toml --early build/grade-1g6_lp/lgt_part/place/lgt_part.def -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/early-part-1g6_lp

early-tile-1g6_lp: lp-views lp-eco-sources
	$(SIGNOFF) run signoff/lgt_tile_1g6_lp.toml --early build/grade-1g6_lp/lgt_tile/place/lgt_tile.def -j $(SO_JOBS) \
	  --out $(BUILD)/signoff/early-tile-1g6_lp

# The grade's tile places its pins from a list of the release tile's
# (flow/lgt_tile/release_pins.tcl), generated from release 1.0's LEF, which
# release 1.1 keeps. tile-pin-places writes it again; the check fails when
# the committed list differs from a fresh one.
RELEASE_TILE_LEF := build/lgt_tile/abstract/lgt_tile.lef
GRADE_TILE_LEF   := build/grade-1g6/lgt_tile/abstract/lgt_tile.lef

tile-pin-places: tile-abstract
	python3 scripts/lef_pins.py tcl $(RELEASE_TILE_LEF) flow/lgt_tile/release_pins.tcl

tile-pin-places-check: tile-abstract
	@mkdir -p $(BUILD)/pins
	python3 scripts/lef_pins.py tcl $(RELEASE_TILE_LEF) $(BUILD)/pins/release_pins.tcl
	diff flow/lgt_tile/release_pins.tcl $(BUILD)/pins/release_pins.tcl

# The grade's tile keeps the release tile's outline and every pin, signal
# and supply, with its layer and shapes. The fault run moves one pin of a
# copy of the grade's LEF by one M7 track, and the comparison must fail.
tile-lef-check-1g6: tile-abstract grade-tile-abstract
	python3 scripts/lef_pins.py compare $(RELEASE_TILE_LEF) $(GRADE_TILE_LEF)

tile-lef-check-1g6-fault: tile-abstract grade-tile-abstract
	@mkdir -p $(BUILD)/pins
	@awk '/^  PIN act_data\[0\]$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 0.064; $$4 += 0.064; pin = 0 } { print }' \
	  $(GRADE_TILE_LEF) > $(BUILD)/pins/moved_pin.lef
	@if python3 scripts/lef_pins.py compare $(RELEASE_TILE_LEF) $(BUILD)/pins/moved_pin.lef; then \
	  echo "$@: a moved pin passed"; exit 1; fi
	@echo "$@: the comparison failed as expected"

# The low-power base keeps the release tile's outline and pins too
LP_TILE_LEF := build/grade-1g6_lp/lgt_tile/abstract/lgt_tile.lef

tile-lef-check-1g6_lp: tile-abstract lp-tile-abstract
	python3 scripts/lef_pins.py compare $(RELEASE_TILE_LEF) $(LP_TILE_LEF)

tile-lef-check-1g6_lp-fault: tile-abstract lp-tile-abstract
	@mkdir -p $(BUILD)/pins
	@awk '/^  PIN act_data\[0\]$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 0.064; $$4 += 0.064; pin = 0 } { print }' \
	  $(LP_TILE_LEF) > $(BUILD)/pins/moved_pin_lp.lef
	@if python3 scripts/lef_pins.py compare $(RELEASE_TILE_LEF) $(BUILD)/pins/moved_pin_lp.lef; then \
	  echo "$@: a moved pin passed"; exit 1; fi
	@echo "$@: the comparison failed as expected"

# Whole runs, partition first
signoff-part-1g6: grade-views
	$(SIGNOFF) run signoff/lgt_part_1g6.toml -j $(SO_JOBS)

signoff-tile-1g6: grade-views grade-eco-sources
	$(SIGNOFF) run signoff/lgt_tile_1g6.toml -j $(SO_JOBS)

# The low-power base of release 1.4
signoff-part-1g6_lp: lp-views
	$(SIGNOFF) run signoff/lgt_part_1g6_lp.toml -j $(SO_JOBS)

signoff-tile-1g6_lp: lp-views lp-eco-sources
	$(SIGNOFF) run signoff/lgt_tile_1g6_lp.toml -j $(SO_JOBS)

# ----------------------------------------------------------------------
# Further draws of the DRC deck's windows
# ----------------------------------------------------------------------

# The deck checks a large die on a sample of its windows, and each seed
# draws another sample. drc-seeds-LEVEL runs the drc check once a seed of
# DRC_SEEDS; drc-windows-LEVEL lists the windows that the whole sign-off
# run and the seed runs drew, and fails while any window is left.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12

drc-seeds-part: views
	@for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/lgt_part.toml --only drc --seed $$seed -j $(SO_JOBS) \
	    --out $(BUILD)/signoff/drc-part-s$$seed | tail -1 || exit 1; \
	done

drc-seeds-tile: views
	@for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/lgt_tile.toml --only drc --seed $$seed -j $(SO_JOBS) \
	    --out $(BUILD)/signoff/drc-tile-s$$seed | tail -1 || exit 1; \
	done

DRC_FEWEST ?= 8

drc-windows-part:
	$(PYTHON) scripts/drc_windows.py --fewest $(DRC_FEWEST) $(BUILD)/signoff/lgt_part \
	  $$(ls -dv $(BUILD)/signoff/drc-part-s* 2>/dev/null)

drc-windows-tile:
	$(PYTHON) scripts/drc_windows.py --fewest $(DRC_FEWEST) $(BUILD)/signoff/lgt_tile \
	  $$(ls -dv $(BUILD)/signoff/drc-tile-s* 2>/dev/null)

# Windows over the cells of the ECO of release 1.1, drawn by the ECO's
# sign-off runs
ECO_CELLS := ^(eco_|u_regfile\.saturated_q|u_snapshot\.(held_)?saturated)

drc-windows-eco:
	$(PYTHON) scripts/drc_windows.py $(BUILD)/signoff/lgt_tile-saturated \
	  $$(ls -dv $(BUILD)/signoff/drc-eco-s* 2>/dev/null) \
	  --def $(ECO_DIR)/finish/lgt_tile.def --cells '$(ECO_CELLS)'

# The same for the 1.6 GHz base, whose partition grid is its own
drc-seeds-part-1g6: grade-views
	@for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/lgt_part_1g6.toml --only drc --seed $$seed -j $(SO_JOBS) \
	    --out $(BUILD)/signoff/drc-part-1g6-s$$seed | tail -1 || exit 1; \
	done

drc-seeds-tile-1g6: grade-views grade-eco-sources
	@for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/lgt_tile_1g6.toml --only drc --seed $$seed -j $(SO_JOBS) \
	    --out $(BUILD)/signoff/drc-tile-1g6-s$$seed | tail -1 || exit 1; \
	done

drc-windows-part-1g6:
	$(PYTHON) scripts/drc_windows.py --fewest $(DRC_FEWEST) $(BUILD)/signoff/lgt_part_1g6 \
	  $$(ls -dv $(BUILD)/signoff/drc-part-1g6-s* 2>/dev/null)

drc-windows-tile-1g6:
	$(PYTHON) scripts/drc_windows.py --fewest $(DRC_FEWEST) $(BUILD)/signoff/lgt_tile_1g6 \
	  $$(ls -dv $(BUILD)/signoff/drc-tile-1g6-s* 2>/dev/null)

drc-part-in-tile-1g6:
	$(PYTHON) scripts/drc_part_in_tile.py --part $(BUILD)/signoff/lgt_part_1g6 $(sort $(wildcard $(BUILD)/signoff/drc-part-1g6-s*)) \
	  --tile $(BUILD)/signoff/lgt_tile_1g6 $(sort $(wildcard $(BUILD)/signoff/drc-tile-1g6-s*)) \
	  --tile-def build/grade-1g6/lgt_tile/finish/lgt_tile.def

# The same for the low-power base of release 1.4
drc-seeds-part-1g6_lp: lp-views
	@for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/lgt_part_1g6_lp.toml --only drc --seed $$seed -j $(SO_JOBS) \
	    --out $(BUILD)/signoff/drc-part-1g6_lp-s$$seed | tail -1 || exit 1; \
	done

drc-seeds-tile-1g6_lp: lp-views lp-eco-sources
	@for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/lgt_tile_1g6_lp.toml --only drc --seed $$seed -j $(SO_JOBS) \
	    --out $(BUILD)/signoff/drc-tile-1g6_lp-s$$seed | tail -1 || exit 1; \
	done

drc-windows-part-1g6_lp:
	$(PYTHON) scripts/drc_windows.py --fewest $(DRC_FEWEST) $(BUILD)/signoff/lgt_part_1g6_lp \
	  $$(ls -dv $(BUILD)/signoff/drc-part-1g6_lp-s* 2>/dev/null)

drc-windows-tile-1g6_lp:
	$(PYTHON) scripts/drc_windows.py --fewest $(DRC_FEWEST) $(BUILD)/signoff/lgt_tile_1g6_lp \
	  $$(ls -dv $(BUILD)/signoff/drc-tile-1g6_lp-s* 2>/dev/null)

drc-part-in-tile-1g6_lp:
	$(PYTHON) scripts/drc_part_in_tile.py --part $(BUILD)/signoff/lgt_part_1g6_lp $(sort $(wildcard $(BUILD)/signoff/drc-part-1g6_lp-s*)) \
	  --tile $(BUILD)/signoff/lgt_tile_1g6_lp $(sort $(wildcard $(BUILD)/signoff/drc-tile-1g6_lp-s*)) \
	  --tile-def build/grade-1g6_lp/lgt_tile/finish/lgt_tile.def

# Partition windows that only the tile's draws cover, through its instances
drc-part-in-tile:
	$(PYTHON) scripts/drc_part_in_tile.py --part $(BUILD)/signoff/lgt_part $(sort $(wildcard $(BUILD)/signoff/drc-part-s*)) \
	  --tile $(BUILD)/signoff/lgt_tile $(sort $(wildcard $(BUILD)/signoff/drc-tile-s*)) \
	  --tile-def $(BUILD)/lgt_tile/finish/lgt_tile.def

own-checks: bench-tables xcheck gates-part gates-tile check-floorplan-part check-floorplan-tile \
            scan-shift-part scan-shift-tile equiv-part equiv-tile flat-timing formal-p93

# From a clean checkout: every level to GDS, then the command and the
# project's own checks. Failures are listed and the run goes on.
# Releases 1.1 and 1.4 run side by side, each a chain of steps. The 1.4
# chain is the low-power base and its metal revision, whose two top
# sign-offs run side by side once the partition has passed, and it
# compares its tile with the release tile, which the 1.1 chain builds.
signoff:
	$(MAKE) --no-print-directory -j 2 signoff-1g5 signoff-1g6_lp

signoff-1g5:
	bash scripts/ci_steps.sh part-finish part-abstract tile-finish tile-abstract eco-tile \
	  signoff-part signoff-tile signoff-eco handoff handoff-check handoff-check-fault \
	  own-checks eco-own-checks eco-own-checks-fault tile-pin-places-check

signoff-1g6:
	bash scripts/ci_steps.sh grade-views grade-eco-sources grade-metal-sources grade-part-finish grade-part-abstract \
	  grade-tile-finish grade-tile-abstract grade-metal signoff-part-1g6 signoff-tops-1g6 \
	  grade-handoff grade-handoff-check grade-handoff-check-fault own-checks-1g6 own-checks-1g6-fault \
	  grade-metal-own-checks grade-metal-own-checks-fault grade-drc-windows-metal

signoff-tops-1g6:
	$(MAKE) --no-print-directory -j 2 signoff-tile-1g6 signoff-metal-1g6

# Release 1.4: the low-power base and its metal revision, which supersede
# release 1.3's (that rebuilds from its own commit)
signoff-1g6_lp:
	bash scripts/ci_steps.sh lp-views lp-eco-sources lp-metal-sources lp-part-finish lp-part-abstract \
	  lp-tile-finish lp-tile-abstract lp-metal signoff-part-1g6_lp signoff-tops-1g6_lp \
	  lp-handoff lp-handoff-check lp-handoff-check-fault own-checks-1g6_lp own-checks-1g6_lp-fault \
	  lp-metal-own-checks lp-metal-own-checks-fault lp-drc-windows-metal \
	  tile-lef-check-1g6_lp tile-lef-check-1g6_lp-fault lp-power-breakdown lp-power-breakdown-fault \
	  lp-through-power lp-through-power-fault

signoff-tops-1g6_lp:
	$(MAKE) --no-print-directory -j 2 signoff-tile-1g6_lp signoff-metal-1g6_lp

# The own checks on the 1.6 GHz grade, and their fault runs. The bench
# with the SRAM and clock gate checkers and the proof of P93 read the RTL
# alone, which the grade shares with release 1.1, so they run once above.
own-checks-1g6:
	$(GRADE_MAKE) xcheck gates-part gates-tile check-floorplan-part check-floorplan-tile \
	  scan-shift-part scan-shift-tile equiv-part equiv-tile flat-timing spares

own-checks-1g6-fault:
	$(GRADE_MAKE) xcheck-fault gates-fault check-floorplan-part-fault check-floorplan-tile-fault \
	  scan-shift-part-fault scan-shift-tile-fault equiv-fault flat-timing-fault spares-fault

# -k, so that a failing check leaves the others to run
own-checks-1g6_lp:
	$(LP_MAKE) -k xcheck gates-part gates-tile check-floorplan-part check-floorplan-tile \
	  scan-shift-part scan-shift-tile equiv-part equiv-tile flat-timing spares bench-core-reset

own-checks-1g6_lp-fault:
	$(LP_MAKE) -k xcheck-fault gates-fault check-floorplan-part-fault check-floorplan-tile-fault \
	  scan-shift-part-fault scan-shift-tile-fault equiv-fault flat-timing-fault spares-fault \
	  bench-core-reset-fault

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

CI_STEPS := model-test eco-model-test cases-check bench-tables xcheck xcheck-fault \
            ci-front-grade \
            part-finish gates-part gates-fault check-floorplan-part check-floorplan-part-fault \
            scan-shift-part scan-shift-part-fault equiv-part equiv-fault \
            early-part part-abstract \
            tile-place check-floorplan-tile check-floorplan-tile-fault early-tile \
            tile-finish check-floorplan-tile check-floorplan-tile-fault gates-tile scan-shift-tile scan-shift-tile-fault equiv-tile \
            flat-timing flat-timing-fault eco-tile early-eco eco-own-checks eco-own-checks-fault \
            handoff-views formal-p93 formal-p93-fault \
            ci-grade-early lp-equiv-part lp-equiv-tile tile-lef-check-1g6_lp tile-lef-check-1g6_lp-fault \
            lp-check-floorplan-part lp-check-floorplan-part-fault lp-check-floorplan-tile lp-check-floorplan-tile-fault \
            lp-gates-part lp-gates-tile lp-gates-fault \
            lp-scan-shift-part lp-scan-shift-part-fault lp-scan-shift-tile lp-scan-shift-tile-fault \
            tile-pin-places-check lp-bench-metal lp-bench-core-reset lp-bench-core-reset-fault \
            lp-metal-abstract lp-equiv-metal \
            lp-check-floorplan-metal lp-check-floorplan-metal-fault lp-scan-shift-metal lp-scan-shift-metal-fault \
            ci-grade-flat ci-grade-flat-fault \
            lp-spares lp-spares-fault lp-spares-metal

# The front-end sign-off of the 1.5 GHz designs runs beside the low-power
# base's layout of both levels and the metal revision on it, and the
# base's two early runs side by side
ci-front-grade: views eco-sources
	$(MAKE) --no-print-directory -j 2 signoff-front ci-grade-layout

ci-grade-layout:
	$(LP_MAKE) part-finish part-abstract tile-finish metal-sources metal-finish

ci-grade-early:
	$(MAKE) --no-print-directory -j 2 early-part-1g6_lp early-tile-1g6_lp

# Flat timing of the low-power base and of its metal revision side by side.
# CI runs no sign-off, so their port references are measured on the flow's
# own parasitics (handoff.mk).
ci-grade-flat:
	$(LP_MAKE) HANDOFF_REFERENCE=flow -j 2 flat-timing flat-timing-metal

ci-grade-flat-fault:
	$(LP_MAKE) HANDOFF_REFERENCE=flow -j 2 flat-timing-fault flat-timing-metal-fault

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)
