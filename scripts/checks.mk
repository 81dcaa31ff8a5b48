# ----------------------------------------------------------------------
# checks.mk    Floorplan, four-state, scan shift and spare checks
# ----------------------------------------------------------------------

.PHONY: check-floorplan-part check-floorplan-tile check-floorplan-fault \
        check-floorplan-part-fault check-floorplan-tile-fault \
        xcheck xcheck-fault \
        scan-netlist-part scan-netlist-tile \
        scan-shift-part scan-shift-tile scan-shift-part-fault scan-shift-tile-fault \
        spares spares-part spares-tile spares-fault

CHECKS_DIR    = $(BUILD)/checks

# Cells of a through bit's input and output port buffers (Bus Plan,
# section 6)
THROUGH_BUFFERS = BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
ifeq ($(GRADE),1g6_lp)
THROUGH_BUFFERS = BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
endif
CHECK_KIT     = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_STAGES  = finish route groute cts place
CHECK_LEFS    = $(addprefix --lef $(CHECK_KIT)/lef/,asap7_tech_1x_201209.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
CHECK_PART_LEF = $(or $(PART_ABSTRACT),$(BUILD)/lgt_part/abstract)/lgt_part.lef
CHECK_PART_DEF = $(call check_latest,lgt_part,def)
CHECK_TILE_DEF = $(call check_latest,lgt_tile,def)

# A routed DEF of the top is checked with --routed, so that its wire
# checks fail rather than skip when they find no wires
check_routed      = $(if $(filter %/finish/lgt_tile.def %/route/lgt_tile.def,$(1)),--routed)
CHECK_TILE_ROUTED = $(call check_routed,$(CHECK_TILE_DEF))

# Latest placed or routed stage of a level: $(call check_latest,LEVEL,EXTENSION)
check_latest = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(1)/$(stage)/$(1).$(2))))

# Fails with a message when a file is missing: $(call check_exists,FILE,WHAT)
check_exists = @test -n "$(1)" -a -f "$(1)" || { echo "$@: no $(2)"; exit 1; }

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

check-floorplan-part:
	$(call check_exists,$(call check_latest,lgt_part,def),placed DEF of lgt_part)
	$(call check_exists,$(BUILD)/lgt_part/floorplan/lgt_part.def,floorplan DEF of lgt_part)
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_floorplan.py $(call check_latest,lgt_part,def) --settings flow/lgt_part/settings.tcl --through-buffers $(THROUGH_BUFFERS) \
	  $(CHECK_LEFS) --rtl rtl --floorplan $(BUILD)/lgt_part/floorplan/lgt_part.def \
	  > $(CHECKS_DIR)/floorplan_part.log; status=$$?; cat $(CHECKS_DIR)/floorplan_part.log; exit $$status

# Floorplan check of the top's DEF against the RTL in RTL_DIR, into LOG:
# $(call check_floorplan_top,DEF,RTL_DIR,LOG)
define check_floorplan_top
	$(call check_exists,$(1),placed DEF of lgt_tile)
	$(call check_exists,$(CHECK_PART_LEF),partition LEF)
	$(call check_exists,$(CHECK_PART_DEF),placed DEF of lgt_part)
	@mkdir -p $(dir $(3))
	@python3 scripts/check_floorplan.py $(1) --settings flow/lgt_tile/settings.tcl --through-buffers $(THROUGH_BUFFERS) \
	  $(CHECK_LEFS) --lef $(CHECK_PART_LEF) --rtl $(2) --part-def $(CHECK_PART_DEF) $(call check_routed,$(1)) \
	  > $(3); status=$$?; cat $(3); exit $$status
endef

check-floorplan-tile:
	$(call check_floorplan_top,$(CHECK_TILE_DEF),$(TILE_RTL_DIR),$(CHECKS_DIR)/floorplan_tile.log)

check-floorplan-fault: check-floorplan-part-fault check-floorplan-tile-fault

# The check must fail on a copy of the DEF with a pin on the wrong edge,
# a mirrored macro, a chain that skips a flop, a wire above the top layer
# and a broken bus plan, and name each of them. A routed top also gets a
# bus wire on another layer, a jog, a foreign wire in a channel, a clock
# drop below the strip and two trunk wires on other layers.
check-floorplan-part-fault:
	$(call check_exists,$(call check_latest,lgt_part,def),placed DEF of lgt_part)
	@mkdir -p $(CHECKS_DIR)
	@python3 tests/faults/break_floorplan.py $(call check_latest,lgt_part,def) $(CHECKS_DIR)/fault_part.def \
	  --expect $(CHECKS_DIR)/fault_part.expect
	@if python3 scripts/check_floorplan.py $(CHECKS_DIR)/fault_part.def --settings flow/lgt_part/settings.tcl --through-buffers $(THROUGH_BUFFERS) \
	  $(CHECK_LEFS) --rtl rtl --floorplan $(BUILD)/lgt_part/floorplan/lgt_part.def > $(CHECKS_DIR)/fault_part.log; \
	  then echo "$@: the check passed a DEF with faults"; exit 1; fi
	@while read -r line; do \
	  grep -F -- "$$line" $(CHECKS_DIR)/fault_part.log || { echo "$@: not reported: $$line"; exit 1; }; \
	done < $(CHECKS_DIR)/fault_part.expect
	@echo "$@: the check failed as expected"

