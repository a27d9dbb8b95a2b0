# Hand-off views of each level: make handoff, or make LEVEL-handoff
ifeq ($(origin update_stamp),undefined)
include flow/backend.mk
endif

# Included by the project's Makefile, so the default goal is left to it
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES_orf_part := func shift
HANDOFF_MODES_elko_orf := func shift lanes_off

# The chip places its sensor in the top's corner keep-out, so the top's abstract leaves the
# square open on every layer below OPEN_BELOW. The partition's stays whole, since the top's
# own layout reads it.
OPEN_KEEPOUT := elko_orf
OPEN_BELOW := M8

# Stage handed off, for both levels (HANDOFF_STAGE) or one (HANDOFF_STAGE_orf_part).
# The routed stages are route, final and, where one was made, eco.
HANDOFF_STAGE ?= final
# A functional ECO of the partition (eco/NAME) is handed off with HANDOFF_ECO=NAME: the
# partition at its stage NAME, and the top at its final stage with that partition's views
# and the GDS that merges it (NAME.gds).
HANDOFF_ECO ?=
handoff_stage = $(or $(HANDOFF_STAGE_$(1)),$(if $(HANDOFF_ECO),$(if $(filter orf_part,$(1)),$(HANDOFF_ECO),final)),$(HANDOFF_STAGE))

# Stage check
# A level is handed off only if every stage up to the one handed off, and every stage of
# the levels below that it rests on, was built from this checkout. A second make runs
# the flow's own stamp rules with update_stamp writing to a scratch folder, so the check
# hashes exactly what the flow would hash and builds nothing.
HANDOFF_STAGES := synth floorplan pdn scan place repair cts route final eco

# The list $(2) cut after stage $(1)
stages_through = $(if $(2),$(if $(filter $(1),$(lastword $(2))),$(2),$(call stages_through,$(1),$(wordlist 2,$(words $(2)),x $(2)))))
# A functional ECO's stage rests on the final stage
level_stamps = $(if $(filter $(FUNCTIONAL_ECOS),$(2)),$(call level_stamps,$(1),final) $(BUILD)/$(1)/$(2).stamp,$(foreach s,$(call stages_through,$(2),$(HANDOFF_STAGES)),$(BUILD)/$(1)/$(s).stamp))

# The GDS of a stage, its stamp, and the stage of a level below whose GDS it takes in
ECO_BELOW_FROM ?= final
gds_stamp = $(if $(filter final,$(1)),gds.stamp,$(if $(filter eco,$(1)),eco_gds.stamp))
below_gds_stage = $(if $(filter eco,$(1)),$(ECO_BELOW_FROM),final)

# A level below, through the stage that gave its views and, under a top with a GDS,
# through the GDS that the top's takes in
below_stamps = $(if $(call gds_stamp,$(2)), \
        $(call level_stamps,$(1),$(call below_gds_stage,$(2))) $(BUILD)/$(1)/views.stamp \
        $(BUILD)/$(1)/$(call gds_stamp,$(call below_gds_stage,$(2))), \
    $(call level_stamps,$(1),$(VIEWS_FROM)) $(BUILD)/$(1)/views.stamp)
handoff_stamps = $(foreach b,$($(1)_BELOW),$(call below_stamps,$(b),$(2)) \
        $(if $(HANDOFF_ECO),$(BUILD)/$(b)/$(HANDOFF_ECO).stamp)) \
    $(call level_stamps,$(1),$(2)) $(addprefix $(BUILD)/$(1)/,$(call gds_stamp,$(2)))

# Under HANDOFF_ECO the files that the ECO's make rules write, which have no stamp of their
# own, each with the files it is made from: a file older than one of them fails the
# hand-off
eco_products_orf_part = $(BUILD)/orf_part/$(HANDOFF_ECO).gds:$(BUILD)/orf_part/$(HANDOFF_ECO).def
eco_products_elko_orf = $(BUILD)/orf_part/$(HANDOFF_ECO)_views/orf_part.lef:$(BUILD)/orf_part/$(HANDOFF_ECO).odb \
    $(BUILD)/elko_orf/$(HANDOFF_ECO).gds:$(BUILD)/orf_part/$(HANDOFF_ECO).gds \
    $(BUILD)/elko_orf/$(HANDOFF_ECO).gds:$(BUILD)/elko_orf/final.odb
