# =============================================================================
# Makefile : interleaver unit test
# =============================================================================
# Lint of the unit, then a two-state run against the vectors of the reference model.
# A bad copy of the vectors, with one CRC term changed, must fail.

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   := $(ROOT)/build/unit/interleaver
HERE    := $(ROOT)/tests/unit/interleaver
TOP     := tb_cot_dec_interleaver
THREADS ?= 2
SEED    ?= 1

SOURCES := $(HERE)/tb_cot_dec_interleaver.sv $(ROOT)/rtl/cot_dec_interleaver.sv

.PHONY: all lint run spoiled clean

all: lint run spoiled

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module cot_dec_interleaver $(ROOT)/rtl/cot_dec_interleaver.sv

$(BUILD)/vectors.txt: $(HERE)/gen_vectors.py $(ROOT)/model/siaya_model/polar.py
	mkdir -p $(BUILD)
	PYTHONDONTWRITEBYTECODE=1 python3 $(HERE)/gen_vectors.py --seed $(SEED) --out $@.tmp
	mv $@.tmp $@

$(BUILD)/sim: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(THREADS) --top-module $(TOP) -Mdir $(BUILD)/obj -o ../sim \
	  $(SOURCES) > $(BUILD)/build.log 2>&1 || { cat $(BUILD)/build.log; exit 1; }

run: $(BUILD)/sim $(BUILD)/vectors.txt
	cd $(BUILD) && ./sim +vectors=$(BUILD)/vectors.txt 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^interleaver: 0 failed$$' $(BUILD)/run.log

# The first CRC term of k = 100 changed by one bit: the bench must fail.
spoiled: $(BUILD)/sim $(BUILD)/vectors.txt
	python3 $(HERE)/spoil_vectors.py $(BUILD)/vectors.txt $(BUILD)/spoiled.txt
	cd $(BUILD) && ! ./sim +vectors=$(BUILD)/spoiled.txt > spoiled.log 2>&1
	grep -q '^FAIL k 100 step 0 .*term' $(BUILD)/spoiled.log
	@echo "spoiled vectors failed as they must"

clean:
	rm -rf $(BUILD)
