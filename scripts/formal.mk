# ----------------------------------------------------------------------
# formal.mk    Formal proofs of surviving mutants
# ----------------------------------------------------------------------

.PHONY: formal-p93 formal-p93-fault

BUILD      ?= build
FORMAL_DIR  = $(abspath $(BUILD))/formal
P93_DIR     = $(FORMAL_DIR)/p93
P93_TESTS   = tests/formal/p93
P93_LANE    = rtl/lgt_builder_lane.sv

# Mutated lane copy in the build folder: $(call p93_mutant,DIGIT)
define p93_mutant
	@mkdir -p $(P93_DIR)
	@python3 $(P93_TESTS)/mutate_lane.py $(P93_LANE) $(P93_DIR)/digit$(1).sv --digit $(1)
endef

# Runs one task of p93.sby and fails unless its result is one of those
# listed: $(call p93_task,TASK,RESULTS)
define p93_task
	@rm -rf $(P93_DIR)/$(1)
	@cd $(P93_TESTS) && P93_MUTANTS=$(P93_DIR) sby -f -d $(P93_DIR)/$(1) p93.sby $(1) \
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
	$(call p93_mutant,0)
	$(call p93_task,proof,PASS)

# The proof must not pass a mutant that changes the table, and the
# searches must find a changed write for that mutant and, with the
# address and data also compared while the write enable is low, for P93.
formal-p93-fault:
	$(call p93_mutant,0)
	$(call p93_mutant,1)
	$(call p93_task,fault_proof,UNKNOWN FAIL)
	$(call p93_task,fault_digit,FAIL)
	$(call p93_task,fault_idle,FAIL)
	@echo "$@: every bad input failed as expected"
