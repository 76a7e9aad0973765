# ===========================================================================
# Makefile : memory wrapper and macro model test
# ===========================================================================
# FOUR_STATE_SIM names the team's four-state simulator command (see tools/). It must
# accept --top NAME followed by the source files.

SHELL  := /bin/bash
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD  := $(ROOT)/build/top/unit_macros
TOP    := cot_macros_tb
JOBS   ?= 2

-include $(ROOT)/tools/tools.mk

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The clock gate wrapper holds a kit cell, whose model is read where the kit keeps it.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

MODELS ?= $(ROOT)/models/fakeram_256x64.v \
          $(ROOT)/models/fakeram7_256x32.v \
          $(ROOT)/models/fakeram7_128x64.v \
          $(ROOT)/models/fakeregfile_64x64.v

GATE    := $(ROOT)/rtl/cot_clock_gate.sv
REGFILE := $(ROOT)/rtl/cot_regfile_64x64.sv

# The testbench comes first because it carries the timescale.
SOURCES := $(ROOT)/tests/unit/macros/cot_macros_tb.sv \
           $(ROOT)/rtl/cot_sram_256x64.sv \
           $(ROOT)/rtl/cot_sram_256x32.sv \
           $(ROOT)/rtl/cot_sram_128x64.sv \
           $(REGFILE) \
           $(GATE) \
           $(MODELS) \
           $(KIT_CELLS)

VERILATOR_FLAGS := --timescale 1ns/1ps -Wno-SPECIFYIGN

.PHONY: all kit four-state two-state cascade spoiled

all: four-state two-state cascade spoiled

kit:
	@test -f "$(KIT_CELLS)" || { echo "kit cell models not found: $(KIT_CELLS)"; exit 1; }

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# $(call two_state_build,FOLDER,SOURCES), then $(call four_state_run,FOLDER,SOURCES) or
# $(call two_state_run,FOLDER), each one shell command that leaves run.log in FOLDER.
two_state_build = verilator --binary --timing -j $(JOBS) $(VERILATOR_FLAGS) --top-module $(TOP) \
                    -Mdir $(1)/obj $(2) > $(1)/build.log 2>&1 || { cat $(1)/build.log; exit 1; }
two_state_run   = cd $(1) && ./obj/V$(TOP) 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
four_state_run  = cd $(1) && $(FOUR_STATE_SIM) --top $(TOP) $(2) 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0

four-state: kit
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: no four-state simulator"; exit 1; }
	mkdir -p $(BUILD)/four_state
	$(call four_state_run,$(BUILD)/four_state,$(SOURCES))
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/four_state/run.log

# The gated wrappers on the core clock against release 1.1's wrappers behind a unit
# gate, over random accesses, closed unit gates, resets and scan stretches
CASCADE_SOURCES := $(ROOT)/tests/unit/macros/cot_cascade_tb.sv \
                   $(ROOT)/tests/unit/macros/cot_cascade_reference.sv \
                   $(filter-out $(ROOT)/tests/unit/macros/cot_macros_tb.sv,$(SOURCES))

cascade: kit
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: no four-state simulator"; exit 1; }
	mkdir -p $(BUILD)/cascade
	cd $(BUILD)/cascade && $(FOUR_STATE_SIM) --top cot_cascade_tb $(CASCADE_SOURCES) 2>&1 | tee run.log; \
	    test $${PIPESTATUS[0]} -eq 0
	grep -q '^CASCADE PASS' $(BUILD)/cascade/run.log

two-state: kit
	mkdir -p $(BUILD)/two_state
	$(call two_state_build,$(BUILD)/two_state,$(SOURCES))
	$(call two_state_run,$(BUILD)/two_state)
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/two_state/run.log

# ---------------------------------------------------------------------------
# Spoiled gates
# ---------------------------------------------------------------------------
# Each copy carries one fault, and the run must fail on every check named for it:
#   ungated         gate enable tied high, as in release 1.1
#   delayed         gate enable a cycle late
#   latchless       AND gate in place of the latch
#   no_test_enable  test enable tied low
#   through_gated   register file write-through on the gated clock
#   nba_clock       macro clock through a non-blocking assignment, in step with the
#                   flip-flops that feed the macro
SPOILED     ?= $(BUILD)/spoiled
SPOILED_SIM ?= four_state

