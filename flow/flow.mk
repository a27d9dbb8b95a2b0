# Layout flow: make -f flow/flow.mk BLOCK-STAGE, for example orf_part-place
include tools/tools.mk

# Included first by the project's Makefile, so the default goal is left to it
flow_default_goal := $(.DEFAULT_GOAL)

BLOCKS := orf_part elko_orf
STAGES := floorplan pdn scan place repair
# Stage that the floorplan and scan check reads (make LEVEL-check)
CHECK_STAGE ?= repair
BUILD := build

# Hardened levels and the parents that place them. A hardened level gives its parent an
# abstract and a timing model for each corner, written from the database of VIEWS_FROM.
HARDENED := orf_part
elko_orf_BELOW := orf_part
VIEW_CORNERS := SS TT FF

# A parent is placed and routed against the views of the routed level below, with its
# clock tree and real obstructions (VIEWS_FROM = final). VIEWS_FROM = repair gives the
# placed level's views instead, for a quick early look at the parent.
VIEWS_FROM ?= final

# Pictures come from OpenROAD itself, since the layout tool draws none
PICTURE := openroad -exit -no_init -no_splash -threads $(THREADS)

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

.PHONY: FORCE $(foreach b,$(BLOCKS),$(b) $(b)-check $(b)-picture $(foreach s,synth $(STAGES),$(b)-$(s))) \
    $(foreach b,$(HARDENED),$(b)-views)
FORCE:

define block_rules
$(1)_SDC := $$(wildcard constraints/$(1)/*.sdc)

$(1): $(1)-repair

# Floorplan and scan targets on the placed database, or with CHECK_STAGE on a later one,
# where the filler and the tree's cells leave utilization to the placed stage
$(1)-check: $(BUILD)/$(1)/$(CHECK_STAGE).odb
	BLOCK=$(1) LAYOUT=$$< $(if $(filter repair,$(CHECK_STAGE)),,FLOORPLAN_SKIP=utilization \
	    FLOORPLAN_SKIP_REASON="which counts the placed stage's cells and holds filler here") \
	    $$(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan$(if $(filter repair,$(CHECK_STAGE)),,_$(CHECK_STAGE)).log 2>&1; \
	    status=$$$$?; grep "^PASS\|^FAIL\|^SKIP\|check_floorplan:" \
	        $(BUILD)/$(1)/check_floorplan$(if $(filter repair,$(CHECK_STAGE)),,_$(CHECK_STAGE)).log; exit $$$$status
$(1)-synth: $(BUILD)/$(1)/synth.v
$(foreach s,$(STAGES),$(1)-$(s): $(BUILD)/$(1)/$(s).odb
)

# A small picture of a level at PICTURE_STAGE, the placed level unless make is given
# another stage (final for the routed level)
PICTURE_STAGE ?= repair
$(1)-picture: $(BUILD)/$(1)/$$(PICTURE_STAGE).odb
	BLOCK=$(1) BLOCK_DIR=flow/$(1) DEF=$(BUILD)/$(1)/$$(PICTURE_STAGE).def IMAGE=$(BUILD)/$(1)/$(1)_$$(PICTURE_STAGE).png \
	    QT_QPA_PLATFORM=offscreen $(PICTURE) flow/scripts/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
	@echo "wrote $(BUILD)/$(1)/$(1)_$$(PICTURE_STAGE).png"

# A parent is synthesized against the views of the levels below, so it waits for them and
# is redone when they change.
$(BUILD)/$(1)/synth.stamp: $(foreach b,$($(1)_BELOW),$(BUILD)/$(b)/views/$(b).lef) FORCE
	$$(call update_stamp,$$(wildcard rtl/*.sv) $$($(1)_SDC) tools/synth.tcl $$(COMMON) \
	    $$(foreach b,$$($(1)_BELOW),$$(wildcard $(BUILD)/$$(b)/views/*)),$$(call setup_section,$(1),Design); $$(call setup_section,$(1),Synthesis))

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
	$$(call update_stamp,$$< flow/scripts/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl $$($(1)_SDC) $$(COMMON),$$(call setup_section,$(1),Scan); $$(call setup_section,$(1),Spare cells); $$(call setup_section,$(1),Placement))

$(BUILD)/$(1)/repair.stamp: $(BUILD)/$(1)/place.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/repair.tcl $$($(1)_SDC) $$(COMMON),$$(call setup_section,$(1),Placement))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/synth.v
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/pdn.odb
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/scan.odb
$(BUILD)/$(1)/repair.odb: $(BUILD)/$(1)/place.odb
endef
$(foreach b,$(BLOCKS),$(eval $(call block_rules,$(b))))

# Views of a hardened level, one session a corner; the slow corner's also writes the abstract
define view_rules
$(1)-views: $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/$(VIEWS_FROM).stamp FORCE
	$$(call update_stamp,$$< flow/scripts/views.tcl $$($(1)_SDC) $$(COMMON),echo $(VIEW_CORNERS) $(VIEWS_FROM))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.stamp $(BUILD)/$(1)/$(VIEWS_FROM).odb
	@for corner in $(VIEW_CORNERS); do \
	    BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$$$$corner VIEWS_FROM=$(VIEWS_FROM) \
	        $$(LAYOUT) -log $(BUILD)/$(1)/views_$$$$corner.log flow/scripts/views.tcl > $(BUILD)/$(1)/views_$$$$corner.out 2>&1 \
	        || { tail -20 $(BUILD)/$(1)/views_$$$$corner.log; exit 1; }; \
	    grep -h "^views:" $(BUILD)/$(1)/views_$$$$corner.log; \
	done
	@touch $$@
endef
$(foreach b,$(HARDENED),$(eval $(call view_rules,$(b))))

# Each layout stage reads the database of the stage before and writes its own, with a DEF
$(BUILD)/%.odb: $(BUILD)/%.stamp
	BLOCK=$(*D) BLOCK_DIR=flow/$(*D) BUILD_DIR=$(BUILD)/$(*D) \
	    $(LAYOUT) -log $(BUILD)/$*.log flow/scripts/$(*F).tcl > $(BUILD)/$*.out 2>&1 \
	    || { tail -20 $(BUILD)/$*.log; exit 1; }
	@grep -h "^stage\|^scan:" $(BUILD)/$*.log

.DEFAULT_GOAL := $(flow_default_goal)
