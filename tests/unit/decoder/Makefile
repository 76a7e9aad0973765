# =============================================================================
# Makefile : polar decoder unit test
# =============================================================================
# FOUR_STATE_SIM names the team's four-state simulator command (see tools/). It must
# accept --top NAME followed by the source files and plusargs. The testbench comes
# first in the source list because it carries the timescale.

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   := $(ROOT)/build/dec/unit
HERE    := $(ROOT)/tests/unit/decoder
TOP     := tb_cot_polar_decoder
THREADS ?= 3
SEED    ?= 1

-include $(ROOT)/tools/tools.mk

GENERATOR := $(HERE)/gen_vectors.py
MODEL     := $(ROOT)/model/siaya_model/polar.py

UNITS   := $(ROOT)/rtl/cot_dec_pe.sv \
           $(ROOT)/rtl/cot_dec_schedule.sv \
           $(ROOT)/rtl/cot_dec_bank.sv \
           $(ROOT)/rtl/cot_dec_leaf.sv \
           $(ROOT)/rtl/cot_dec_state.sv \
           $(ROOT)/rtl/cot_dec_select.sv \
           $(ROOT)/rtl/cot_dec_psum.sv \
           $(ROOT)/rtl/cot_dec_interleaver.sv \
           $(ROOT)/rtl/cot_dec_crc.sv \
           $(ROOT)/rtl/cot_polar_decoder.sv \
           $(ROOT)/rtl/cot_regfile_64x64.sv \
           $(ROOT)/rtl/cot_clock_gate.sv

# The clock gate wrapper holds a kit cell, whose model is read where the kit keeps it.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MODELS    := $(ROOT)/models/fakeregfile_64x64.v $(KIT_CELLS)

SOURCES := $(HERE)/tb_cot_polar_decoder.sv $(UNITS) $(MODELS)

VERILATOR_FLAGS := --timescale 1ns/1ps -Wno-SPECIFYIGN

.PHONY: all kit lint two-state four-state clean

all: lint two-state

kit:
	@test -f "$(KIT_CELLS)" || { echo "kit cell models not found: $(KIT_CELLS)"; exit 1; }

# -----------------------------------------------------------------------------
# Lint of the decoder at every list size
# -----------------------------------------------------------------------------
lint: kit
	mkdir -p $(BUILD)/lint
	for size in 2 3 4; do \
	  verilator --lint-only -Wall $(VERILATOR_FLAGS) -GLIST_SIZE=$$size --top-module cot_polar_decoder \
	    $(HERE)/lint.vlt $(UNITS) $(MODELS) || exit 1; \
	done 2>&1 | tee $(BUILD)/lint/lint.log; test $${PIPESTATUS[0]} -eq 0

two-state: $(BUILD)/l4/run.log $(BUILD)/l2/run.log $(BUILD)/l3/run.log

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
$(BUILD)/vectors_l%.hex: $(GENERATOR) $(MODEL)
	mkdir -p $(BUILD)
	PYTHONDONTWRITEBYTECODE=1 python3 $(GENERATOR) --list-size $* --seed $(SEED) --out $@.tmp
	mv $@.tmp $@

$(BUILD)/vectors_short.hex: $(GENERATOR) $(MODEL)
	mkdir -p $(BUILD)
	PYTHONDONTWRITEBYTECODE=1 python3 $(GENERATOR) --list-size 4 --seed $(SEED) --set short --out $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Two-state runs, one per list size
# -----------------------------------------------------------------------------
$(BUILD)/l%/sim: $(SOURCES) | kit
	mkdir -p $(BUILD)/l$*
	verilator --binary --timing -j $(THREADS) $(VERILATOR_FLAGS) -GLIST_SIZE=$* --top-module $(TOP) \
	  -Mdir $(BUILD)/l$*/obj -o ../sim $(SOURCES) > $(BUILD)/l$*/build.log 2>&1 \
	  || { cat $(BUILD)/l$*/build.log; exit 1; }

$(BUILD)/l%/run.log: $(BUILD)/l%/sim $(BUILD)/vectors_l%.hex
	cd $(BUILD)/l$* && ./sim +vectors=$(BUILD)/vectors_l$*.hex 2>&1 | tee run.log.tmp; test $${PIPESTATUS[0]} -eq 0
	grep -q '^decoder: [0-9]* passed, 0 failed$$' $(BUILD)/l$*/run.log.tmp
	mv $(BUILD)/l$*/run.log.tmp $@

# -----------------------------------------------------------------------------
# Four-state run on the short set
# -----------------------------------------------------------------------------
four-state: $(BUILD)/vectors_short.hex | kit
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: no four-state simulator"; exit 1; }
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && $(FOUR_STATE_SIM) --top $(TOP) $(SOURCES) +vectors=$(BUILD)/vectors_short.hex 2>&1 \
	  | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^decoder: [0-9]* passed, 0 failed$$' $(BUILD)/four_state/run.log

clean:
	rm -rf $(BUILD)