# Views of the levels below for a parent's timing, where an ECO replaces them
handoff_below_views = $(if $(HANDOFF_ECO),$(if $($(1)_BELOW),HARDENED_VIEWS="$(foreach b,$($(1)_BELOW),$(b) $(BUILD)/$(b)/$(HANDOFF_ECO)_views)"))

# Files that the stamps of a parent hash, which the second make must not remake
handoff_old_files = $(foreach b,$($(1)_BELOW),-o $(BUILD)/$(b)/views/$(b).lef \
    -o $(BUILD)/$(b)/final.gds -o $(BUILD)/$(b)/eco.gds)

# What a stage writes, its database unless named here
product_synth := synth.v
product_gds := final.gds
product_eco_gds := eco.gds
stamp_product = $(if $(filter views,$(1)),views/$(2).lef,$(or $(product_$(1)),$(1).odb))

ifdef HANDOFF_STAMPS
include flow/eco.mk
.NOTPARALLEL:

# The stamp that the flow would write now, held against the one that it wrote, and the
# stage's product, which must be newer than the last change of its stamp
define update_stamp
	@mkdir -p $(HANDOFF_STAMPS)/$(notdir $(@D))
	@{ sha256sum $(1); $(2); } > $(HANDOFF_STAMPS)/$(notdir $(@D))/$(@F) 2>&1
	@test -f $@ || { echo "handoff: $(notdir $(@D)) $(basename $(@F)) has never been built"; exit 1; }
	@cmp -s $@ $(HANDOFF_STAMPS)/$(notdir $(@D))/$(@F) || { \
	    echo "handoff: $(notdir $(@D)) $(basename $(@F)) was built from other inputs than this checkout's."; \
	    echo "Stamp lines that differ (< as built, > now):"; \
	    diff $@ $(HANDOFF_STAMPS)/$(notdir $(@D))/$(@F) | grep '^[<>]' | head -20; exit 1; }
	@test -e $(@D)/$(call stamp_product,$(basename $(@F)),$(notdir $(@D))) \
	    -a ! $@ -nt $(@D)/$(call stamp_product,$(basename $(@F)),$(notdir $(@D))) || { \
	    echo "handoff: $(notdir $(@D)) $(basename $(@F)) has not been run since its inputs changed"; exit 1; }
endef
endif

.PHONY: handoff $(foreach b,$(BLOCKS),$(b)-handoff)

handoff: $(foreach b,$(BLOCKS),$(b)-handoff)

