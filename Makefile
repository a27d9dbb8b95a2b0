# Elko-ORF: make ci runs what continuous integration checks (*Elko-ORF*, section Using it)

include flow/flow.mk
include flow/backend.mk
include tools/equiv.mk
include tests/netlist/netlist.mk
include flow/handoff.mk
include scripts/checks.mk
include flow/eco.mk
-include model/model.mk

SIGNOFF := signoff
LEVELS := orf_part elko_orf
FMA_VECTORS ?= 50000

.PHONY: eco signoff signoff-g7 equivalence netlist-sims ci units formal bench bench-four-state function early check-floorplan check-flow flow

# The last stage that CI reaches at each level: both are routed, the top against the
# routed partition's views
LAST_STAGE_orf_part := final
LAST_STAGE_elko_orf := final

ci: units formal bench bench-four-state function flow check-flow early check-floorplan check-spares equivalence netlist-sims eco

# The project's own netlist simulations
netlist-sims: scan-shift reset-x power-cycle

# Change G7 as a metal-only ECO on the partition just built: its stage, sign-off's frozen
# and equivalence checks of it, its own equivalence proof, the top's GDS against the base
# release's, the spare check of its stage, the scan part of the floorplan check on it, and
# the power cycle of its netlist with the SRAM check, at a second seed whose random
# partition state after the rail's drop opens SRAM gates in the unchanged netlist
eco: eco-g7 eco-g7-equiv eco-g7-top-frozen
	$(SIGNOFF) run signoff/orf_part_g7.toml --only frozen,equiv --out $(BUILD)/signoff/orf_part_g7.eco
	$(MAKE) PART_STAGE=g7 SPARE_OPTIONS=--allow-used orf_part-spares
	$(MAKE) CHECK_STAGE=g7 orf_part-check
	$(MAKE) NETLIST_STAGE_orf_part=g7 NETLIST_STAGE_elko_orf=final POWER_CYCLE_ARGS=+sram_reset_check power-cycle
	$(MAKE) NETLIST_SEED=2 NETLIST_STAGE_orf_part=g7 NETLIST_STAGE_elko_orf=final POWER_CYCLE_ARGS=+sram_reset_check power-cycle

# Unit tests of the FMA lane, the partition and the top
units:
	$(MAKE) -C tests/fma COUNT=$(FMA_VECTORS)
	tests/part/run
	tests/top/run

# Property proofs of the load-return path, the collector opcode and the sequencer credits
formal:
	BUILD=$(BUILD) tests/formal/run

# The top-level testbench in both simulators
bench:
	tests/bench/run

bench-four-state:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/bench/run --four-state

# Sign-off's function checks of each level, each in its own folder; coverage since the
# RTL freeze
function: $(foreach l,$(LEVELS),function-$(l))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.function

# The layout flow at full size, as far as it goes
flow: $(foreach l,$(LEVELS),$(l)-$(LAST_STAGE_$(l)))

# Constraints and taps on each placed level
early: $(foreach l,$(LEVELS),early-$(l))

early-%: %-repair
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/repair.def --out $(BUILD)/signoff/$*.early

check-floorplan: $(foreach l,$(LEVELS),$(l)-check)

# Slack and router violations of each level's last stage, held against signoff/pending,
# and the equivalence of its netlist with the RTL
define level_checks
check-flow-$(1): $(1)-$(LAST_STAGE_$(1))
	python3 scripts/check_flow.py $(1) $(LAST_STAGE_$(1))

equivalence-$(1): $(1)-$(LAST_STAGE_$(1))
	$$(MAKE) equiv-$(1) EQUIV_STAGE=$(LAST_STAGE_$(1))
endef
$(foreach l,$(LEVELS),$(eval $(call level_checks,$(l))))

check-flow: $(foreach l,$(LEVELS),check-flow-$(l))

equivalence: $(foreach l,$(LEVELS),equivalence-$(l))

# Every level from a clean checkout to its last stage, then the whole sign-off of each
# level (the partition first, since the top's levels check reads its run) and the
# project's own scripts. Outside CI: it takes about an hour.
SIGNOFF_STAGE_orf_part := gds
SIGNOFF_STAGE_elko_orf := gds

# The project's checks read the final stage, which does not exist yet when make reads
# its rules in a clean checkout, so each step is a make of its own. Sign-off's planted
# faults read the simulation and flat netlists, so those are written first.
CHECK_STAGES := PART_STAGE=final TOP_STAGE=final NETLIST_STAGE=final

signoff:
	$(MAKE) $(foreach l,$(LEVELS),$(l)-$(SIGNOFF_STAGE_$(l)))
	$(MAKE) $(CHECK_STAGES) netlists flat-netlists
	$(MAKE) $(foreach l,$(LEVELS),signoff-$(l))
	$(MAKE) $(CHECK_STAGES) bench netlist-sims flat-timing flat-mixed check-vt check-spares

# Release 1.3.1: change G7 on the partition just built, the sign-off of both levels' G7
# configurations (the top's ends SIGNOFF OPEN on its 'tool:' row), and the project's own
# checks on the G7 netlists, whose flat runs keep a folder of their own
G7_CHECKS := CHECKS_DIR=$(BUILD)/checks_g7 PART_STAGE=g7 TOP_STAGE=final \
    NETLIST_STAGE_orf_part=g7 NETLIST_STAGE_elko_orf=final POWER_CYCLE_ARGS=+sram_reset_check

signoff-g7:
	$(MAKE) $(foreach l,$(LEVELS),$(l)-$(SIGNOFF_STAGE_$(l))) eco-g7
	nice $(SIGNOFF) run signoff/orf_part_g7.toml $(SIGNOFF_FLAGS)
	nice $(SIGNOFF) run signoff/elko_orf_g7.toml $(SIGNOFF_FLAGS)
	$(MAKE) eco-g7-equiv eco-g7-top-frozen
	$(MAKE) $(G7_CHECKS) netlist-sims flat-timing flat-mixed
	$(MAKE) $(G7_CHECKS) NETLIST_SEED=2 power-cycle
	$(MAKE) PART_STAGE=g7 SPARE_OPTIONS=--allow-used orf_part-spares
	$(MAKE) CHECK_STAGE=g7 orf_part-check

signoff-orf_part: orf_part-$(SIGNOFF_STAGE_orf_part)
	nice $(SIGNOFF) run signoff/orf_part.toml $(SIGNOFF_FLAGS)

signoff-elko_orf: elko_orf-$(SIGNOFF_STAGE_elko_orf) signoff-orf_part
	nice $(SIGNOFF) run signoff/elko_orf.toml $(SIGNOFF_FLAGS)
