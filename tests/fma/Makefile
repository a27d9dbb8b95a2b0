# FMA lane unit test: make -C tests/fma [COUNT=n] [SEED=n]

MAKEFLAGS += --no-print-directory

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/fma
COUNT ?= 200000
SEED ?= 1
VECTORS ?= $(BUILD)/vectors_$(SEED)_$(COUNT).txt
RTL := $(wildcard $(ROOT)/rtl/orf_fma*.sv)
BENCH := $(ROOT)/tests/fma/orf_fma_tb.sv

.PHONY: test clean

test: $(BUILD)/sim/Vorf_fma_tb $(VECTORS)
	@$(BUILD)/sim/Vorf_fma_tb +vectors=$(VECTORS) +verilator+seed+$(SEED) > $(BUILD)/sim.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(BUILD)/sim.log | grep -v '^$$'; \
	exit $$status

$(BUILD)/vectors_$(SEED)_$(COUNT).txt: $(ROOT)/tests/fma/gen_vectors.py $(ROOT)/tests/fma/fma_model.py
	@mkdir -p $(BUILD)
	@python3 $(ROOT)/tests/fma/gen_vectors.py $@ --count $(COUNT) --seed $(SEED)

$(BUILD)/sim/Vorf_fma_tb: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)/sim
	@verilator --binary --timing -j 4 --top-module orf_fma_tb -Mdir $(BUILD)/sim -o Vorf_fma_tb $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)/sim $(BUILD)/vectors_*.txt $(BUILD)/sim.log $(BUILD)/build.log
