# Equivalence of the flow's last netlist with the RTL: make -f tools/equiv.mk equiv-BLOCK
equiv_default_goal := $(.DEFAULT_GOAL)
ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

EQUIV_BLOCKS := orf_part elko_orf

# Stage whose database gives the netlist, and the inner stages of its synthesis
EQUIV_STAGE ?= repair
EQUIV_HINTS ?= $(BUILD)/$(1)/stages
EQUIV_WALL ?= 600

# Scan ports that the RTL ties off and layout connects
EQUIV_SCAN_ENABLE := scan_en
EQUIV_SCAN_OUTPUTS := scan_out

comma := ,
empty :=
space := $(empty) $(empty)
close_paren := )

# Lists from the block's design file and layout setup
design_list = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print(" ".join($(2)))')
setup_query = $(shell printf '%s\n' 'source flow/lib/platform.tcl' 'source flow/$(1)/setup.tcl' '$(2)' | tclsh)

# EQUIV_DESIGN names another design file of the level, such as a functional ECO's
equiv_rtl = $(call design_list,$(or $(EQUIV_DESIGN),$(1)),d["files"])
equiv_clocks = $(call design_list,$(1),c["port"] for c in d["clocks"])
equiv_macros = $(call setup_query,$(1),puts $$macros)
# Hardened levels below are black boxes, so only the platform's macros bring a library
equiv_libraries = $(call setup_query,$(1),foreach vt $$vt_order {puts [cell_libs $$vt SS]}; \
    foreach m $$macros {if {![info exists hardened] || ![dict exists $$hardened $$m]} {puts [macro_lib $$m]}})
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# An output port of the netlist turned into a wire, for the copy that the checker reads
hide_port = -e 's/,\n *$(1)$(close_paren);/$(close_paren);/' -e 's/\n *$(1),//' \
    -e 's/\n output \(\[[0-9:]*\] \)\?$(1);/\n wire \1$(1);/'

.PHONY: equiv $(addprefix equiv-,$(EQUIV_BLOCKS))
equiv: $(addprefix equiv-,$(EQUIV_BLOCKS))

# The checker refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the real folder and reads everything from in/ below it.
define equiv_rules
equiv-$(1): private folder = $$(realpath $(BUILD)/$(1))/equiv$(if $(EQUIV_DESIGN),_$(EQUIV_DESIGN))
equiv-$(1): private hints = $$(call EQUIV_HINTS,$(1))
equiv-$(1): private libraries = $$(call equiv_libraries,$(1))
equiv-$(1): private clocks = $$(call equiv_clocks,$(1))
equiv-$(1): $(BUILD)/$(1)/$(EQUIV_STAGE).odb
	@test -d $$(hints) || { echo "equiv: no stages of synthesis in $$(hints)"; exit 1; }
	@echo "equiv: $(1) from $$<, in $$(folder)"
	@rm -rf $$(folder)
	@mkdir -p $$(folder)/in

	@BLOCK=$(1) BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) DATABASE=$$< NETLIST=$$(folder)/$(EQUIV_STAGE).v \
	    $$(LAYOUT) flow/scripts/write_netlist.tcl > $$(folder)/netlist.log 2>&1 \
	    || { tail -20 $$(folder)/netlist.log; exit 1; }
	@sed -z $$(foreach port,$(EQUIV_SCAN_OUTPUTS),$$(call hide_port,$$(port))) \
	    $$(folder)/$(EQUIV_STAGE).v > $$(folder)/in/net.v

	@$$(SYNTH_TOOL) ref --top $(1) $$(addprefix --lib ,$$(libraries)) \
	    $$(addprefix --blackbox ,$$(call equiv_macros,$(1))) \
	    $$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	    -o $$(folder)/in/ref.v --findings $$(folder)/ref_findings.txt \
	    $$(call equiv_rtl,$(1)) > $$(folder)/ref.log 2>&1 \
	    || { tail -20 $$(folder)/ref.log; exit 1; }
	@cp -r $$(hints) $$(folder)/in/stages

	@sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBRARIES@|$$(call quoted_list,$$(libraries))|" \
	    -e "s|@CLOCKS@|$$(call quoted_list,$$(clocks))|" \
	    -e "s|@CONSTANTS@|$(EQUIV_SCAN_ENABLE): 0|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
	    tools/equiv_job.yaml > $$(folder)/job.yaml
	@$$(if $$(word 2,$$(clocks)),echo "control_rule: off" >> $$(folder)/job.yaml)

	@cd $$(folder) && start=$$$$(date +%s); \
	    timeout $$$$(($(EQUIV_WALL) + 120)) $$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
	    grep -h "Verdict" run.log; echo "equiv: $(1) exit $$$$status after $$$$(($$$$(date +%s) - start)) s"; exit $$$$status
endef
$(foreach block,$(EQUIV_BLOCKS),$(eval $(call equiv_rules,$(block))))

.DEFAULT_GOAL := $(equiv_default_goal)
