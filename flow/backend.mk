# Back end of a hardened level: make -f flow/backend.mk BLOCK-STAGE, for example orf_part-route
ifeq ($(origin update_stamp),undefined)
include flow/flow.mk
endif

# Included by the project's Makefile, so the default goal is left to it
backend_default_goal := $(.DEFAULT_GOAL)

PYTHON_EXE ?= python3

BACKEND_COMMON := flow/lib/backend.tcl tools/layout_hooks.tcl $(COMMON)

# Lines of a block's settings file under one heading (## Name)
settings_section = awk '/^\#\# /{keep = ($$0 == "\#\# $(3)")} keep' flow/$(1)/$(2).tcl

.PHONY: $(foreach b,$(BLOCKS),$(b)-cts $(b)-route $(b)-final $(b)-gds)

define backend_rules
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds

# Each stage hashes its script, the shared steps, the constraints and its own settings,
# and chains to the stamp of the stage before.
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/repair.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/cts.tcl flow/$(1)/clock.tcl $$($(1)_SDC) $$(BACKEND_COMMON),true)

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/cts.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/route.tcl $$($(1)_SDC) $$(BACKEND_COMMON),$$(call settings_section,$(1),eco,Routing))

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/route.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/final.tcl flow/lib/changes.tcl $$($(1)_SDC) $$(BACKEND_COMMON),$$(call settings_section,$(1),eco,Final))

# A parent's GDS takes in the GDS of each level below, so it waits for their back end.
$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.stamp $(foreach b,$($(1)_BELOW),$(BUILD)/$(b)/final.gds) FORCE
	$$(call update_stamp,$$< flow/scripts/gds.py flow/lib/platform.tcl $(foreach b,$($(1)_BELOW),$(BUILD)/$(b)/final.gds),true)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/repair.odb
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/cts.odb
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/route.odb

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp $(BUILD)/$(1)/final.odb
	BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) \
	    $(PYTHON_EXE) flow/scripts/gds.py > $(BUILD)/$(1)/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@grep -h "^stage" $(BUILD)/$(1)/gds.log
endef
$(foreach b,$(BLOCKS),$(eval $(call backend_rules,$(b))))

.DEFAULT_GOAL := $(backend_default_goal)
