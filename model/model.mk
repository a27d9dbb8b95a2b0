# Protocol model checks and performance model, run outside CI

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := orf_pipeline orf_loads
MODEL_FAULTS := orf_pipeline:NO_RESULT_DROP orf_pipeline:FREE_OVER_RESERVE orf_pipeline:EARLY_RELEASE \
                orf_loads:NO_RETURN_DROP orf_loads:EARLY_LOAD_CLEAR orf_loads:LOST_RETURN_CREDIT
RUMUR_FLAGS := --pack-state off --deadlock-detection stuttering

.PHONY: model model-faults perf

model: perf
	mkdir -p $(MODEL_DIR)
	set -e; for name in $(MODELS); do \
	  rumur $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -v 'states explored in' $(MODEL_DIR)/$$name.log | tail -n 6; \
	  if [ $$status -eq 124 ]; then echo "$$name: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$$name: failed"; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_DIR)/$$name.log || { echo "$$name: no result"; exit 1; }; \
	done

# Each fault is a constant of its model switched on in a copy, and every run must report an error
model-faults:
	mkdir -p $(MODEL_DIR)
	set -e; for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; flag=$${fault#*:}; run=$$name.$$flag; \
	  sed 's/^  '$$flag': false;/  '$$flag': true;/' model/$$name.m > $(MODEL_DIR)/$$run.m; \
	  grep -q '^  '$$flag': true;' $(MODEL_DIR)/$$run.m || { echo "$$run: no such fault"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$run.c $(MODEL_DIR)/$$run.m; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$run $(MODEL_DIR)/$$run.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$run > $(MODEL_DIR)/$$run.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$run: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  grep -q 'error(s) found' $(MODEL_DIR)/$$run.log || { echo "$$run: fault not caught"; exit 1; }; \
	  echo "$$run: $$(grep -m1 -E 'Assertion failed|[Ii]nvariant .* failed|[Dd]eadlock' $(MODEL_DIR)/$$run.log | sed 's/^[[:space:]]*//'), $$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done

perf:
	python3 model/perf.py --check
