# ----------------------------------------------------------------------
# equiv.mk    Equivalence of the final netlists with the RTL
# ----------------------------------------------------------------------

.PHONY: equiv-part equiv-tile equiv-fault equiv-eco equiv-metal

EQUIV_DIR         = $(BUILD)/equiv
EQUIV_THREADS    := 4
EQUIV_WALL       := 1200
EQUIV_SCAN_PORTS := scan_out

# Libraries as synthesis reads them, the table memory's view included
EQUIV_LIBS        = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs slow]' | tclsh)

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list   = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))]

# Fails with a message when a file or folder is missing: $(call equiv_need,PATH,WHAT)
equiv_need = @test -n "$(1)" -a -e "$(1)" || { echo "$@: no $(2) ($(1))"; exit 1; }

# ----------------------------------------------------------------------
# Inputs of a proof
# ----------------------------------------------------------------------

# Final database and synthesis stages of LEVEL in its FOLDER (by default
# build/LEVEL), and a new DIR/in: $(call equiv_inputs,DIR,LEVEL,FOLDER)
define equiv_inputs
	$(call equiv_need,$(or $(3),$(BUILD)/$(2))/finish/$(2).odb,final database of $(2))
	$(call equiv_need,$(or $(3),$(BUILD)/$(2))/synth/stages,synthesis stages of $(2))
	@rm -rf $(1) && mkdir -p $(1)/in
endef

# Reference of TOP from the RTL, scan outputs removed, into DIR/in:
# $(call equiv_reference,DIR,TOP,FILES,OPTIONS)
define equiv_reference
	@test -n "$(strip $(EQUIV_LIBS))" || { echo "$@: no libraries from flow/common/kit.tcl"; exit 1; }
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)) \
	  $(4) -o $(1)/in/ref.v --findings $(1)/findings.txt $(3) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
endef

# Netlist of the final database of LEVEL in its FOLDER, with its scan
# outputs made wires, into DIR/in/net.v: $(call equiv_netlist,DIR,LEVEL,FOLDER)
define equiv_netlist
	@NETLIST_ODB=$(or $(3),$(BUILD)/$(2))/finish/$(2).odb NETLIST_OUT=$(1)/$(2).v \
	  $(PNR_RUN) $(1)/netlist.log scripts/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(1)/netlist.log; exit 1; }
	@python3 scripts/remove_ports.py $(1)/$(2).v $(1)/in/net.v --top $(2) $(addprefix --port ,$(EQUIV_SCAN_PORTS))
endef

# Job file of DIR: $(call equiv_job,DIR,TOP,CLOCKS,STAGES,EXTRA)
define equiv_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call equiv_list,$(3))"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(5),echo "$(5)";) \
	   echo "hints: ['$$(realpath $(4))']"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	} > $(1)/job.yaml
endef

# ----------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the resolved DIR with the inputs in in/.
# The shell's time limit is a backstop for a run that overruns the budget
# of its job, which should end it first with no answer. The exit status
# is left in DIR/status and the verdict line in DIR/verdict.txt:
# $(call equiv_run,DIR)
define equiv_run
	@start=$$(date +%s); \
	( cd "$$(realpath $(1))" && exec timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV_RUN) job.yaml ) > $(1)/run.log 2>&1; \
	echo $$? > $(1)/status; \
	grep -h 'Verdict:' $(1)/run.log | tail -1 | sed 's/^.*Verdict:/Verdict:/' > $(1)/verdict.txt; \
	echo "$@: exit $$(cat $(1)/status) after $$(( $$(date +%s) - start )) s"; \
	if [ -s $(1)/verdict.txt ]; then cat $(1)/verdict.txt; else echo "$@: no verdict line"; fi
endef

# Passes on exit 0 with an equivalent verdict alone: $(call equiv_pass,DIR)
define equiv_pass
	@test "$$(cat $(1)/status)" = 0 && grep -q '^Verdict: EQUIVALENT ' $(1)/verdict.txt \
	  || { tail -20 $(1)/run.log; echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"
endef

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

EQUIV_PART_DIR = $(EQUIV_DIR)/part
EQUIV_TILE_DIR = $(EQUIV_DIR)/tile

equiv-part:
	$(call equiv_inputs,$(EQUIV_PART_DIR),lgt_part)
	$(call equiv_reference,$(EQUIV_PART_DIR),lgt_part,$(PART_RTL))
	$(call equiv_netlist,$(EQUIV_PART_DIR),lgt_part)
	$(call equiv_job,$(EQUIV_PART_DIR),lgt_part,clk,$(BUILD)/lgt_part/synth/stages)
	$(call equiv_run,$(EQUIV_PART_DIR))
	$(call equiv_pass,$(EQUIV_PART_DIR))

# The partitions are boxes, compared at their pins, and their RTL only
# gives the ports of the box. Two clocks need control_rule off, so
# glitches on clocks and resets and the crossings are left unchecked.
equiv-tile:
	$(call equiv_inputs,$(EQUIV_TILE_DIR),lgt_tile)
	$(call equiv_reference,$(EQUIV_TILE_DIR),lgt_tile,$(TILE_RTL) $(filter-out $(TILE_RTL_BASE),$(PART_RTL)),\
	  --blackbox lgt_part)
	$(call equiv_netlist,$(EQUIV_TILE_DIR),lgt_tile)
	$(call equiv_job,$(EQUIV_TILE_DIR),lgt_tile,clk hclk,$(BUILD)/lgt_tile/synth/stages,control_rule: off)
	$(call equiv_run,$(EQUIV_TILE_DIR))
	$(call equiv_pass,$(EQUIV_TILE_DIR))

# The ECO's final netlist against the patched RTL, with the stages of
# the patched synthesis as hints and the partitions boxed as above
EQUIV_ECO_DIR = $(ECO_DIR)/equiv
EQUIV_ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL) $(filter-out $(TILE_RTL),$(PART_RTL)))

