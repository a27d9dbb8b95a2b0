# Make rules of the functional ECOs as release 1.3.1 ran them, included there by flow/eco.mk

# Functional ECOs of the partition, each in a folder eco/NAME of its own: the RTL change
# as a patch (rtl.patch), the partition's ECO settings (orf_part.tcl) and their edit
# script. The ECO'd partition is a stage NAME beside final, so that the project's checks
# read it with PART_STAGE=NAME, and the top keeps its own final layout with the ECO'd
# partition merged into NAME.gds.
FUNCTIONAL_ECOS := $(patsubst eco/%/rtl.patch,%,$(wildcard eco/*/rtl.patch))
ECO_CORNERS := SS TT FF

.PHONY: $(foreach e,$(FUNCTIONAL_ECOS),eco-$(e) eco-$(e)-rtl eco-$(e)-synth eco-$(e)-equiv eco-$(e)-top-frozen)

define functional_eco_rules
# The ECO'd layouts, views and GDS, with the patched RTL and its synthesis that the ECO's
# sign-off configurations name
eco-$(1): $(BUILD)/eco/$(1)/synth.v $(BUILD)/orf_part/$(1).gds $(BUILD)/orf_part/$(1)_views/orf_part.lef $(BUILD)/elko_orf/$(1).gds
eco-$(1)-rtl: $(BUILD)/eco/$(1)/rtl/orf_part.sv
eco-$(1)-synth: $(BUILD)/eco/$(1)/synth.v

# The ECO'd partition's netlist against the patched RTL, with the patched synthesis's
# stages as hints
eco-$(1)-equiv: $(BUILD)/eco/$(1)/synth.v $(BUILD)/orf_part/$(1).odb
	$$(MAKE) equiv-orf_part EQUIV_STAGE=$(1) EQUIV_DESIGN=orf_part_$(1) EQUIV_HINTS=$(BUILD)/eco/$(1)/stages

# The top's GDS with the ECO'd partition merged against the base release's: every cell
# but the partition's own must be unchanged. It stands in for sign-off's frozen check of
# the top, which refuses a top whose layout is the base release's own (signoff/pending).
eco-$(1)-top-frozen: $(BUILD)/elko_orf/$(1).gds $(BUILD)/elko_orf/final.gds
	$(PYTHON_EXE) scripts/check_top_frozen.py $(BUILD)/elko_orf/final.gds $(BUILD)/elko_orf/$(1).gds --changed orf_part

# The RTL folder copied and patched
$(BUILD)/eco/$(1)/rtl.stamp: FORCE
	$$(call update_stamp,$(wildcard rtl/*.sv) eco/$(1)/rtl.patch,true)

$(BUILD)/eco/$(1)/rtl/orf_part.sv: $(BUILD)/eco/$(1)/rtl.stamp
	@rm -rf $(BUILD)/eco/$(1)/rtl
	@mkdir -p $(BUILD)/eco/$(1)/rtl
	@cp rtl/*.sv $(BUILD)/eco/$(1)/rtl/
	patch -s -p1 -d $(BUILD)/eco/$(1) < eco/$(1)/rtl.patch

# Synthesis of the patched RTL, with the partition's settings pointed at the copy
$(BUILD)/eco/$(1)/synth.stamp: $(BUILD)/eco/$(1)/rtl.stamp FORCE
	$$(call update_stamp,$$< $$(orf_part_SDC) tools/synth.tcl $$(COMMON),$$(call setup_section,orf_part,Design); $$(call setup_section,orf_part,Synthesis))

$(BUILD)/eco/$(1)/synth.v: $(BUILD)/eco/$(1)/synth.stamp $(BUILD)/eco/$(1)/rtl/orf_part.sv
	@mkdir -p $(BUILD)/eco/$(1)/settings
	@{ cat flow/orf_part/setup.tcl; echo "set rtl_files {$(BUILD)/eco/$(1)/rtl/orf_part.sv}"; \
	    echo "set rtl_dir $(BUILD)/eco/$(1)/rtl"; } > $(BUILD)/eco/$(1)/settings/setup.tcl
	BLOCK=orf_part BLOCK_DIR=$(BUILD)/eco/$(1)/settings OUT=$$@ THREADS=$(THREADS) $$(SYNTHESIZE) \
	    > $(BUILD)/eco/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/eco/$(1)/synth.log; exit 1; }

# The edit on the partition's final database
$(BUILD)/orf_part/$(1).stamp: $(BUILD)/orf_part/final.stamp FORCE
	$$(call update_stamp,$$< flow/scripts/eco.tcl $$(orf_part_SDC) $$(BACKEND_COMMON) $(wildcard eco/$(1)/*.tcl),$$(call settings_section,orf_part,eco,ECO))

$(BUILD)/orf_part/$(1).odb $(BUILD)/orf_part/$(1).def $(BUILD)/orf_part/$(1).v $(BUILD)/orf_part/$(1).spef &: \
    $(BUILD)/orf_part/$(1).stamp $(BUILD)/orf_part/final.odb
	BLOCK=orf_part BLOCK_DIR=flow/orf_part BUILD_DIR=$(BUILD)/orf_part ECO_SETTINGS=eco/$(1)/orf_part.tcl ECO_STAGE=$(1) \
	    $$(LAYOUT) -log $(BUILD)/orf_part/$(1).log flow/scripts/eco.tcl > $(BUILD)/orf_part/$(1).out 2>&1 \
	    || { tail -20 $(BUILD)/orf_part/$(1).log; exit 1; }
	@grep -h "^eco:" $(BUILD)/orf_part/$(1).log

# Its GDS, and the top's final layout with it merged (its DEF is written with final.odb,
# which make knows as the target); the GDS step reads BUILD_DIR/final.def
# and the levels below from beside it, so each runs in a folder of links
$(BUILD)/orf_part/$(1).gds: $(BUILD)/orf_part/$(1).def flow/scripts/gds.py flow/lib/platform.tcl
	@rm -rf $(BUILD)/eco/$(1)/gds_part
	@mkdir -p $(BUILD)/eco/$(1)/gds_part/orf_part
	@ln -s $$(abspath $(BUILD)/orf_part/$(1).def) $(BUILD)/eco/$(1)/gds_part/orf_part/final.def
	BLOCK=orf_part BLOCK_DIR=flow/orf_part BUILD_DIR=$(BUILD)/eco/$(1)/gds_part/orf_part \
	    $(PYTHON_EXE) flow/scripts/gds.py > $(BUILD)/eco/$(1)/gds_part.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/$(1)/gds_part.log; exit 1; }
	@mv $(BUILD)/eco/$(1)/gds_part/orf_part/final.gds $$@
	@grep -h "^stage" $(BUILD)/eco/$(1)/gds_part.log

$(BUILD)/elko_orf/$(1).gds: $(BUILD)/orf_part/$(1).gds $(BUILD)/elko_orf/final.odb flow/scripts/gds.py flow/lib/platform.tcl
	@rm -rf $(BUILD)/eco/$(1)/gds_top
	@mkdir -p $(BUILD)/eco/$(1)/gds_top/elko_orf $(BUILD)/eco/$(1)/gds_top/orf_part
	@ln -s $$(abspath $(BUILD)/elko_orf/final.def) $(BUILD)/eco/$(1)/gds_top/elko_orf/final.def
	@ln -s $$(abspath $(BUILD)/orf_part/$(1).gds) $(BUILD)/eco/$(1)/gds_top/orf_part/final.gds
	BLOCK=elko_orf BLOCK_DIR=flow/elko_orf BUILD_DIR=$(BUILD)/eco/$(1)/gds_top/elko_orf \
	    $(PYTHON_EXE) flow/scripts/gds.py > $(BUILD)/eco/$(1)/gds_top.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/$(1)/gds_top.log; exit 1; }
	@mv $(BUILD)/eco/$(1)/gds_top/elko_orf/final.gds $$@
	@grep -h "^stage" $(BUILD)/eco/$(1)/gds_top.log

# The ECO'd partition's views, one session a corner, for the top's sign-off
$(BUILD)/orf_part/$(1)_views/orf_part.lef: $(BUILD)/orf_part/$(1).odb flow/scripts/views.tcl
	@for corner in $(ECO_CORNERS); do \
	    BLOCK=orf_part BLOCK_DIR=flow/orf_part BUILD_DIR=$(BUILD)/orf_part CORNER=$$$$corner VIEWS_FROM=$(1) \
	        VIEWS_DIR=$(BUILD)/orf_part/$(1)_views \
	        $$(LAYOUT) -log $(BUILD)/orf_part/$(1)_views_$$$$corner.log flow/scripts/views.tcl \
	        > $(BUILD)/orf_part/$(1)_views_$$$$corner.out 2>&1 \
	        || { tail -20 $(BUILD)/orf_part/$(1)_views_$$$$corner.log; exit 1; }; \
	    grep -h "^views:" $(BUILD)/orf_part/$(1)_views_$$$$corner.log; \
	done
endef
$(foreach e,$(FUNCTIONAL_ECOS),$(eval $(call functional_eco_rules,$(e))))
