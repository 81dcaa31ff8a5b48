# ----------------------------------------------------------------------
# formal.mk    Formal proofs of surviving mutants
# ----------------------------------------------------------------------

.PHONY: formal-p93 formal-p93-fault p93-fault-proof p93-fault-digit p93-fault-idle

BUILD      ?= build
FORMAL_DIR  = $(abspath $(BUILD))/formal
P93_DIR     = $(FORMAL_DIR)/p93
P93_TESTS   = tests/formal/p93
P93_LANE    = rtl/lgt_builder_lane.sv

# Mutated lane copy in the task's own folder, so that tasks can run side
# by side: $(call p93_mutant,DIGIT,TASK)
define p93_mutant
	@rm -rf $(P93_DIR)/$(2)-mutants && mkdir -p $(P93_DIR)/$(2)-mutants
	@python3 $(P93_TESTS)/mutate_lane.py $(P93_LANE) $(P93_DIR)/$(2)-mutants/digit$(1).sv --digit $(1)
endef

# Runs one task of p93.sby and fails unless its result is one of those
# listed: $(call p93_task,TASK,RESULTS)
define p93_task
	@rm -rf $(P93_DIR)/$(1)
	@cd $(P93_TESTS) && P93_MUTANTS=$(P93_DIR)/$(1)-mutants sby -f -d $(P93_DIR)/$(1) p93.sby $(1) \
	  > $(P93_DIR)/$(1).log 2>&1 || true
	@grep -h "summary:" $(P93_DIR)/$(1).log | sed 's/^.*summary: */$(1): /' || true
	@result=$$(cut -d' ' -f1 $(P93_DIR)/$(1)/status 2>/dev/null); \
	  case " $(2) " in \
	    *" $$result "*) echo "$(1): $$result, as expected" ;; \
	    *) echo "$(1): $${result:-no result}, expected $(2) (see $(P93_DIR)/$(1).log)"; exit 1 ;; \
	  esac
endef

# ----------------------------------------------------------------------
# Mutant P93, builder lane carry into digit 0
# ----------------------------------------------------------------------

# k-induction that no SRAM write of the lane changes
formal-p93:
	$(call p93_mutant,0,proof)
	$(call p93_task,proof,PASS)

# The proof must not pass a mutant that changes the table, and the
# searches must find a changed write for that mutant and, with the
# address and data also compared while the write enable is low, for P93.
# The three run side by side.
formal-p93-fault:
	@$(MAKE) --no-print-directory -j 3 p93-fault-proof p93-fault-digit p93-fault-idle
	@echo "$@: every bad input failed as expected"

p93-fault-proof:
	$(call p93_mutant,1,fault_proof)
	$(call p93_task,fault_proof,UNKNOWN FAIL)

p93-fault-digit:
	$(call p93_mutant,1,fault_digit)
	$(call p93_task,fault_digit,FAIL)

p93-fault-idle:
	$(call p93_mutant,0,fault_idle)
	$(call p93_task,fault_idle,FAIL)
