# ===========================================================================
# Makefile : map engine, egress and timebase unit test
# ===========================================================================
# The four-state simulator command comes from tools/tools.mk as FOUR_STATE_SIM, or from
# the command line. It must accept --top NAME followed by the source files.

SHELL  := /bin/bash
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD  := $(ROOT)/build/map
TOP    := cot_map_tb
JOBS   ?= 2

-include $(ROOT)/tools/tools.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The clock gate wrapper holds a kit cell, whose model is read where the kit keeps it.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

UNITS   := $(ROOT)/rtl/cot_timebase.sv \
           $(ROOT)/rtl/cot_egress.sv \
           $(ROOT)/rtl/cot_map_slot_format.sv \
           $(ROOT)/rtl/cot_map_dci.sv \
           $(ROOT)/rtl/cot_map_occasions.sv \
           $(ROOT)/rtl/cot_map_sequencer.sv \
           $(ROOT)/rtl/cot_map_engine.sv

WRAPPERS := $(ROOT)/rtl/cot_sram_256x32.sv \
            $(ROOT)/rtl/cot_sram_128x64.sv \
            $(ROOT)/rtl/cot_clock_gate.sv \
            $(ROOT)/models/fakeram7_256x32.v \
            $(ROOT)/models/fakeram7_128x64.v \
            $(KIT_CELLS)

SOURCES := $(UNITS) $(WRAPPERS) $(ROOT)/tests/unit/map/cot_map_tb.sv

VERILATOR_FLAGS := --timescale 1ns/1ps -Wno-SPECIFYIGN

.PHONY: all lint two-state four-state kit

all: lint two-state four-state

kit:
	@test -f "$(KIT_CELLS)" || { echo "kit cell models not found: $(KIT_CELLS)"; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
lint: kit
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall $(VERILATOR_FLAGS) --top-module cot_map_engine \
	  $(ROOT)/tests/unit/map/lint.vlt $(UNITS) $(WRAPPERS) 2>&1 | tee $(BUILD)/lint/lint.log; test $${PIPESTATUS[0]} -eq 0
	verilator --lint-only -Wall $(VERILATOR_FLAGS) --top-module cot_egress $(ROOT)/rtl/cot_egress.sv
	verilator --lint-only -Wall $(VERILATOR_FLAGS) --top-module cot_timebase $(ROOT)/rtl/cot_timebase.sv

two-state: kit
	mkdir -p $(BUILD)/two_state
	verilator --binary --timing -j $(JOBS) $(VERILATOR_FLAGS) --x-initial unique --x-assign unique \
	  --top-module $(TOP) -Mdir $(BUILD)/two_state/obj $(SOURCES) > $(BUILD)/two_state/build.log 2>&1 \
	  || { cat $(BUILD)/two_state/build.log; exit 1; }
	cd $(BUILD)/two_state && ./obj/V$(TOP) +verilator+rand+reset+2 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/two_state/run.log

four-state: kit
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: no four-state simulator"; exit 1; }
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && $(FOUR_STATE_SIM) --top $(TOP) $(SOURCES) 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/four_state/run.log