# Fault run of the top's DEF, with the copy and its log at STEM.def and
# STEM.log: $(call check_floorplan_top_fault,DEF,RTL_DIR,STEM)
define check_floorplan_top_fault
	$(call check_exists,$(1),placed DEF of lgt_tile)
	$(call check_exists,$(CHECK_PART_LEF),partition LEF)
	$(call check_exists,$(CHECK_PART_DEF),placed DEF of lgt_part)
	@mkdir -p $(dir $(3))
	@python3 tests/faults/break_floorplan.py $(1) $(3).def \
	  --expect $(3).expect $(call check_routed,$(1))
	@if python3 scripts/check_floorplan.py $(3).def --settings flow/lgt_tile/settings.tcl --through-buffers $(THROUGH_BUFFERS) \
	  $(CHECK_LEFS) --lef $(CHECK_PART_LEF) --rtl $(2) --part-def $(CHECK_PART_DEF) $(call check_routed,$(1)) \
	  > $(3).log; \
	  then echo "$@: the check passed a DEF with faults"; exit 1; fi
	@while read -r line; do \
	  grep -F -- "$$line" $(3).log || { echo "$@: not reported: $$line"; exit 1; }; \
	done < $(3).expect
	@echo "$@: the check failed as expected"
endef

check-floorplan-tile-fault:
	$(call check_floorplan_top_fault,$(CHECK_TILE_DEF),$(TILE_RTL_DIR),$(CHECKS_DIR)/fault_tile)

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------

