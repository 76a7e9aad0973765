# =============================================================================
# Makefile : DMRS search and Gold sequence unit tests
# =============================================================================
# FOUR_STATE_SIM names the team's four-state simulator command (see tools/). It
# must accept --top NAME followed by the source files.

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   := $(ROOT)/build/rrdmrs/unit_dmrs
THREADS ?= 2
SEED    ?= 1
BENCHES := cot_dmrs_gold_tb cot_dmrs_search_tb

RTL := $(ROOT)/rtl/cot_dmrs_cinit.sv \
       $(ROOT)/rtl/cot_dmrs_gold.sv \
       $(ROOT)/rtl/cot_dmrs_ring.sv \
       $(ROOT)/rtl/cot_dmrs_energy.sv \
       $(ROOT)/rtl/cot_dmrs_search.sv

.PHONY: all vectors four-state two-state

all: two-state four-state

vectors:
	mkdir -p $(BUILD)/vectors
	python3 $(ROOT)/tests/unit/dmrs/gen_vectors.py --out $(BUILD)/vectors --seed $(SEED)

four-state: vectors
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: no four-state simulator"; exit 1; }
	@for top in $(BENCHES); do \
	  mkdir -p $(BUILD)/four_state/$$top && cd $(BUILD)/four_state/$$top || exit 1; \
	  ln -sfn $(BUILD)/vectors ../vectors; \
	  $(FOUR_STATE_SIM) --top $$top $(RTL) $(ROOT)/tests/unit/dmrs/$$top.sv 2>&1 | tee run.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  grep -q '^[0-9]* passed, 0 failed$$' run.log || exit 1; \
	done

two-state: vectors
	@for top in $(BENCHES); do \
	  mkdir -p $(BUILD)/two_state/$$top && cd $(BUILD)/two_state/$$top || exit 1; \
	  ln -sfn $(BUILD)/vectors ../vectors; \
	  verilator --binary --timing -Wall -Wno-fatal -j $(THREADS) --top-module $$top -Mdir obj \
	    $(RTL) $(ROOT)/tests/unit/dmrs/$$top.sv > build.log 2>&1 || { cat build.log; exit 1; }; \
	  ./obj/V$$top 2>&1 | tee run.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  grep -q '^[0-9]* passed, 0 failed$$' run.log || exit 1; \
	done
