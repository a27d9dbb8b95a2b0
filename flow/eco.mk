# ECO stage of a routed level, outside the default flow: make LEVEL-eco
ifeq ($(origin settings_section),undefined)
include flow/backend.mk
endif

# Included by the project's Makefile, so the default goal is left to it
eco_default_goal := $(.DEFAULT_GOAL)

# The parent's ECO merges the GDS of each level below from its final stage, whose views
# the parent was built against. ECO_BELOW_FROM = eco takes the level's own ECO instead.
ECO_BELOW_FROM ?= final

# The edit script that a level's ECO settings name, if any
eco_edit_script = $(shell awk '$$1 == "set" && $$2 == "eco_edit_script" {gsub(/[{}]/, "", $$3); print $$3}' flow/$(1)/eco.tcl)

.PHONY: $(foreach b,$(BLOCKS),$(b)-eco)

define eco_rules
$(1)-eco: $(BUILD)/$(1)/eco.gds

# The stamp also hashes the edit script, so a changed edit reruns the stage.
$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/final.stamp $(call eco_edit_script,$(1)) FORCE
	$$(call update_stamp,$$< flow/scripts/eco.tcl flow/lib/changes.tcl $$($(1)_SDC) $$(BACKEND_COMMON) $(call eco_edit_script,$(1)),$$(call settings_section,$(1),eco,ECO))

$(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.def $(BUILD)/$(1)/eco.v $(BUILD)/$(1)/eco.spef &: $(BUILD)/$(1)/eco.stamp $(BUILD)/$(1)/final.odb
	BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) \
	    $$(LAYOUT) -log $(BUILD)/$(1)/eco.log flow/scripts/eco.tcl > $(BUILD)/$(1)/eco.out 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/eco.log; exit 1; }
	@grep -h "^eco:" $(BUILD)/$(1)/eco.log

# The GDS step reads BUILD_DIR/final.def and the levels below from beside it, so it runs
# in a folder of links of its own.
$(BUILD)/$(1)/eco_gds.stamp: $(BUILD)/$(1)/eco.stamp $(foreach b,$($(1)_BELOW),$(BUILD)/$(b)/$(ECO_BELOW_FROM).gds) FORCE
	$$(call update_stamp,$$< flow/scripts/gds.py flow/lib/platform.tcl $(foreach b,$($(1)_BELOW),$(BUILD)/$(b)/$(ECO_BELOW_FROM).gds),true)

$(BUILD)/$(1)/eco.gds: $(BUILD)/$(1)/eco_gds.stamp $(BUILD)/$(1)/eco.def
	@rm -rf $(BUILD)/$(1)/eco_gds
	@mkdir -p $(BUILD)/$(1)/eco_gds/$(1) $(foreach b,$($(1)_BELOW),$(BUILD)/$(1)/eco_gds/$(b))
	@ln -s $$(abspath $(BUILD)/$(1)/eco.def) $(BUILD)/$(1)/eco_gds/$(1)/final.def
	@$(foreach b,$($(1)_BELOW),ln -s $$(abspath $(BUILD)/$(b)/$(ECO_BELOW_FROM).gds) $(BUILD)/$(1)/eco_gds/$(b)/final.gds;)
	BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1)/eco_gds/$(1) \
	    $(PYTHON_EXE) flow/scripts/gds.py > $(BUILD)/$(1)/eco_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/eco_gds.log; exit 1; }
	@mv $(BUILD)/$(1)/eco_gds/$(1)/final.gds $$@
	@rm -rf $(BUILD)/$(1)/eco_gds
	@grep -h "^stage" $(BUILD)/$(1)/eco_gds.log
endef
$(foreach b,$(BLOCKS),$(eval $(call eco_rules,$(b))))

.DEFAULT_GOAL := $(eco_default_goal)