spoil_ungated        = sed "s/\.ENA *(enable)/.ENA  (1'b1)/" $(GATE)
spoil_delayed        = sed -e "s/\.ENA *(enable)/.ENA  (enable_delayed)/" \
                         -e "/^  ICGx1_ASAP7_75t_R/i\  logic enable_delayed;\n\n  always @(posedge clk) enable_delayed <= enable;\n" $(GATE)
spoil_latchless      = sed "/ICGx1_ASAP7_75t_R/,/);/c\  assign gated_clk = clk \& (enable | test_enable);" $(GATE)
spoil_no_test_enable = sed "s/\.SE *(test_enable)/.SE   (1'b0)/" $(GATE)
spoil_through_gated  = sed "s/always_ff @(posedge clk)/always_ff @(posedge macro_clk)/" $(REGFILE)
spoil_nba_clock      = sed -e "s/\.GCLK *(gated_clk)/.GCLK (cell_clk)/" \
                         -e "/^  ICGx1_ASAP7_75t_R/i\  logic cell_clk;\n\n  always @(cell_clk) gated_clk <= cell_clk;\n" \
                         -e "s/output gated_clk/output logic gated_clk/" $(GATE)

WRAPPER_NAMES := softbit map sfc regfile

expect_ungated        = $(foreach name,$(WRAPPER_NAMES),"$(name): clock edges only in the enabled cycles" \
                          "$(name): clock edges with inputs from flip-flops" \
                          "$(name): gate follows the enable from the first edge" \
                          "$(name): enable changes in the high phase" "$(name): clock edges over the whole run")
expect_delayed        = $(foreach name,$(WRAPPER_NAMES),"$(name): read data over a random pattern" \
                          "$(name): first read after an idle stretch" "$(name): read data held through" \
                          "$(name): write then read of one word" "$(name): reads during and after scan shift") \
                        "regfile: write-through on a collision" "regfile: reads on either side of a reset"
expect_latchless      = $(foreach name,$(WRAPPER_NAMES),"$(name): enable changes in the high phase")
expect_no_test_enable = $(foreach name,$(WRAPPER_NAMES),"$(name): test enable opens the gate")
expect_through_gated  = "regfile: reset in a read burst clears the write-through"
expect_nba_clock      = $(foreach name,$(WRAPPER_NAMES),"$(name): read data with inputs from flip-flops")

# $(call spoiled_run,SPOIL,FILE REPLACED)
define spoiled_run
	rm -rf $(SPOILED)/$(1) && mkdir -p $(SPOILED)/$(1)
	$(spoil_$(1)) > $(SPOILED)/$(1)/$(notdir $(2))
	! cmp -s $(2) $(SPOILED)/$(1)/$(notdir $(2))
	$(if $(filter two_state,$(SPOILED_SIM)),$(call two_state_build,$(SPOILED)/$(1),$(call spoiled_sources,$(1),$(2))))
	! { $(call $(SPOILED_SIM)_run,$(SPOILED)/$(1),$(call spoiled_sources,$(1),$(2))); } > /dev/null
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(SPOILED)/$(1)/run.log
	@for check in $(expect_$(1)); do \
	  grep -q "^FAIL $$check" $(SPOILED)/$(1)/run.log || { echo "spoiled $(1): no failure of '$$check'"; exit 1; }; \
	done
	@echo "spoiled $(1): $$(grep -c '^FAIL' $(SPOILED)/$(1)/run.log) checks failed, the expected ones among them"
endef

spoiled_sources = $(patsubst $(2),$(SPOILED)/$(1)/$(notdir $(2)),$(SOURCES))

spoiled: kit
	@test "$(SPOILED_SIM)" = two_state || test -n "$(FOUR_STATE_SIM)" \
	  || { echo "FOUR_STATE_SIM is not set: no four-state simulator"; exit 1; }
	$(call spoiled_run,ungated,$(GATE))
	$(call spoiled_run,delayed,$(GATE))
	$(call spoiled_run,latchless,$(GATE))
	$(call spoiled_run,no_test_enable,$(GATE))
	$(call spoiled_run,through_gated,$(REGFILE))
	$(call spoiled_run,nba_clock,$(GATE))
