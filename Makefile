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

.PHONY: eco signoff equivalence netlist-sims ci units formal bench bench-four-state function early check-floorplan check-flow flow

# The last stage that CI reaches at each level: both are routed, the top against the
# routed partition's views
LAST_STAGE_orf_part := final
LAST_STAGE_elko_orf := final

ci: units formal bench bench-four-state function flow check-flow early check-floorplan check-spares equivalence netlist-sims eco

# The project's own netlist simulations. The power cycle runs again at a second seed,
# whose random partition state after the rail's drop would open SRAM gates in a partition
# without the reset on its SRAM enables.
netlist-sims: scan-shift reset-x power-cycle
	$(MAKE) NETLIST_SEED=2 power-cycle

# ECO stage of both levels on their routed databases
eco: $(foreach l,$(LEVELS),$(l)-eco)

# Unit tests of the FMA lane, the partition and the top
units:
	$(MAKE) -C tests/fma COUNT=$(FMA_VECTORS)
	tests/part/run
	tests/top/run

# Property proofs of the load-return path, the collector opcode, the sequencer credits and
# the scoreboard flush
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

signoff-orf_part: orf_part-$(SIGNOFF_STAGE_orf_part)
	nice $(SIGNOFF) run signoff/orf_part.toml $(SIGNOFF_FLAGS)

signoff-elko_orf: elko_orf-$(SIGNOFF_STAGE_elko_orf) signoff-orf_part
	nice $(SIGNOFF) run signoff/elko_orf.toml $(SIGNOFF_FLAGS)
