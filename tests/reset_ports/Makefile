# ===========================================================================
# Makefile : ready outputs across a reset, top-level test
# ===========================================================================

SHELL  := /bin/bash
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD  := $(ROOT)/build/reset_ports
RTL    := $(ROOT)/rtl
TOP    := reset_ports_tb
JOBS   ?= 2

-include $(ROOT)/tools/tools.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Design files come from design.json, with rtl/ taken from RTL, so that another copy
# of the logic can be run. The macros' models and the kit's clock gate cell follow.
KIT_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')
SOURCES      := $(patsubst rtl/%,$(RTL)/%,$(DESIGN_FILES)) \
                $(sort $(wildcard $(ROOT)/models/*.v)) \
                $(KIT_CELLS) \
                $(ROOT)/tests/reset_ports/reset_ports_tb.sv

VERILATOR_FLAGS := --timescale 1ns/1ps -Wno-fatal

.PHONY: all two-state four-state kit

all: two-state four-state

kit:
	@test -f "$(KIT_CELLS)" || { echo "kit cell models not found: $(KIT_CELLS)"; exit 1; }
	@test -n "$(DESIGN_FILES)" || { echo "no design file in $(ROOT)/design.json"; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
two-state: kit
	mkdir -p $(BUILD)/two_state
	verilator --binary --timing -j $(JOBS) $(VERILATOR_FLAGS) --x-initial unique --x-assign unique \
	  --top-module $(TOP) -Mdir $(BUILD)/two_state/obj $(SOURCES) > $(BUILD)/two_state/build.log 2>&1 \
	  || { tail -20 $(BUILD)/two_state/build.log; exit 1; }
	cd $(BUILD)/two_state && timeout 300 ./obj/V$(TOP) +verilator+rand+reset+2 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/two_state/run.log

four-state: kit
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: no four-state simulator"; exit 1; }
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && timeout 600 $(FOUR_STATE_SIM) --top $(TOP) $(SOURCES) 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/four_state/run.log
