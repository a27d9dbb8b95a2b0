# Layout flow: make -f flow/flow.mk BLOCK-STAGE, for example orf_part-place
include tools/tools.mk

# Included first by the project's Makefile, so the default goal is left to it
flow_default_goal := $(.DEFAULT_GOAL)

BLOCKS := orf_part
STAGES := floorplan pdn scan place repair
BUILD := build

# A stage is redone when the content of its inputs changes, not their dates. Each stage
# keeps a stamp with the hashes of its inputs, rewritten only when they differ, and
# chains to the stamp of the stage before.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Lines of the block's setup under one heading (## Name)
setup_section = awk '/^\#\# /{keep = ($$0 == "\#\# $(2)")} keep' flow/$(1)/setup.tcl

COMMON := tools/tools.mk flow/lib/flow.tcl flow/lib/platform.tcl \
    $(wildcard constraints/*.sdc)

.PHONY: FORCE $(foreach b,$(BLOCKS),$(b) $(b)-check $(foreach s,synth $(STAGES),$(b)-$(s)))
FORCE:

define block_rules
$(1)_SDC := $$(wildcard constraints/$(1)/*.sdc)

$(1): $(1)-repair

# Floorplan and scan targets on the placed database
$(1)-check: $(BUILD)/$(1)/repair.odb
	BLOCK=$(1) LAYOUT=$$< $$(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.log 2>&1; \
	    status=$$$$?; grep "^PASS\|^FAIL\|check_floorplan:" $(BUILD)/$(1)/check_floorplan.log; exit $$$$status
$(1)-synth: $(BUILD)/$(1)/synth.v
$(foreach s,$(STAGES),$(1)-$(s): $(BUILD)/$(1)/$(s).odb
)

$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call update_stamp,$$(wildcard rtl/*.sv) $$($(1)_SDC) tools/synth.tcl $$(COMMON),$$(call setup_section,$(1),Design); $$(call setup_section,$(1),Synthesis))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	BLOCK=$(1) BLOCK_DIR=flow/$(1) OUT=$$@ THREADS=$(THREADS) $$(SYNTHESIZE) > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth.log

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/floorplan.tcl flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_SDC) $$(COMMON),$$(call setup_section,$(1),Floorplan))

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/floorplan.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/pdn.tcl $$(COMMON),$$(call setup_section,$(1),Power grid))

$(BUILD)/$(1)/scan.stamp: $(BUILD)/$(1)/pdn.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/scan.tcl flow/lib/scan.tcl $$(COMMON),$$(call setup_section,$(1),Scan))

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/scan.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/place.tcl flow/lib/scan.tcl $$($(1)_SDC) $$(COMMON),$$(call setup_section,$(1),Scan); $$(call setup_section,$(1),Placement))

$(BUILD)/$(1)/repair.stamp: $(BUILD)/$(1)/place.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/repair.tcl $$($(1)_SDC) $$(COMMON),$$(call setup_section,$(1),Placement))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth.v
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/pdn.odb
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/scan.odb
$(BUILD)/$(1)/repair.odb: $(BUILD)/$(1)/place.odb
endef
$(foreach b,$(BLOCKS),$(eval $(call block_rules,$(b))))

# Each layout stage reads the database of the stage before and writes its own, with a DEF
$(BUILD)/%.odb: $(BUILD)/%.stamp
	BLOCK=$(*D) BLOCK_DIR=flow/$(*D) BUILD_DIR=$(BUILD)/$(*D) \
	    $(LAYOUT) -log $(BUILD)/$*.log flow/scripts/$(*F).tcl > $(BUILD)/$*.out 2>&1 \
	    || { tail -20 $(BUILD)/$*.log; exit 1; }
	@grep -h "^stage\|^scan:" $(BUILD)/$*.log

.DEFAULT_GOAL := $(flow_default_goal)