equiv-eco:
	$(call equiv_need,$(ECO_SRC)/applied,patched sources (make eco-sources))
	$(call equiv_inputs,$(EQUIV_ECO_DIR),lgt_tile,$(ECO_DIR))
	$(call equiv_reference,$(EQUIV_ECO_DIR),lgt_tile,$(EQUIV_ECO_RTL),--blackbox lgt_part)
	$(call equiv_netlist,$(EQUIV_ECO_DIR),lgt_tile,$(ECO_DIR))
	$(call equiv_job,$(EQUIV_ECO_DIR),lgt_tile,clk hclk,$(ECO_DIR)/synth/stages,control_rule: off)
	$(call equiv_run,$(EQUIV_ECO_DIR))
	$(call equiv_pass,$(EQUIV_ECO_DIR))

# The metal revision's final netlist against the RTL with the patches of
# eco/saturated and eco/ro_write. RO_WRITE lives in a spare flop, which
# the proof pairs with ro_write_q by its function, as the other renamed
# registers.
EQUIV_METAL_DIR = $(METAL_DIR)/equiv
EQUIV_METAL_RTL = $(METAL_RTL) $(filter-out $(TILE_RTL_BASE),$(PART_RTL))

equiv-metal:
	$(call equiv_need,$(METAL_SRC)/applied,patched sources (make metal-sources))
	$(call equiv_inputs,$(EQUIV_METAL_DIR),lgt_tile,$(METAL_DIR))
	$(call equiv_reference,$(EQUIV_METAL_DIR),lgt_tile,$(EQUIV_METAL_RTL),--blackbox lgt_part)
	$(call equiv_netlist,$(EQUIV_METAL_DIR),lgt_tile,$(METAL_DIR))
	$(call equiv_job,$(EQUIV_METAL_DIR),lgt_tile,clk hclk,$(METAL_DIR)/synth/stages,control_rule: off)
	$(call equiv_run,$(EQUIV_METAL_DIR))
	$(call equiv_pass,$(EQUIV_METAL_DIR))

# ----------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------

# The first two-input XOR of the partition netlist that passed becomes
# an XNOR. The scan chains hold flops and buffers alone, so the fault
# inverts a data bit and is not a scan-only difference. The proof of
# that copy must end in exit 1 and a non-equivalent verdict. A pass and
# no answer (exit 2) both fail the target.
EQUIV_FAULT_DIR = $(EQUIV_DIR)/fault

equiv-fault: equiv-part
	@rm -rf $(EQUIV_FAULT_DIR) && mkdir -p $(EQUIV_FAULT_DIR)/in
	@cp $(EQUIV_PART_DIR)/in/ref.v $(EQUIV_PART_DIR)/in/ref.v.boxes $(EQUIV_FAULT_DIR)/in/
	@cp $(EQUIV_PART_DIR)/job.yaml $(EQUIV_FAULT_DIR)/
	@perl -pe 'if (!$$done && s/^(\s*)XOR2(x\w+_ASAP7_75t_\w+)(\s)/$${1}XNOR2$$2$$3/) { $$done = 1 }' \
	  $(EQUIV_PART_DIR)/in/net.v > $(EQUIV_FAULT_DIR)/in/net.v
	@diff $(EQUIV_PART_DIR)/in/net.v $(EQUIV_FAULT_DIR)/in/net.v > $(EQUIV_FAULT_DIR)/fault.diff; \
	lines=$$(grep -c '^>' $(EQUIV_FAULT_DIR)/fault.diff); \
	test "$$lines" = 1 || { echo "$@: the faulty copy differs in $$lines lines, not 1"; exit 1; }
	@echo "$@: fault: $$(grep '^>' $(EQUIV_FAULT_DIR)/fault.diff | sed 's/^> *//')"
	$(call equiv_run,$(EQUIV_FAULT_DIR))
	@status=$$(cat $(EQUIV_FAULT_DIR)/status); \
	if [ "$$status" = 0 ]; then echo "$@: the proof passed a faulty netlist"; exit 1; fi; \
	if [ "$$status" = 2 ]; then echo "$@: no answer on the faulty netlist, so no failure was seen"; exit 1; fi; \
	if [ "$$status" != 1 ] || ! grep -q '^Verdict: NOT-EQUIVALENT' $(EQUIV_FAULT_DIR)/verdict.txt; then \
	  tail -20 $(EQUIV_FAULT_DIR)/run.log; echo "$@: no non-equivalent verdict"; exit 1; fi
	@grep -m 3 'diagnosis:' $(EQUIV_FAULT_DIR)/run.log | sed 's/^.*diagnosis:/diagnosis:/'
	@echo "$@: the proof failed as expected"
