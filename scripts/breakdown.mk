# ----------------------------------------------------------------------
# breakdown.mk    Power by class and unit from sign-off's report
# ----------------------------------------------------------------------

.PHONY: power-breakdown power-breakdown-part power-breakdown-tile power-breakdown-fault

# Sign-off's run of each level: a whole run, or one with --only power
POWER_RUN_PART ?= build/signoff/lgt_part_$(GRADE)
POWER_RUN_TILE ?= build/signoff/lgt_tile_$(GRADE)
BREAKDOWN_DIR   = $(BUILD)/breakdown

# Pin table of a level's final layout: $(call level_pins,ODB,OUT)
define level_pins
	@mkdir -p $(dir $(2))
	@LEVEL_ODB=$(1) PINS_OUT=$(2) $(PNR_RUN) $(2).log scripts/netlist_pins.tcl > /dev/null 2>&1 \
	  || { tail -5 $(2).log; exit 1; }
endef

power-breakdown: power-breakdown-part power-breakdown-tile

power-breakdown-part:
	$(call level_pins,$(BUILD)/lgt_part/finish/lgt_part.odb,$(BREAKDOWN_DIR)/part_pins.tsv)
	python3 scripts/power_breakdown.py part $(POWER_RUN_PART)/power/instances.tsv $(POWER_RUN_PART)/report.json \
	  $(BREAKDOWN_DIR)/part_pins.tsv $(BREAKDOWN_DIR)/part.txt --macro-mw fakeregfile_128x64=1.6 \
	  --tsv $(BREAKDOWN_DIR)/part_units.tsv

# The tile's run counts each partition at its own run's figure, which
# the per-instance report leaves out, so the partitions count as macros.
power-breakdown-tile:
	$(call level_pins,$(BUILD)/lgt_tile/finish/lgt_tile.odb,$(BREAKDOWN_DIR)/tile_pins.tsv)
	python3 scripts/power_breakdown.py tile $(POWER_RUN_TILE)/power/instances.tsv $(POWER_RUN_TILE)/report.json \
	  $(BREAKDOWN_DIR)/tile_pins.tsv $(BREAKDOWN_DIR)/tile.txt \
	  --macro-mw lgt_part=$$(python3 -c "import json; print(json.load(open('$(POWER_RUN_PART)/report.json'))['figures']['power_mw'])") \
	  --tsv $(BREAKDOWN_DIR)/tile_units.tsv

# A report that lacks an instance's row must not add up
power-breakdown-fault: power-breakdown-part
	@head -n -200 $(POWER_RUN_PART)/power/instances.tsv > $(BREAKDOWN_DIR)/short.tsv
	@if python3 scripts/power_breakdown.py part $(BREAKDOWN_DIR)/short.tsv $(POWER_RUN_PART)/report.json \
	  $(BREAKDOWN_DIR)/part_pins.tsv $(BREAKDOWN_DIR)/short.txt --macro-mw fakeregfile_128x64=1.6; then \
	  echo "$@: a report short of 200 instances added up"; exit 1; fi
	@echo "$@: the short report failed as expected"

# Power of the through bits, and the tile's figure with the through slots
# counted by instance (Tile Specification, section 15.1)
.PHONY: through-power through-power-fault
tile_power_mw = $$(python3 -c "import json; print(json.load(open('$(1)/report.json'))['figures']['power_mw'])")

through-power: power-breakdown-part
	python3 scripts/through_power.py $(POWER_RUN_PART)/power/instances.tsv $(BREAKDOWN_DIR)/part_pins.tsv \
	  $(call tile_power_mw,$(POWER_RUN_PART)) $(call tile_power_mw,$(POWER_RUN_TILE))

# A pin table short of its last lines must not find every through bit
through-power-fault: power-breakdown-part
	@head -n -3000 $(BREAKDOWN_DIR)/part_pins.tsv > $(BREAKDOWN_DIR)/short_pins.tsv
	@if python3 scripts/through_power.py $(POWER_RUN_PART)/power/instances.tsv $(BREAKDOWN_DIR)/short_pins.tsv 1 1; then \
	  echo "$@: a short pin table found every through bit"; exit 1; fi
	@echo "$@: the short pin table failed as expected"
