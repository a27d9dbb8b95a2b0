# Elko-ORF: make ci runs what continuous integration checks; see README.md

include flow/flow.mk
include flow/backend.mk
include tools/equiv.mk
include tests/netlist/netlist.mk
include flow/handoff.mk
include scripts/checks.mk
-include model/model.mk

SIGNOFF := signoff
LEVELS := orf_part elko_orf
FMA_VECTORS ?= 50000

.PHONY: netlist-sims ci units bench bench-four-state function early check-floorplan check-flow flow

# The flow's last stage in CI
LAST_STAGE ?= repair

ci: units bench function flow check-flow early check-floorplan equiv netlist-sims

# The project's own netlist simulations
netlist-sims: scan-shift reset-x power-cycle

# Unit tests of the FMA lane, the partition and the top
units:
	$(MAKE) -C tests/fma COUNT=$(FMA_VECTORS)
	tests/part/run
	tests/top/run

# The top-level testbench in both simulators
bench:
	tests/bench/run

bench-four-state:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/bench/run --four-state

# Sign-off's function checks of each level, each in its own folder
function: $(foreach l,$(LEVELS),function-$(l))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/$*.function

# The layout flow at full size, as far as it goes
flow: $(LEVELS)

# Constraints and taps on each placed level
early: $(foreach l,$(LEVELS),early-$(l))

early-%: %
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/$(LAST_STAGE).def --out $(BUILD)/signoff/$*.early

check-floorplan: $(foreach l,$(LEVELS),$(l)-check)

# Slack of each level's last stage, held against signoff/pending
check-flow: $(foreach l,$(LEVELS),check-flow-$(l))

check-flow-%: %
	python3 scripts/check_flow.py $* $(LAST_STAGE)
