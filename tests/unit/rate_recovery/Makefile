# =============================================================================
# Makefile : rate recovery unit test
# =============================================================================
# FOUR_STATE_SIM names the team's four-state simulator command (see tools/). It
# must accept --top NAME followed by the source files.

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   := $(ROOT)/build/rrdmrs/unit_rate_recovery
TOP     := cot_rate_recovery_tb
THREADS ?= 2
SEED    ?= 1

SOURCES := $(ROOT)/rtl/cot_rr_schedule.sv \
           $(ROOT)/rtl/cot_rate_recovery.sv \
           $(ROOT)/tests/unit/rate_recovery/cot_rate_recovery_tb.sv

.PHONY: all vectors four-state two-state

all: two-state four-state

vectors:
	mkdir -p $(BUILD)/vectors
	python3 $(ROOT)/tests/unit/rate_recovery/gen_vectors.py --out $(BUILD)/vectors --seed $(SEED)

four-state: vectors
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: no four-state simulator"; exit 1; }
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && $(FOUR_STATE_SIM) --top $(TOP) $(SOURCES) 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/four_state/run.log

two-state: vectors
	mkdir -p $(BUILD)/two_state
	verilator --binary --timing -Wall -Wno-fatal -j $(THREADS) --top-module $(TOP) -Mdir $(BUILD)/two_state/obj \
	  $(SOURCES) > $(BUILD)/two_state/build.log 2>&1 || { cat $(BUILD)/two_state/build.log; exit 1; }
	cd $(BUILD)/two_state && ./obj/V$(TOP) 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/two_state/run.log