XCHECK_SEED ?= 1
xcheck_rtl   = $(1)/lgt_pkg.sv $(filter-out $(1)/lgt_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
XCHECK_RTL   = $(call xcheck_rtl,$(TILE_RTL_DIR))
XCHECK_SIM   = sim/fakeregfile_128x64.sv sim/asap7_cells.sv $(TILE_TB_DIR)/lgt_xcheck_tb.sv

# Four-state run of the files listed in DIR/files.f: $(call xcheck_sim,DIR)
xcheck_sim   = $(SIM_RUN) -f $(1)/files.f --top lgt_xcheck_tb --seed $(XCHECK_SEED) > $(1)/sim.log 2>&1

# Run and verdict of FILES in DIR: $(call xcheck_run,DIR,FILES)
define xcheck_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@$(call xcheck_sim,$(1)); status=$$?; \
	grep -E 'xcheck|rror' $(1)/sim.log; \
	test $$status -eq 0 && grep -q '^xcheck PASS' $(1)/sim.log
endef

xcheck:
	$(call xcheck_run,$(CHECKS_DIR)/xcheck,$(XCHECK_RTL) $(XCHECK_SIM))

# The register behind ps_last loses its reset in a copy of the RTL, and
# the testbench must see ps_last unknown.
xcheck-fault:
	@rm -rf $(CHECKS_DIR)/xcheck_fault
	@mkdir -p $(CHECKS_DIR)/xcheck_fault
	@mkdir -p $(CHECKS_DIR)/xcheck_fault/rtl
	@cp -r $(TILE_RTL_DIR)/. $(CHECKS_DIR)/xcheck_fault/rtl/
	@patch -s -p1 -d $(CHECKS_DIR)/xcheck_fault < tests/faults/xcheck_no_reset.patch
	@printf '%s\n' $(patsubst $(TILE_RTL_DIR)/%,$(CHECKS_DIR)/xcheck_fault/rtl/%,$(XCHECK_RTL)) $(XCHECK_SIM) \
	  > $(CHECKS_DIR)/xcheck_fault/files.f
	@if $(call xcheck_sim,$(CHECKS_DIR)/xcheck_fault) || grep -q '^xcheck PASS' $(CHECKS_DIR)/xcheck_fault/sim.log; \
	  then echo "$@: the testbench passed RTL without the ps_last reset"; exit 1; fi
	@grep -m 3 'ps_last is' $(CHECKS_DIR)/xcheck_fault/sim.log || { echo "$@: no unknown ps_last reported"; exit 1; }
	@grep 'xcheck FAIL' $(CHECKS_DIR)/xcheck_fault/sim.log
	@echo "$@: the testbench failed as expected"

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------

SCAN_SEED   ?= 1
SCAN_MODELS  = $(CHECK_KIT)/verilog/stdcell
SCAN_SRAM    = sim/fakeregfile_128x64.sv

# Netlist of database ODB of LEVEL into FILE.v, with its log in FILE.log:
# $(call scan_netlist_of,LEVEL,ODB,FILE)
define scan_netlist_of
	$(call check_exists,$(2),placed database of $(1))
	@mkdir -p $(dir $(3))
	@NETLIST_ODB=$(2) NETLIST_OUT=$(3).v \
	  $(PNR_RUN) $(3).log scripts/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
	@echo "$@: $(3).v from $(2)"
endef

# Netlist of the latest placed or routed database: $(call scan_netlist,LEVEL)
scan_netlist = $(call scan_netlist_of,$(1),$(call check_latest,$(1),odb),$(CHECKS_DIR)/netlist/$(1))

# Simulation and verdict in folder DIR, the verdict with judge OPTIONS:
# $(call scan_sim,DIR), $(call scan_verdict,DIR,OPTIONS)
scan_sim     = $(SIM_RUN) -f $(1)/files.f --top scan_shift_tb --seed $(SCAN_SEED) > $(1)/sim.log 2>&1
scan_verdict = python3 scripts/scan_shift.py judge --out $(1) $(2) $(1)/sim.log > $(1)/verdict.log

# $(call scan_run,DIR,OPTIONS)
define scan_run
	@$(call scan_sim,$(1)) || { grep -v '^SHIFT' $(1)/sim.log | tail -20; exit 1; }
	@$(call scan_verdict,$(1),$(2)); status=$$?; cat $(1)/verdict.log; exit $$status
endef

# A fault run must end in a verdict that names a broken chain, and, where
# the copy holds a memory, its enable: $(call scan_fault,DIR,MEMORY)
define scan_fault
	@if $(call scan_sim,$(1)) && $(call scan_verdict,$(1)); \
	  then echo "$@: the simulation passed a broken chain"; exit 1; fi
	@grep -E 'FAIL|passed' $(1)/verdict.log || { grep -v '^SHIFT' $(1)/sim.log | tail -20; exit 1; }
	@grep -q 'never repeats scan_in' $(1)/verdict.log || { echo "$@: no broken chain reported"; exit 1; }
	@test -z "$(2)" || grep -q 'an enable is not low in shift' $(1)/verdict.log \
	  || { echo "$@: no memory enable reported"; exit 1; }
	@echo "$@: the simulation failed as expected"
endef

scan-netlist-part:
	$(call scan_netlist,lgt_part)

scan-netlist-tile:
	$(call scan_netlist,lgt_tile)

scan-shift-part: scan-netlist-part
	@python3 scripts/scan_shift.py prepare --netlist $(CHECKS_DIR)/netlist/lgt_part.v --top lgt_part \
	  --kit $(SCAN_MODELS) --sram $(SCAN_SRAM) --seed $(SCAN_SEED) --out $(CHECKS_DIR)/scan_part
	$(call scan_run,$(CHECKS_DIR)/scan_part)

# The top runs with every partition in place, so that its 40 chains are
# shifted end to end: $(call scan_prepare_tile,NETLIST,DIR)
define scan_prepare_tile
	@python3 scripts/scan_shift.py prepare --netlist $(1) --top lgt_tile \
	  --part-netlist $(CHECKS_DIR)/netlist/lgt_part.v \
	  --kit $(SCAN_MODELS) --sram $(SCAN_SRAM) --seed $(SCAN_SEED) --out $(2)
endef

scan-shift-tile: scan-netlist-part scan-netlist-tile
	$(call scan_prepare_tile,$(CHECKS_DIR)/netlist/lgt_tile.v,$(CHECKS_DIR)/scan_tile)
	$(call scan_run,$(CHECKS_DIR)/scan_tile)

# One scan input tied low in a copy of the netlist must break its chain,
# and a memory's read enable tied high must show in the partition
scan-shift-part-fault: scan-netlist-part
	@mkdir -p $(CHECKS_DIR)/scan_part_fault
	@python3 tests/faults/break_chain.py $(CHECKS_DIR)/netlist/lgt_part.v $(CHECKS_DIR)/scan_part_fault/lgt_part.v
	@python3 scripts/scan_shift.py prepare --netlist $(CHECKS_DIR)/scan_part_fault/lgt_part.v --top lgt_part \
	  --kit $(SCAN_MODELS) --sram $(SCAN_SRAM) --seed $(SCAN_SEED) --out $(CHECKS_DIR)/scan_part_fault
	$(call scan_fault,$(CHECKS_DIR)/scan_part_fault,memory)

# Fault run of the top's NETLIST in DIR, with break_chain.py OPTIONS:
# $(call scan_tile_fault,NETLIST,DIR,OPTIONS)
define scan_tile_fault
	@mkdir -p $(2)
	@python3 tests/faults/break_chain.py $(1) $(2)/lgt_tile.v $(3)
	$(call scan_prepare_tile,$(2)/lgt_tile.v,$(2))
	$(call scan_fault,$(2))
endef

scan-shift-tile-fault: scan-netlist-part scan-netlist-tile
	$(call scan_tile_fault,$(CHECKS_DIR)/netlist/lgt_tile.v,$(CHECKS_DIR)/scan_tile_fault)

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

SPARES_LIB_DIR  = $(CHECK_KIT)/lib/NLDM
SPARES_LIBS     = $(foreach vt,LVT RVT SLVT,$(addprefix --lib $(SPARES_LIB_DIR)/asap7sc7p5t_, \
                    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    SEQ_$(vt)_SS_nldm_220123.lib))
SPARES_VIEWS    = $(CHECK_LEFS) $(SPARES_LIBS)
SPARES_PART_DEF = $(BUILD)/lgt_part/finish/lgt_part.def
SPARES_TILE_DEF = $(BUILD)/lgt_tile/finish/lgt_tile.def

# Spares of a level's final DEF into LOG: $(call spares_run,LEVEL,DEF,LOG,OPTIONS)
define spares_run
	$(call check_exists,$(2),final DEF of $(1))
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/spares.py $(2) $(SPARES_VIEWS) $(4) > $(3); status=$$?; cat $(3); exit $$status
endef

spares: spares-part spares-tile

spares-part:
	$(call spares_run,lgt_part,$(SPARES_PART_DEF),$(CHECKS_DIR)/spares_lgt_part.log)

spares-tile:
	$(call check_exists,$(CHECK_PART_LEF),partition LEF)
	$(call spares_run,lgt_tile,$(SPARES_TILE_DEF),$(CHECKS_DIR)/spares_lgt_tile.log,--lef $(CHECK_PART_LEF))

# Each copy of the partition's DEF holds one fault, and the limits are
# tightened on the DEF itself. Every case must end in its exit code and
# a FAIL line that names the fault.
SPARES_FAULT_DIR = $(CHECKS_DIR)/spares_fault

spares-fault:
	$(call check_exists,$(SPARES_PART_DEF),final DEF of lgt_part)
	@rm -rf $(SPARES_FAULT_DIR) && mkdir -p $(SPARES_FAULT_DIR)
	@python3 tests/faults/break_spares.py $(SPARES_PART_DEF) $(SPARES_FAULT_DIR)
	@test -s $(SPARES_FAULT_DIR)/expect.txt || { echo "$@: no fault cases"; exit 1; }
	@missed=0; \
	while IFS='|' read -r name def options code text; do \
	  python3 scripts/spares.py $$def $(SPARES_VIEWS) $$options > $(SPARES_FAULT_DIR)/$$name.log; status=$$?; \
	  line=$$(grep '^FAIL' $(SPARES_FAULT_DIR)/$$name.log | grep -F -m 1 -- "$$text"); \
	  if [ $$status -eq $$code ] && [ -n "$$line" ]; then \
	    printf '%-12s exit %d  %s\n' $$name $$status "$$line"; \
	  else \
	    echo "$@: $$name ended in exit $$status without a FAIL line with '$$text'"; missed=1; \
	  fi; \
	done < $(SPARES_FAULT_DIR)/expect.txt; \
	test $$missed -eq 0 || exit 1
	@echo "$@: the script failed on every fault as expected"

# Clock arrival at the hclk spare flops against the other hclk registers
# (Tile Specification, section 15.5)
.PHONY: hclk-spares
hclk-spares:
	$(call check_exists,$(BUILD)/lgt_tile/finish/lgt_tile.odb,finished top)
	@mkdir -p $(CHECKS_DIR)
	@PART_ABSTRACT=$(CURDIR)/$(BUILD)/lgt_part/abstract LEVEL_DIR=$(BUILD)/lgt_tile HCLK_OUT=$(CHECKS_DIR)/hclk_spares.txt \
	  $(PNR_RUN) $(CHECKS_DIR)/hclk_spares.log scripts/hclk_spares.tcl > /dev/null 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/hclk_spares.log; exit 1; }
	@cat $(CHECKS_DIR)/hclk_spares.txt
