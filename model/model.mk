# Protocol model checks and performance model, run outside CI

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS := --pack-state off --deadlock-detection stuttering

# A run is a model, or a model with settings (NAME:SETTING,SETTING) made in a copy. A
# setting CONSTANT=VALUE changes a constant, and a bare FLAG switches a planted fault on.
# The pipeline model also runs with two buffer entries, the size at which the forced
# write-back can meet a read of the P3 operation.
MODEL_RUNS := orf_pipeline orf_pipeline:ENTRIES=2 orf_loads
MODEL_FAULTS := orf_pipeline:NO_RESULT_DROP orf_pipeline:FREE_OVER_RESERVE orf_pipeline:EARLY_RELEASE \
                orf_pipeline:FORCED_OVER_READ,ENTRIES=2 \
                orf_loads:NO_RETURN_DROP orf_loads:EARLY_LOAD_CLEAR orf_loads:LOST_RETURN_CREDIT

# Shell steps that write the copy for $run, fail on a setting that matches no line, and
# build it as $copy
model_build = name=$${run%%:*}; \
  settings=$$(echo "$${run\#$$name}" | sed 's/^://; s/,/ /g'); \
  copy=$(MODEL_DIR)/$$(echo "$$run" | sed 's/:/./; s/,/./g; s/=//g'); \
  cp model/$$name.m $$copy.m; \
  for setting in $$settings; do \
    case $$setting in \
      *=*) constant=$${setting%%=*}; value=$${setting\#*=}; \
           sed -i 's/^  '$$constant': [^;]*;/  '$$constant': '$$value';/' $$copy.m; \
           grep -q '^  '$$constant': '$$value';' $$copy.m ;; \
      *) sed -i 's/^  '$$setting': false;/  '$$setting': true;/' $$copy.m; \
         grep -q '^  '$$setting': true;' $$copy.m ;; \
    esac || { echo "$$run: no such constant $$setting"; exit 1; }; \
  done; \
  rumur $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $$copy.c $$copy.m; \
  cc -O2 -mcx16 -o $$copy $$copy.c -lpthread

.PHONY: model model-faults perf

model: perf
	mkdir -p $(MODEL_DIR)
	set -e; for run in $(MODEL_RUNS); do \
	  $(model_build); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$copy > $$copy.log 2>&1 || status=$$?; \
	  echo "$$run:"; \
	  grep -v 'states explored in' $$copy.log | tail -n 6; \
	  if [ $$status -eq 124 ]; then echo "$$run: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$$run: failed"; exit 1; fi; \
	  grep -q 'No error found' $$copy.log || { echo "$$run: no result"; exit 1; }; \
	done

# Every fault run must report an error
model-faults:
	mkdir -p $(MODEL_DIR)
	set -e; for run in $(MODEL_FAULTS); do \
	  $(model_build); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$copy > $$copy.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$run: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  grep -q 'error(s) found' $$copy.log || { echo "$$run: fault not caught"; exit 1; }; \
	  echo "$$run: $$(grep -m1 -E 'Assertion failed|[Ii]nvariant .* failed|[Dd]eadlock' $$copy.log | sed 's/^[[:space:]]*//'), $$(grep -E '^[[:space:]]+[0-9]+ states, ' $$copy.log | sed 's/^[[:space:]]*//')"; \
	done

perf:
	python3 model/perf.py --check
