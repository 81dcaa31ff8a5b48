# ----------------------------------------------------------------------
# gates.mk    Flow gates on the latest database of each level
# ----------------------------------------------------------------------

.PHONY: gates gates-part gates-tile gates-fault

GATES_DIR     = $(BUILD)/gates
GATES_STAGES  = finish route groute cts place
GATES_PENDING = signoff/pending

# SLVT cells at most this share of the logic cells, in %
GATES_SLVT_LIMIT ?= 32

# Latest saved stage of a level in its FOLDER (by default build/LEVEL):
# $(call gates_stage,LEVEL,FOLDER)
gates_stage = $(firstword $(foreach stage,$(GATES_STAGES),$(if $(wildcard $(or $(2),$(BUILD)/$(1))/$(stage)/$(1).odb),$(stage))))

# Gates of LEVEL on the latest database in its FOLDER, with the session
# opened by OPEN, into STEM.txt and STEM.log:
# $(call gates_run,LEVEL,OPEN,STEM,SDC,CHECK_SDC,STAGE_REPORT,FOLDER)
define gates_run
	@test -n "$(call gates_stage,$(1),$(7))" || { echo "$@: no saved stage of $(1)"; exit 1; }
	@mkdir -p $(dir $(3))
	@rm -f $(3).txt
	@LEVEL_DIR=$(or $(7),$(BUILD)/$(1)) PART_ABSTRACT=$(abspath $(or $(PART_ABSTRACT),$(BUILD)/lgt_part/abstract)) \
	  GATES_LEVEL=$(1) GATES_STAGE=$(call gates_stage,$(1),$(7)) GATES_OPEN=$(2) \
	  GATES_ODB=$(or $(7),$(BUILD)/$(1))/$(call gates_stage,$(1),$(7))/$(1).odb \
	  GATES_SDC="$(4)" GATES_CHECK_SDC="$(5)" GATES_STAGES=$(6) \
	  GATES_PENDING=$(GATES_PENDING) GATES_SLVT_LIMIT=$(GATES_SLVT_LIMIT) GATES_OUT=$(3).txt \
	  $(PNR_RUN) $(3).log scripts/flow_gates.tcl > /dev/null 2>&1; status=$$?; \
	if [ -f $(3).txt ]; then cat $(3).txt; else tail -20 $(3).log; fi; \
	exit $$status
endef

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

gates: gates-part gates-tile

gates-part:
	$(call gates_run,lgt_part,open_stage,$(GATES_DIR)/part,$(BUILD)/lgt_part/synth/lgt_part.sdc,\
	  constraints/lgt_part.sdc constraints/lgt_part_shift.sdc,$(BUILD)/lgt_part/reports/stages.txt)

gates-tile:
	$(call gates_run,lgt_tile,open_tile,$(GATES_DIR)/tile,$(BUILD)/lgt_tile/synth/lgt_tile.sdc,\
	  constraints/lgt_tile.sdc constraints/lgt_tile_shift.sdc,$(BUILD)/lgt_tile/reports/stages.txt)

# ----------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------

# A copy of the partition's constraints names a port that does not exist,
# the session's constraints lose the scan outputs' delays, the SLVT limit
# drops to 5 %, and a copy of its stage report gives the latest stage
# three router violations and a setup slack of -20 ps. A pending list
# beside them holds the setup slack to -10 ps and the violations to no
# count. Each gate must fail and name the fault.
GATES_FAULT_DIR = $(GATES_DIR)/fault
GATES_FAULT_NAME = lgt_part$(if $(LGT_GRADE),_$(LGT_GRADE))

gates-fault:
	@test -n "$(call gates_stage,lgt_part)" || { echo "$@: no saved stage of lgt_part"; exit 1; }
	@mkdir -p $(GATES_FAULT_DIR)
	@python3 tests/faults/break_gates.py --sdc constraints/lgt_part.sdc \
	  --stages $(BUILD)/lgt_part/reports/stages.txt --stage $(call gates_stage,lgt_part) \
	  --out $(GATES_FAULT_DIR) --port no_such_port --violations 3 \
	  --session-sdc $(BUILD)/lgt_part/synth/lgt_part.sdc --drop scan_out \
	  --slack -20 --name $(GATES_FAULT_NAME)
	@if $(MAKE) --no-print-directory gates-part-run-fault GATES_SLVT_LIMIT=5 > $(GATES_FAULT_DIR)/run.txt 2>&1; \
	  then cat $(GATES_FAULT_DIR)/run.txt; echo "$@: the gates passed a faulty input"; exit 1; fi
	@cat $(GATES_FAULT_DIR)/run.txt
	@grep -q "^FAIL  constraints match .*no_such_port" $(GATES_FAULT_DIR)/run.txt \
	  || { echo "$@: the unmatched port was not reported"; exit 1; }
	@grep -q "^FAIL  unconstrained ends .*scan_out" $(GATES_FAULT_DIR)/run.txt \
	  || { echo "$@: the unconstrained scan outputs were not reported"; exit 1; }
	@grep -q "^FAIL  slvt share .*limit 5 %" $(GATES_FAULT_DIR)/run.txt \
	  || { echo "$@: the SLVT share over 5 % was not reported"; exit 1; }
	@grep -q "^FAIL  router drc .*3 violations, pending as flow_drc_$(GATES_FAULT_NAME) without a figure" $(GATES_FAULT_DIR)/run.txt \
	  || { echo "$@: the router violations under a row without a count were not reported"; exit 1; }
	@grep -q "^FAIL  setup slack .*-20.0 ps at .*worse than the -10.0 ps pending as flow_setup_$(GATES_FAULT_NAME)$$" $(GATES_FAULT_DIR)/run.txt \
	  || { echo "$@: a setup slack worse than its pending row was not reported"; exit 1; }
	@echo "$@: the gates failed as expected"

.PHONY: gates-part-run-fault
gates-part-run-fault: GATES_PENDING = $(GATES_FAULT_DIR)/pending
gates-part-run-fault:
	$(call gates_run,lgt_part,open_stage,$(GATES_FAULT_DIR)/part,$(GATES_FAULT_DIR)/session.sdc,\
	  $(GATES_FAULT_DIR)/lgt_part.sdc,$(GATES_FAULT_DIR)/stages.txt)