define handoff_rules
$(1)-handoff: stage = $$(call handoff_stage,$(1))
$(1)-handoff: out = $(HANDOFF_DIR)/$(1)
$(1)-handoff: work = $(HANDOFF_DIR)/logs/$(1)/work
$(1)-handoff: logs = $(HANDOFF_DIR)/logs/$(1)
$(1)-handoff: stamps = $(HANDOFF_DIR)/stamps/$(1)
$(1)-handoff: database = $(BUILD)/$(1)/$$(stage).odb
$(1)-handoff: routed = $$(filter route final eco $$(FUNCTIONAL_ECOS),$$(stage))
$(1)-handoff: views_stage = $$(if $$(filter eco $$(FUNCTIONAL_ECOS),$$(stage)),final,$$(stage))
$(1)-handoff: below_def_stage = $$(or $(HANDOFF_ECO),$$(if $$(call gds_stamp,$$(stage)),$$(call below_gds_stage,$$(stage)),$(VIEWS_FROM)))
$(1)-handoff:
	@test -n "$$(filter-out synth,$$(filter $$(stage),$(HANDOFF_STAGES) $$(FUNCTIONAL_ECOS)))" \
	    || { echo "handoff: no stage '$$(stage)' with a database to hand off"; exit 1; }
	@rm -rf $$(stamps)
	@$$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_STAMPS=$$(stamps) \
	    $(call handoff_old_files,$(1)) $$(call handoff_stamps,$(1),$$(stage)) \
	    || { echo "handoff: $(1) is not handed off, since its $$(stage) database is missing or not built from this checkout"; exit 1; }
	@for pair in $(if $(HANDOFF_ECO),$(eco_products_$(1))); do \
	    file=$$$${pair%%:*}; source=$$$${pair#*:}; \
	    test -e $$$$file -a ! $$$$source -nt $$$$file || { \
	        echo "handoff: $$$$file is missing or older than $$$$source: run make eco-$(HANDOFF_ECO)"; exit 1; }; \
	done
	@echo "handoff: $(1) from $$(database), which this checkout builds$(if $(HANDOFF_ECO), (change $(HANDOFF_ECO)))"
	@rm -rf $$(out) $$(logs)
	@mkdir -p $$(out) $$(work) $$(logs)
	@mv $$(stamps) $$(logs)/stamps

	@# Databases of the stage, the layout tool's own and a DEF for other tools
	@cp $$(database) $$(out)/$(1).odb
	@cp $(BUILD)/$(1)/$$(stage).def $$(out)/$(1).def

	@# Timing models and abstract, one session a corner, by the script that makes the parent's views.
	@# It times a database through its tree when the database bears the name of a routed
	@# stage, so an ECO database is linked in as final.
	@ln -s $$(abspath $$(database)) $$(work)/$$(views_stage).odb
	@for corner in $(HANDOFF_CORNERS); do \
	    BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$$(work) CORNER=$$$$corner VIEWS_FROM=$$(views_stage) $(call handoff_below_views,$(1)) \
	        $$(LAYOUT) -log $$(logs)/views_$$$$corner.log flow/scripts/views.tcl > $$(logs)/views_$$$$corner.out 2>&1 \
	        || { tail -20 $$(logs)/views_$$$$corner.log; exit 1; }; \
	done
	@mv $$(work)/views/* $$(out)/

	@# Sensor square cut out of the abstract, the abstract as written kept in the logs
	@if [ -n "$(filter $(1),$(OPEN_KEEPOUT))" ]; then \
	    BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) OPEN_BELOW=$(OPEN_BELOW) \
	        LEF=$$(out)/$(1).lef WHOLE_LEF=$$(logs)/$(1).whole.lef \
	        $$(LAYOUT) -log $$(logs)/lef.log flow/scripts/handoff_lef.tcl > $$(logs)/lef.out 2>&1 \
	        || { grep -h "^handoff:\|^Error" $$(logs)/lef.log | tail -20; rm -f $$(out)/$(1).lef; exit 1; }; \
	    grep -h "^handoff:" $$(logs)/lef.log; \
	fi

	@# Netlist
	@BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$$(database) NETLIST=$$(out)/$(1).v \
	    $$(LAYOUT) -log $$(logs)/netlist.log flow/scripts/write_netlist.tcl > $$(logs)/netlist.out 2>&1 \
	    || { tail -20 $$(logs)/netlist.log; exit 1; }

	@# Parasitics, only once the level is routed
	@if [ -n "$$(routed)" ]; then \
	    BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$$(database) SPEF=$$(out)/$(1).spef \
	        $$(LAYOUT) -log $$(logs)/spef.log flow/scripts/handoff_spef.tcl > $$(logs)/spef.out 2>&1 \
	        || { tail -20 $$(logs)/spef.log; exit 1; }; \
	else \
	    echo "handoff: $(1) is not routed, so no SPEF"; \
	fi

	@# GDS of the final or ECO database, which the stage check has tied to it, or under
	@# HANDOFF_ECO the ECO's own
	@if [ -n "$(HANDOFF_ECO)" ]; then \
	    cp $(BUILD)/$(1)/$(HANDOFF_ECO).gds $$(out)/$(1).gds; \
	elif [ -n "$$(call gds_stamp,$$(stage))" ]; then \
	    cp $(BUILD)/$(1)/$$(stage).gds $$(out)/$(1).gds; \
	else \
	    echo "handoff: $(1) is handed off at $$(stage), so no GDS"; \
	fi

	@# Constraints of every mode, in their own tree, since each mode sources the shared files
	@mkdir -p $$(out)/constraints/$(1)
	@cp constraints/$(1)/*.sdc $$(out)/constraints/$(1)/
	@cp constraints/ocv.sdc $$(out)/constraints/

	@# The same constraints written by the timer on the routed level, every port budget a
	@# number, one file a mode and corner beside the project's own
	@if [ -n "$$(routed)" ]; then \
	    for mode in $(HANDOFF_MODES_$(1)); do \
	        for corner in $(HANDOFF_CORNERS); do \
	            BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$$(database) MODE=$$$$mode CORNER=$$$$corner \
	                $(call handoff_below_views,$(1)) \
	                SDC=$$(out)/constraints/$(1)/$$$${mode}_$$$$corner.sdc \
	                $$(LAYOUT) -log $$(logs)/sdc_$$$${mode}_$$$$corner.log flow/scripts/handoff_sdc.tcl \
	                > $$(logs)/sdc_$$$${mode}_$$$$corner.out 2>&1 \
	                || { grep -h "^handoff:\|^Error" $$(logs)/sdc_$$$${mode}_$$$$corner.log | tail -20; exit 1; }; \
	            grep -h "^handoff: .*port paths against" $$(logs)/sdc_$$$${mode}_$$$$corner.log; \
	        done; \
	    done; \
	else \
	    echo "handoff: $(1) is not routed, so its port budgets are not written as numbers"; \
	fi

	@# Power intent of the level, read by the layout tool first, and of the levels below
	@BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$$(database) UPF=upf/$(1).upf LOG_DIR=$$(logs) \
	    $$(LAYOUT) -log $$(logs)/upf.log flow/scripts/handoff_upf.tcl > $$(logs)/upf.out 2>&1 \
	    || { grep -h "^upf:" $$(logs)/upf.log | tail -20; exit 1; }
	@grep -h "refused\|^upf: $(1).upf" $$(logs)/upf.log
	@mkdir -p $$(out)/upf
	@cp $(foreach level,$(1) $($(1)_BELOW),upf/$(level).upf) $$(out)/upf/

	@# The square open in the abstract and kept out in the layout of the level and of the
	@# level below whose own corner lies under it
	@if [ -n "$(filter $(1),$(OPEN_KEEPOUT))" ]; then \
	    $(PYTHON_EXE) scripts/check_sensor_square.py --level $(1) --open-below $(OPEN_BELOW) \
	        --lef $$(out)/$(1).lef --whole $$(logs)/$(1).whole.lef --def $$(out)/$(1).def \
	        $(foreach b,$($(1)_BELOW),--below $(b)=$(BUILD)/$(b)/$$(below_def_stage).def) \
	        > $$(logs)/sensor_square.log 2>&1 \
	        || { tail -20 $$(logs)/sensor_square.log; rm -f $$(out)/$(1).lef; exit 1; }; \
	    grep -h "^PASS\|^check_sensor_square" $$(logs)/sensor_square.log; \
	fi

	@rm -rf $$(work)
	@cd $$(out) && find . -type f | sort | xargs sha256sum > ../$(1).sha256 && mv ../$(1).sha256 contents.sha256
	@echo "handoff: $(1) written to $$(out)"
	@sed 's/^[0-9a-f]*  \.\//    /' $$(out)/contents.sha256
endef
$(foreach b,$(BLOCKS),$(eval $(call handoff_rules,$(b))))

.DEFAULT_GOAL := $(handoff_default_goal)
