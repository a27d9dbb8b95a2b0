# Protocol model check and performance model, run outside CI

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := orf_buffer

.PHONY: model perf

model: perf
	mkdir -p $(MODEL_DIR)
	set -e; for name in $(MODELS); do \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -v 'states explored in' $(MODEL_DIR)/$$name.log | tail -n 12; \
	  if [ $$status -eq 124 ]; then echo "$$name: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$$name: failed"; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_DIR)/$$name.log; \
	done

perf:
	python3 model/perf.py --check
