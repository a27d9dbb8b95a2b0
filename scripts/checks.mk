# Project checks outside the sign-off command: make flat-timing, flat-mixed, check-vt, check-spares
checks_default_goal := $(.DEFAULT_GOAL)
ifeq ($(origin update_stamp),undefined)
include flow/flow.mk
endif

CHECKS_DIR ?= $(BUILD)/checks
FLAT_DIR := $(CHECKS_DIR)/flat

# Stage of each level, by default the newest whose database exists
newest_stage = $(firstword $(foreach stage,final route cts repair,$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))))
PART_STAGE ?= $(call newest_stage,orf_part)
TOP_STAGE ?= $(call newest_stage,elko_orf)
# Stages whose top has its own clock tree (the ECO stage starts from the final one)
TREE_STAGES := cts route final eco

FLAT_MODES := func shift lanes_off
FLAT_CORNERS := SS FF
# Top corner, then the partitions' corner
FLAT_MIXED := FF-SS SS-FF
FLAT_MIXED_MODES := func shift

PART_NETLIST := $(CHECKS_DIR)/orf_part.$(PART_STAGE).v
TOP_NETLIST := $(CHECKS_DIR)/elko_orf.$(TOP_STAGE).v
# The flow writes parasitics only at its final stage
PART_SPEF := $(wildcard $(BUILD)/orf_part/$(PART_STAGE).spef)
TOP_SPEF := $(wildcard $(BUILD)/elko_orf/$(TOP_STAGE).spef)

FLAT_LOGS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode).$(corner).log))
MIXED_LOGS := $(foreach mode,$(FLAT_MIXED_MODES),$(foreach pair,$(FLAT_MIXED),$(FLAT_DIR)/$(mode).$(pair).log))

.PHONY: flat-timing flat-mixed check-vt flat-netlists check-spares orf_part-spares elko_orf-spares

# The netlists that the flat sessions and the threshold-voltage check read
flat-netlists: $(PART_NETLIST) $(TOP_NETLIST)

# Items that fail but are listed in signoff/pending count apart, and only other failures
# end the run with an error.
define summarize
	@grep -h "^parasitics:\|^clocks:" $(firstword $(1))
	@grep -h "^latency\|^reference\|^info\|^PASS\|^FAIL\|^PEND\|^note" $(1)
	@awk '/^(PASS|FAIL|PEND) / { count[$$1]++ } \
	    END { if (count["PEND"]) printf "%d failing items are listed in signoff/pending\n", count["PEND"]; \
	    printf "%d passed, %d failed\n", count["PASS"], count["FAIL"]; exit count["FAIL"] > 0 }' $(1)
endef

flat-timing: $(FLAT_LOGS)
	@echo "flat timing of elko_orf ($(TOP_STAGE)) with orf_part ($(PART_STAGE))"
	$(call summarize,$^)

flat-mixed: $(MIXED_LOGS)
	@echo "flat timing at mixed corners (top-partitions) of elko_orf ($(TOP_STAGE)) with orf_part ($(PART_STAGE))"
	$(call summarize,$^)

check-vt: $(PART_NETLIST) $(TOP_NETLIST)
	python3 scripts/check_vt.py --top elko_orf $^

# Spare groups of each level's stage against its settings, read from the DEF that the
# stage left, so nothing is built first. After a metal change, PART_STAGE=eco or
# TOP_STAGE=eco with SPARE_OPTIONS=--allow-used (or --used NAMES) lists the spares taken.
SPARE_OPTIONS ?=

check-spares: orf_part-spares elko_orf-spares

orf_part-spares:
	python3 scripts/check_spares.py --level orf_part $(SPARE_OPTIONS) $(BUILD)/orf_part/$(or $(PART_STAGE),final).def

elko_orf-spares:
	python3 scripts/check_spares.py --level elko_orf $(SPARE_OPTIONS) $(BUILD)/elko_orf/$(or $(TOP_STAGE),final).def

# Netlists of the stages, without taps and filler
define netlist_rule
$(CHECKS_DIR)/$(1).$(2).v: $(BUILD)/$(1)/$(2).odb
	@mkdir -p $$(@D)
	BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$$< NETLIST=$$@ \
	    $$(LAYOUT) flow/scripts/write_netlist.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(eval $(call netlist_rule,orf_part,$(PART_STAGE)))
$(eval $(call netlist_rule,elko_orf,$(TOP_STAGE)))

# One session a mode and corner pair, named MODE.TOP-PART or MODE.CORNER
$(FLAT_DIR)/%.log: $(PART_NETLIST) $(TOP_NETLIST) $(PART_SPEF) $(TOP_SPEF) scripts/flat_timing.tcl \
    $(wildcard constraints/elko_orf/*.sdc) constraints/ocv.sdc
	@mkdir -p $(@D)
	@echo "flat: $*"
	@MODE=$(basename $*) TOP_CORNER=$(firstword $(subst -, ,$(subst .,,$(suffix $*)))) \
	    PART_CORNER=$(lastword $(subst -, ,$(subst .,,$(suffix $*)))) \
	    PART_NETLIST=$(PART_NETLIST) TOP_NETLIST=$(TOP_NETLIST) PART_SPEF=$(PART_SPEF) TOP_SPEF=$(TOP_SPEF) \
	    PART_STAGE=$(PART_STAGE) TOP_STAGE=$(TOP_STAGE) TOP_TREE=$(if $(filter $(TOP_STAGE),$(TREE_STAGES)),1,0) \
	    OUT_DIR=$(FLAT_DIR) $(LAYOUT) scripts/flat_timing.tcl > $@.new 2>&1 \
	    && grep -q "^paths:" $@.new || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# A mixed run takes the top's tree from the plain run at the top's corner, while the top
# has no tree of its own.
$(foreach mode,$(FLAT_MIXED_MODES),$(foreach pair,$(FLAT_MIXED),$(eval \
    $(FLAT_DIR)/$(mode).$(pair).log: $(FLAT_DIR)/$(mode).$(firstword $(subst -, ,$(pair))).log)))

.DEFAULT_GOAL := $(checks_default_goal)
