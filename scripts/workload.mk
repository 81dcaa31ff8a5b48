# ----------------------------------------------------------------------
# workload.mk    Workload activity at the partition's ports
# ----------------------------------------------------------------------

# The testbench's workload on the RTL, with the ports of u_part_w0 (the
# partition that sign-off measures) written as VCD. The low-power base's
# layout steps price the power of this workload, played on each stage's
# netlist, and report it.
WORKLOAD_DIR   = $(BUILD)/activity
WORKLOAD_FILES = rtl/lgt_pkg.sv rtl/lgt_clock_gate.sv rtl/lgt_table_ram.sv rtl/lgt_builder_lane.sv \
                 rtl/lgt_lookup_engine.sv rtl/lgt_part_tree.sv rtl/lgt_part.sv rtl/lgt_sync.sv \
                 rtl/lgt_reset_sync.sv rtl/lgt_code_input.sv rtl/lgt_act_input.sv rtl/lgt_reduce.sv \
                 rtl/lgt_out_queue.sv rtl/lgt_sequencer.sv rtl/lgt_snapshot_cdc.sv rtl/lgt_regfile.sv \
                 rtl/lgt_tile.sv sim/fakeregfile_128x64.sv sim/asap7_cells.sv tb/lgt_tb_pkg.sv \
                 tb/lgt_tile_tb.sv sim/lgt_port_dump.sv

ifeq ($(GRADE),1g6_lp)
export POWER_VCD      := $(CURDIR)/$(WORKLOAD_DIR)/part_ports.vcd
PART_COMMON += $(POWER_VCD)
$(PART_DIR)/floorplan/stamp: | $(WORKLOAD_DIR)/part_ports.vcd
endif

.PHONY: workload-vcd
workload-vcd: $(WORKLOAD_DIR)/part_ports.vcd $(WORKLOAD_DIR)/tile_ports.vcd

# The workload with its ports written: $(call workload_run,VCD,PLUSARGS)
define workload_run
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(WORKLOAD_FILES) > $(1).f
	@$(SIM_RUN) -f $(1).f --top lgt_tile_tb --seed 1 +test=workload +port_vcd=$(1) $(2) > $(1).log 2>&1 \
	  || { tail -20 $(1).log; rm -f $(1); exit 1; }
	@grep -q '^BENCH PASS' $(1).log || { tail -20 $(1).log; rm -f $(1); exit 1; }
	@grep 'rows accepted' $(1).log
endef

$(WORKLOAD_DIR)/part_ports.vcd: $(WORKLOAD_FILES) tests/cases/*
	$(call workload_run,$@,)

$(WORKLOAD_DIR)/tile_ports.vcd: $(WORKLOAD_FILES) tests/cases/*
	$(call workload_run,$@,+port_tile)

# Workload power of the partition's saved stages, each in a session of
# its own at the typical corner
WORKLOAD_STAGES ?= place groute finish

.PHONY: part-workload-power
part-workload-power: views $(WORKLOAD_DIR)/part_ports.vcd
	@for stage in $(WORKLOAD_STAGES); do \
	  STAGE=$$stage POWER_VCD=$(CURDIR)/$(WORKLOAD_DIR)/part_ports.vcd SRAM_VIEW=$(BUILD)/views/fakeregfile_128x64.lib \
	  LEVEL_DIR=$(PART_DIR) $(PNR_RUN) $(PART_DIR)/reports/$${stage}_power.log flow/lgt_part/workload_power.tcl \
	    > /dev/null 2>&1 || { tail -5 $(PART_DIR)/reports/$${stage}_power.log; exit 1; }; \
	  echo "$$stage"; cat $(PART_DIR)/reports/$${stage}_power_summary.txt; \
	done
