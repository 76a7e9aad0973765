# =============================================================================
# checks.mk : own short checks on poppy and laypnr
# =============================================================================
# Run from the project's root, from the top Makefile or alone (make -f tools/checks.mk).

ifndef DESIGN_TOP
include flow/config.mk
endif

.PHONY: checks checks-spoiled reset-x reset-x-spoiled scan-shift scan-shift-spoiled \
        database-checks database-checks-spoiled CHECK_FORCE

checks:         reset-x scan-shift database-checks
checks-spoiled: reset-x-spoiled scan-shift-spoiled database-checks-spoiled

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------
CHECK_THREADS       ?= 3
CHECK_SIM            = timeout 900 poppy sim --seed 1 -nospecify --threads $(CHECK_THREADS)
CHECK_PNR            = timeout 1200 laypnr -exit -no_splash -threads $(CHECK_THREADS)
CHECK_MAKE           = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

CHECKS_DIR          := build/checks
CELL_MODEL_DIR      := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS     := $(foreach model,$(wildcard $(CELL_MODEL_DIR)/*_RVT_*.v),-v $(model))
MACRO_MODELS        := $(sort $(wildcard models/*.v))
CHECK_RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_RTL_DIR       ?= rtl
CHECK_LEFS           = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# Netlists and database under check, and a SPEF a corner once the design is routed
CHECK_SYNTH_NETLIST ?= build/flow/synth/$(DESIGN_TOP).v
CHECK_SCAN_NETLIST  ?= build/flow/place/placed.v
CHECK_DB            ?= build/flow/place/placed.odb
CHECK_SPEF_slow     ?=
CHECK_SPEF_typical  ?=
CHECK_SPEF_fast     ?=
CHECK_CLOCKS        ?=
CHECK_OUTLINE       ?=

# Corners, modes and the Liberty of each corner
CHECK_CORNERS       := slow typical fast
CHECK_MODES         := func func-1ghz shift
CHECK_SDC_func      := $(GRADE_SDC_900MHZ)
CHECK_SDC_func-1ghz := $(GRADE_SDC_1GHZ)
CHECK_SDC_shift     := $(SDC_SHIFT)
CORNER_TAG_slow     := SS
CORNER_TAG_typical  := TT
CORNER_TAG_fast     := FF
corner_libs          = $(foreach vt,LVT RVT SLVT, \
                         $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(CORNER_TAG_$(1))_nldm_211120.lib.gz \
                         $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(CORNER_TAG_$(1))_nldm_220122.lib.gz \
                         $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(CORNER_TAG_$(1))_nldm_211120.lib.gz \
                         $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(CORNER_TAG_$(1))_nldm_220123.lib \
                         $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(CORNER_TAG_$(1))_nldm_211120.lib.gz) \
                       $(MACRO_LIB_FILES)

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
RESET_X_DIR         := $(CHECKS_DIR)/reset_x
RESET_X_BENCH       := tests/reset_x/reset_x_gate_watch.sv tests/reset_x/reset_x_tb.sv
RESET_X_SPOILED     := $(RESET_X_DIR)/spoiled_source/siaya_cot.sv

# $(call reset_x_run,NAME,DESIGN SOURCES)
define reset_x_run
	@rm -rf $(RESET_X_DIR)/$(1) && mkdir -p $(RESET_X_DIR)/$(1)
	python3 scripts/cell_models.py --kit $(CELL_MODEL_DIR) --output $(RESET_X_DIR)/$(1)/cells.v \
	    --gate-watch reset_x_gate_watch --gate-binds $(RESET_X_DIR)/$(1)/binds.sv $(2)
	@printf '%s\n' $(2) $(MACRO_MODELS) $(KIT_CELL_MODELS) $(RESET_X_DIR)/$(1)/cells.v $(RESET_X_BENCH) \
	    $(RESET_X_DIR)/$(1)/binds.sv > $(RESET_X_DIR)/$(1)/files.f
	$(CHECK_SIM) -f $(RESET_X_DIR)/$(1)/files.f --top reset_x_tb > $(RESET_X_DIR)/$(1)/sim.log 2>&1 \
	    || { grep -v warning $(RESET_X_DIR)/$(1)/sim.log | tail -12; echo "reset-x $(1): RESET_X FAIL"; exit 1; }
	grep "^RESET_X PASS" $(RESET_X_DIR)/$(1)/sim.log | sed 's/^/reset-x $(1): /' | grep PASS \
	    || { echo "reset-x $(1): RESET_X FAIL, no verdict in $(RESET_X_DIR)/$(1)/sim.log"; exit 1; }
endef

reset-x:
	$(call reset_x_run,rtl,$(CHECK_RTL_FILES))
	$(call reset_x_run,netlist,$(CHECK_SYNTH_NETLIST))

# The decoder's clock gate loses the reset term of its enable, and the soft-bit buffers'
# gates get an unknown enable.
RESET_X_SPOILED_SRAM := $(RESET_X_DIR)/spoiled_source/cot_sram_256x64.sv

reset-x-spoiled:
	mkdir -p $(dir $(RESET_X_SPOILED))
	sed '/u_gate_decoder (/,/);/ s/(rst | /(/' $(CHECK_RTL_DIR)/siaya_cot.sv > $(RESET_X_SPOILED)
	! cmp -s $(CHECK_RTL_DIR)/siaya_cot.sv $(RESET_X_SPOILED)
	! $(CHECK_MAKE) reset-x-spoiled-run
	grep -q "u_gate_decoder.* not open in reset" $(RESET_X_DIR)/spoiled/sim.log
	@echo "reset-x spoiled: failed as it must, on the decoder's clock gate"
	sed 's/\.enable      (unit_enable & ce),/.enable      (1'"'"'bx),/' $(CHECK_RTL_DIR)/cot_sram_256x64.sv > $(RESET_X_SPOILED_SRAM)
	! cmp -s $(CHECK_RTL_DIR)/cot_sram_256x64.sv $(RESET_X_SPOILED_SRAM)
	! $(CHECK_MAKE) reset-x-spoiled-sram-run
	grep -q "SRAM clock gate .*u_buffer_a.u_clock_gate.* unknown in reset" $(RESET_X_DIR)/spoiled_sram/sim.log
	@echo "reset-x spoiled: failed as it must, on the soft-bit buffers' clock gates"

.PHONY: reset-x-spoiled-run reset-x-spoiled-sram-run
reset-x-spoiled-run:
	$(call reset_x_run,spoiled,$(patsubst $(CHECK_RTL_DIR)/siaya_cot.sv,$(RESET_X_SPOILED),$(CHECK_RTL_FILES)))

reset-x-spoiled-sram-run:
	$(call reset_x_run,spoiled_sram,$(patsubst $(CHECK_RTL_DIR)/cot_sram_256x64.sv,$(RESET_X_SPOILED_SRAM),$(CHECK_RTL_FILES)))

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
SCAN_DIR            := $(CHECKS_DIR)/scan

# $(call scan_trace,NETLIST,FOLDER)
define scan_trace
	python3 scripts/scan_chains.py $(1) --lef $(CHECK_LEFS) --chains $(SCAN_CHAINS) \
	    --table $(2)/chains.txt --plusargs $(2)/chains.args > $(2)/trace.log 2>&1 \
	    || { cat $(2)/trace.log; exit 1; }
	cat $(2)/trace.log
endef

# $(call scan_shift,NETLIST,FOLDER,CHAIN PLUSARGS)
define scan_shift
	python3 scripts/cell_models.py --kit $(CELL_MODEL_DIR) --output $(2)/cells.v $(1)
	@printf '%s\n' $(1) $(MACRO_MODELS) $(KIT_CELL_MODELS) $(2)/cells.v tests/scan/scan_shift_tb.sv \
	    > $(2)/files.f
	$(CHECK_SIM) -f $(2)/files.f -f $(3) --top scan_shift_tb > $(2)/sim.log 2>&1 \
	    || { grep -v warning $(2)/sim.log | tail -14; exit 1; }
	grep -v warning $(2)/sim.log | sed -n '/^chain /,/^SCAN_SHIFT/p' | grep -B20 "^SCAN_SHIFT PASS" \
	    || { echo "SCAN_SHIFT FAIL, no verdict in $(2)/sim.log"; exit 1; }
endef

scan-shift:
	rm -rf $(SCAN_DIR)/stitched && mkdir -p $(SCAN_DIR)/stitched
	$(call scan_trace,$(CHECK_SCAN_NETLIST),$(SCAN_DIR)/stitched)
	$(call scan_shift,$(CHECK_SCAN_NETLIST),$(SCAN_DIR)/stitched,$(SCAN_DIR)/stitched/chains.args)

# One copy with an SI tied low and one with two SI connections swapped. Each must fail
# the trace, and the shift with the chains of the good netlist.
define scan_spoiled
	rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	python3 scripts/spoil_scan.py $(CHECK_SCAN_NETLIST) $(SCAN_DIR)/$(1)/netlist.v --spoil $(1)
	! $(CHECK_MAKE) scan-spoiled-trace SCAN_SPOIL=$(1)
	grep "^SCAN_CHAINS FAIL" $(SCAN_DIR)/$(1)/trace.log
	! $(CHECK_MAKE) scan-spoiled-shift SCAN_SPOIL=$(1)
	grep "SCAN_SHIFT FAIL" $(SCAN_DIR)/$(1)/sim.log
	@echo "scan-shift spoiled ($(1)): failed as it must"
endef

scan-shift-spoiled: scan-shift
	$(call scan_spoiled,cut)
	$(call scan_spoiled,swap)

.PHONY: scan-spoiled-trace scan-spoiled-shift
scan-spoiled-trace:
	$(call scan_trace,$(SCAN_DIR)/$(SCAN_SPOIL)/netlist.v,$(SCAN_DIR)/$(SCAN_SPOIL))

scan-spoiled-shift:
	$(call scan_shift,$(SCAN_DIR)/$(SCAN_SPOIL)/netlist.v,$(SCAN_DIR)/$(SCAN_SPOIL),$(SCAN_DIR)/stitched/chains.args)

# -----------------------------------------------------------------------------
# Database figures
# -----------------------------------------------------------------------------
DATABASE_DIR        := $(CHECKS_DIR)/database
# The spare check judges the base's provision; a layout that has used spares leaves it out.
SPARE_RUNS          ?= spares
DESIGN_RUNS         := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(corner)_$(mode))) structure \
                       $(SPARE_RUNS)
run_corner           = $(word 1,$(subst _, ,$*))
run_mode             = $(word 2,$(subst _, ,$*))

# $(call timing_run,DATABASE,REPORT,CORNER,MODE,SDC,CLOCKS),
# $(call structure_run,DATABASE,REPORT,OUTLINE) and $(call spares_run,DATABASE,REPORT).
# The exit status is kept beside the report, so that a crash still counts when the runs
# are gathered.
define timing_run
	@rm -f $(2) $(basename $(2)).status
	@echo "check_timing.tcl at $(3) $(4) on $(1)"
	@status=0; CHECK_DB=$(1) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(call corner_libs,$(3))" \
	    CHECK_CORNER=$(3) CHECK_MODE=$(4) CHECK_SDC=$(5) CHECK_SPEF=$(CHECK_SPEF_$(3)) CHECK_CLOCKS=$(6) \
	    CHECK_REPORT=$(2) $(CHECK_PNR) scripts/check_timing.tcl > $(basename $(2)).log 2>&1 || status=$$?; \
	    echo $$status > $(basename $(2)).status
endef

define structure_run
	@rm -f $(2) $(basename $(2)).status
	@echo "check_structure.tcl on $(1)"
	@status=0; CHECK_DB=$(1) CHECK_LEFS="$(CHECK_LEFS)" CHECK_OUTLINE="$(3)" CHECK_REPORT=$(2) \
	    $(CHECK_PNR) scripts/check_structure.tcl > $(basename $(2)).log 2>&1 || status=$$?; \
	    echo $$status > $(basename $(2)).status
endef

# Spare cells are told by function from the slow corner's Liberty.
define spares_run
	@rm -f $(2) $(basename $(2)).status
	@echo "check_spares.tcl on $(1)"
	@status=0; CHECK_DB=$(1) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(call corner_libs,slow)" CHECK_REPORT=$(2) \
	    $(CHECK_PNR) scripts/check_spares.tcl > $(basename $(2)).log 2>&1 || status=$$?; \
	    echo $$status > $(basename $(2)).status
endef

database-checks: $(foreach run,$(DESIGN_RUNS),$(DATABASE_DIR)/design/$(run).status)
	python3 scripts/database_summary.py --output $(DATABASE_DIR)/design/summary.rpt \
	    $(foreach run,$(DESIGN_RUNS),$(DATABASE_DIR)/design/$(run).rpt)

$(DATABASE_DIR)/design/structure.status: CHECK_FORCE
	@mkdir -p $(@D)
	$(call structure_run,$(CHECK_DB),$(@D)/structure.rpt,$(CHECK_OUTLINE))

$(DATABASE_DIR)/design/spares.status: CHECK_FORCE
	@mkdir -p $(@D)
	$(call spares_run,$(CHECK_DB),$(@D)/spares.rpt)

$(DATABASE_DIR)/design/%.status: CHECK_FORCE
	@mkdir -p $(@D)
	$(call timing_run,$(CHECK_DB),$(@D)/$*.rpt,$(run_corner),$(run_mode),$(CHECK_SDC_$(run_mode)),$(CHECK_CLOCKS))

# Spoiled inputs, each of which must fail its check:
#   leaf_loop    SDC copy with a 700 ps period and 150 ps of hold uncertainty
#   clock_slew   the same copy with a clock path limit of 20 ps, clocks propagated
#   clock_tree   SDC copy without its clock, which stops the run
#   utilization  a frozen outline that is not the core
#   slvt_share   database copy with every cell turned SLVT
#   hold_cells   the same copy with a thousand hold cells added
#   spares       database copy without the spare cluster nearest the middle of the core,
#                and with one spare input off its tie net
SPOILED_DIR         := $(DATABASE_DIR)/spoiled
SPOILED_DB          := $(SPOILED_DIR)/slvt$(suffix $(CHECK_DB))
SPOILED_SPARES_DB   := $(SPOILED_DIR)/spares$(suffix $(CHECK_DB))
SPOILED_OUTLINE     := 0.0 0.0 100.0 100.0

database-checks-spoiled:
	rm -rf $(SPOILED_DIR) && mkdir -p $(SPOILED_DIR)
	sed -e 's/-period 1111/-period 700/' -e 's/-hold  8 /-hold  150 /' $(CHECK_SDC_func) > $(SPOILED_DIR)/tight.sdc
	echo 'set_max_transition -clock_path 20 [get_clocks clk_core]' >> $(SPOILED_DIR)/tight.sdc
	sed '/^create_clock/d' $(CHECK_SDC_func) > $(SPOILED_DIR)/no_clock.sdc
	CHECK_DB=$(CHECK_DB) CHECK_LEFS="$(CHECK_LEFS)" SPOILED_DB=$(SPOILED_DB) $(CHECK_PNR) \
	    scripts/spoil_database.tcl > $(SPOILED_DIR)/spoil.log 2>&1 || { tail -5 $(SPOILED_DIR)/spoil.log; exit 1; }
	$(call timing_run,$(CHECK_DB),$(SPOILED_DIR)/slow_func.rpt,slow,func,$(SPOILED_DIR)/tight.sdc,propagated)
	$(call timing_run,$(CHECK_DB),$(SPOILED_DIR)/fast_func.rpt,fast,func,$(SPOILED_DIR)/no_clock.sdc,)
	$(call structure_run,$(SPOILED_DB),$(SPOILED_DIR)/structure.rpt,$(SPOILED_OUTLINE))
	CHECK_DB=$(CHECK_DB) CHECK_LEFS="$(CHECK_LEFS)" SPOILED_DB=$(SPOILED_SPARES_DB) $(CHECK_PNR) \
	    scripts/spoil_spares.tcl > $(SPOILED_DIR)/spoil_spares.log 2>&1 \
	    || { tail -5 $(SPOILED_DIR)/spoil_spares.log; exit 1; }
	$(call spares_run,$(SPOILED_SPARES_DB),$(SPOILED_DIR)/spares.rpt)
	! python3 scripts/database_summary.py --output $(SPOILED_DIR)/summary.rpt \
	    $(SPOILED_DIR)/slow_func.rpt $(SPOILED_DIR)/fast_func.rpt $(SPOILED_DIR)/structure.rpt \
	    $(SPOILED_DIR)/spares.rpt
	grep -q "^LEAF_LOOP FAIL"                  $(SPOILED_DIR)/summary.rpt
	grep -q "^CLOCK_SLEW FAIL"                 $(SPOILED_DIR)/summary.rpt
	grep -q "^RUN FAIL: fast_func: no report"  $(SPOILED_DIR)/summary.rpt
	grep -q "^UTILIZATION FAIL"                $(SPOILED_DIR)/summary.rpt
	grep -q "^SLVT_SHARE FAIL"                 $(SPOILED_DIR)/summary.rpt
	grep -q "^HOLD_CELLS FAIL"                 $(SPOILED_DIR)/summary.rpt
	grep -q "^SPARE_DISTANCE FAIL"             $(SPOILED_DIR)/summary.rpt
	grep -q "^SPARE_INPUTS FAIL"               $(SPOILED_DIR)/summary.rpt
	@echo "database-checks spoiled: every check failed as it must"
