# Hand-off views of each level: make handoff, or make LEVEL-handoff
ifeq ($(origin update_stamp),undefined)
include flow/flow.mk
endif

# Included by the project's Makefile, so the default goal is left to it
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

# Stage whose database is handed off, for both levels (HANDOFF_STAGE) or one
# (HANDOFF_STAGE_orf_part). Left empty, each level hands off its newest database among
# final, route and repair, so that a stage redone after a later one is never passed over
# for the older result.
HANDOFF_STAGE ?=
newest_file = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))
handoff_stage = $(or $(HANDOFF_STAGE_$(1)),$(HANDOFF_STAGE),\
    $(basename $(notdir $(call newest_file,$(foreach s,final route repair,$(BUILD)/$(1)/$(s).odb)))))

.PHONY: handoff $(foreach b,$(BLOCKS),$(b)-handoff)

handoff: $(foreach b,$(BLOCKS),$(b)-handoff)

define handoff_rules
$(1)-handoff: stage = $$(call handoff_stage,$(1))
$(1)-handoff: out = $(HANDOFF_DIR)/$(1)
$(1)-handoff: work = $(HANDOFF_DIR)/logs/$(1)/work
$(1)-handoff: logs = $(HANDOFF_DIR)/logs/$(1)
$(1)-handoff:
	@test -n "$$(stage)" -a -f $(BUILD)/$(1)/$$(stage).odb \
	    || { echo "handoff: no database of $(1) to hand off (stage '$$(stage)')"; exit 1; }
	@echo "handoff: $(1) from $(BUILD)/$(1)/$$(stage).odb"
	@rm -rf $$(out) $$(logs)
	@mkdir -p $$(out) $$(work) $$(logs)

	@# Timing models and abstract, one session a corner, by the script that makes the parent's views
	@ln -s $$(abspath $(BUILD)/$(1)/$$(stage).odb) $$(work)/$$(stage).odb
	@for corner in $(HANDOFF_CORNERS); do \
	    BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$$(work) CORNER=$$$$corner VIEWS_FROM=$$(stage) \
	        $$(LAYOUT) -log $$(logs)/views_$$$$corner.log flow/scripts/views.tcl > $$(logs)/views_$$$$corner.out 2>&1 \
	        || { tail -20 $$(logs)/views_$$$$corner.log; exit 1; }; \
	done
	@mv $$(work)/views/* $$(out)/

	@# Netlist
	@BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/$$(stage).odb NETLIST=$$(out)/$(1).v \
	    $$(LAYOUT) -log $$(logs)/netlist.log flow/scripts/write_netlist.tcl > $$(logs)/netlist.out 2>&1 \
	    || { tail -20 $$(logs)/netlist.log; exit 1; }

	@# Parasitics, only once the level is routed
	@if [ "$$(stage)" = route -o "$$(stage)" = final ]; then \
	    BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/$$(stage).odb SPEF=$$(out)/$(1).spef \
	        $$(LAYOUT) -log $$(logs)/spef.log flow/scripts/handoff_spef.tcl > $$(logs)/spef.out 2>&1 \
	        || { tail -20 $$(logs)/spef.log; exit 1; }; \
	else \
	    echo "handoff: $(1) is not routed, so no SPEF"; \
	fi

	@# GDS, unless it is older than the database handed off
	@if [ -f $(BUILD)/$(1)/final.gds ] && ! [ $(BUILD)/$(1)/$$(stage).odb -nt $(BUILD)/$(1)/final.gds ]; then \
	    cp $(BUILD)/$(1)/final.gds $$(out)/$(1).gds; \
	else \
	    echo "handoff: $(1) has no GDS as new as its database"; \
	fi

	@# Constraints of every mode, in their own tree, since each mode sources the shared files
	@mkdir -p $$(out)/constraints/$(1)
	@cp constraints/$(1)/*.sdc $$(out)/constraints/$(1)/
	@cp constraints/ocv.sdc $$(out)/constraints/

	@# Power intent of the level, read by the layout tool first, and of the levels below
	@BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/$$(stage).odb UPF=upf/$(1).upf LOG_DIR=$$(logs) \
	    $$(LAYOUT) -log $$(logs)/upf.log flow/scripts/handoff_upf.tcl > $$(logs)/upf.out 2>&1 \
	    || { tail -20 $$(logs)/upf.log; exit 1; }
	@grep -h "^\[ERROR\|refused\|^upf: $(1).upf" $$(logs)/upf.log
	@mkdir -p $$(out)/upf
	@cp $(foreach level,$(1) $($(1)_BELOW),upf/$(level).upf) $$(out)/upf/

	@rm -rf $$(work)
	@cd $$(out) && find . -type f | sort | xargs sha256sum > ../$(1).sha256 && mv ../$(1).sha256 contents.sha256
	@echo "handoff: $(1) written to $$(out)"
	@sed 's/^[0-9a-f]*  \.\//    /' $$(out)/contents.sha256
endef
$(foreach b,$(BLOCKS),$(eval $(call handoff_rules,$(b))))

.DEFAULT_GOAL := $(handoff_default_goal)
