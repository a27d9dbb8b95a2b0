# Netlist simulations of both levels: make power-cycle, scan-shift, reset-x
ifeq ($(origin update_stamp),undefined)
include flow/flow.mk
endif

NETLIST_DIR := $(BUILD)/netlist
NETLIST_SEED ?= 1

# Each level's netlist comes from its newest database among these stages, unless
# NETLIST_STAGE (both levels) or NETLIST_STAGE_<level> names one
NETLIST_STAGES := repair cts route final
netlist_stage = $(or $(NETLIST_STAGE_$(1)),$(NETLIST_STAGE),$(basename $(notdir $(firstword \
    $(shell ls -t $(wildcard $(foreach s,$(NETLIST_STAGES),$(BUILD)/$(1)/$(s).odb)) 2>/dev/null)))))
netlist_database = $(BUILD)/$(1)/$(call netlist_stage,$(1)).odb

# The kit's models, where the flow keeps them
CELL_MODELS := $(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(wildcard $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/empty.v)

.PHONY: netlists power-cycle scan-shift reset-x

netlists: $(NETLIST_DIR)/orf_part_sim.v $(NETLIST_DIR)/elko_orf_sim.v

# The stamp names the database and hashes it, so a new stage or a rebuilt database
# writes the netlist again. The database is not a prerequisite, so that these runs
# never start the layout flow.
define netlist_rules
$(NETLIST_DIR)/$(1).stamp: FORCE
	$$(call update_stamp,$$(wildcard $$(call netlist_database,$(1))) tests/netlist/netlist.tcl flow/scripts/write_netlist.tcl,echo $$(call netlist_database,$(1)))

$(NETLIST_DIR)/$(1)_sim.v: $(NETLIST_DIR)/$(1).stamp $(2)
	@test -f "$$(call netlist_database,$(1))" || { echo "netlist: no database of $(1) in $(BUILD)/$(1)"; exit 1; }
	@echo "netlist: $(1) from $$(call netlist_database,$(1))"
	@BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$$(call netlist_database,$(1)) \
	    NETLIST=$(NETLIST_DIR)/$(1).v CHAINS=$(NETLIST_DIR)/$(1).chains LOWER_CHAINS=$(2) \
	    PARTITION=$(3) CLAMPS=$(if $(3),$(NETLIST_DIR)/$(1)_clamps.svh) \
	    $$(LAYOUT) tests/netlist/netlist.tcl > $(NETLIST_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(NETLIST_DIR)/$(1).log; exit 1; }
	@grep -h "^chains:\|^clamps:" $(NETLIST_DIR)/$(1).log
	@sed -E -e 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' \
	    -e 's/^( *)((SDF[HL]|DFF[HL]QN|DFFASRHQN)x[0-9]+_ASAP7_75t_R) /\1\2_delayed /' \
	    $(NETLIST_DIR)/$(1).v > $$@
endef
# The top's step also lists the clamp gates behind the partition outputs
$(eval $(call netlist_rules,orf_part,,))
$(eval $(call netlist_rules,elko_orf,$(NETLIST_DIR)/orf_part.chains,orf_part))

$(NETLIST_DIR)/orf_part.chains: $(NETLIST_DIR)/orf_part_sim.v
$(NETLIST_DIR)/elko_orf_clamps.svh: $(NETLIST_DIR)/elko_orf_sim.v

# Each run prints its tally last and fails on any failed check
netlist_run = NETLIST_DIR=$(NETLIST_DIR) NETLIST_SEED=$(NETLIST_SEED) CELL_MODELS="$(CELL_MODELS)" \
    FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/netlist/run

# POWER_CYCLE_ARGS takes plusargs; +sram_reset_check fails on an SRAM clock edge under the
# partition's reset
POWER_CYCLE_ARGS ?= +sram_reset_check

power-cycle: netlists $(NETLIST_DIR)/elko_orf_clamps.svh
	@$(netlist_run) power_cycle $(POWER_CYCLE_ARGS)

scan-shift: netlists
	@$(netlist_run) scan_shift +chains=$(NETLIST_DIR)/elko_orf.chains

reset-x: netlists
	@$(netlist_run) reset_x
