# ===========================================================================
# Makefile : memory wrapper and macro model test
# ===========================================================================
# FOUR_STATE_SIM names the team's four-state simulator command (see tools/). It must
# accept --top NAME followed by the source files.

SHELL  := /bin/bash
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD  := $(ROOT)/build/top/unit_macros
TOP    := cot_macros_tb

MODELS ?= $(ROOT)/models/fakeram_256x64.v \
          $(ROOT)/models/fakeram7_256x32.v \
          $(ROOT)/models/fakeram7_128x64.v \
          $(ROOT)/models/fakeregfile_64x64.v

SOURCES := $(ROOT)/rtl/cot_sram_256x64.sv \
           $(ROOT)/rtl/cot_sram_256x32.sv \
           $(ROOT)/rtl/cot_sram_128x64.sv \
           $(ROOT)/rtl/cot_regfile_64x64.sv \
           $(MODELS) \
           $(ROOT)/tests/unit/macros/cot_macros_tb.sv

.PHONY: all four-state two-state

all: four-state two-state

four-state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: no four-state simulator"; exit 1; }
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && $(FOUR_STATE_SIM) --top $(TOP) $(SOURCES) 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/four_state/run.log

two-state:
	mkdir -p $(BUILD)/two_state
	verilator --binary --timing -j 2 --top-module $(TOP) -Mdir $(BUILD)/two_state/obj $(SOURCES) > $(BUILD)/two_state/build.log 2>&1 \
	  || { cat $(BUILD)/two_state/build.log; exit 1; }
	cd $(BUILD)/two_state && ./obj/V$(TOP) 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/two_state/run.log
