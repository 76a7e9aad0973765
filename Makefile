# =============================================================================
# Makefile : siaya_cot implementation flow
# =============================================================================
# A stage runs again when the content of one of its inputs changes, not its date: a
# signature file under build/flow holds the hash of its inputs, settings and tool version.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
include flow/config.mk

FLOW_DIR      ?= build/flow
SYNTH_DIR     := $(FLOW_DIR)/synth
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
PLACE_DIR     := $(FLOW_DIR)/place
CHECK_DIR     := $(FLOW_DIR)/check
CTS_DIR       := $(FLOW_DIR)/cts
GROUTE_DIR    := $(FLOW_DIR)/groute
ROUTE_DIR     := $(FLOW_DIR)/route
REPAIR_DIR    := $(FLOW_DIR)/repair
FINAL_DIR     := $(FLOW_DIR)/final
SIGNOFF_OUT   := build/signoff

export THREADS
export FLOW_SCRIPTS  := flow
export SYNTH_DIR
export SYNTH_OUT     := $(SYNTH_DIR)
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export FLOORPLAN_DB  := $(FLOORPLAN_DIR)/floorplan.odb
export PLACED_DB     := $(PLACE_DIR)/placed.odb
export CTS_DB        := $(CTS_DIR)/cts.odb
export GROUTE_DB     := $(GROUTE_DIR)/groute.odb
export ROUTED_DB     := $(ROUTE_DIR)/routed.odb
export REPAIR_DB     := $(REPAIR_DIR)/repair.odb
export FINAL_DIR
export FINAL_DB      := $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_DEF            := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS            := $(FINAL_DIR)/$(DESIGN_TOP).gds

.PHONY: all synth floorplan place reports image check equivalence early cts groute route repair \
        final gds views images signoff signoff-timing clean FORCE
.DELETE_ON_ERROR:

all: place reports image check equivalence gds views images

synth:       $(SYNTH_NETLIST)
floorplan:   $(FLOORPLAN_DB)
place:       $(PLACED_DB)
reports:     $(PLACE_DIR)/timing.rpt
image:       $(FLOW_DIR)/placed.png
check:       $(CHECK_DIR)/placed.pass $(CHECK_DIR)/spoiled.fail
equivalence: $(FLOW_DIR)/equivalence/placed.pass
cts:         $(CTS_DB)
groute:      $(GROUTE_DB)
route:       $(ROUTED_DB)
repair:      $(REPAIR_DB)
final:       $(FINAL_DB)
gds:         $(FINAL_GDS)
images:      $(FLOW_DIR)/cts.png $(FLOW_DIR)/final.png

# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------
synth_INPUTS         = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
synth_SETTINGS       = DESIGN_TOP RTL_FILES SLOW_LIB_FILES MACRO_LIB_FILES SYNTH_UNITS SYNTH_DONT_USE \
                       CLOCK_GATE_CELL SYNTH_GATE_MIN_BITS SYNTH_EFFORT THREADS
synth_VERSION        = $(SYNTH_VERSION)

floorplan_INPUTS     = $(SYNTH_NETLIST) $(SDC_FUNC) flow/common.tcl flow/floorplan.tcl \
                       flow/power_grid.tcl flow/scan_swap.tcl
floorplan_SETTINGS   = CORE_WIDTH CORE_HEIGHT CORE_MARGIN BUFFER_COLUMN_X DECODER_WEST_X \
                       DECODER_EAST_X CHANNEL_BANK MACRO_HALO TAP_DISTANCE ROW_MIN_WIDTH TAP_CELL \
                       PIN_LAYER_H PIN_LAYER_V PIN_PITCH PIN_GROUPS PDN_M9_WIDTH PDN_M9_PITCH PDN_M9_OFFSET \
                       PDN_M8_WIDTH PDN_M8_ROWS PDN_MACRO_PITCH SCAN_CHAINS
floorplan_VERSION    = $(PNR_VERSION)

place_INPUTS         = $(FLOORPLAN_DB) $(SDC_FUNC) flow/common.tcl flow/place.tcl flow/scan_stitch.tcl \
                       flow/spares.tcl
place_SETTINGS       = PLACE_DENSITY PLACE_DONT_USE ROUTING_LAYERS CLOCK_LAYERS SCAN_CHAINS PIN_LAYER_H \
                       PIN_LAYER_V TAP_CELL MACRO_HALO SPARE_PITCH SPARE_CLUSTER SPARE_TIE
place_VERSION        = $(PNR_VERSION)

reports_INPUTS       = $(PLACED_DB) $(SDC_FUNC) flow/common.tcl flow/report_place.tcl
reports_SETTINGS     = ROUTING_LAYERS CLOCK_LAYERS WEST_BAND_END DECODER_BAND_END
reports_VERSION      = $(PNR_VERSION)

check_INPUTS         = $(PLACED_DB) scripts/check_floorplan.tcl scripts/spoil_floorplan.tcl $(FLOORPLAN_TARGETS)
check_SETTINGS       = SCAN_CHAINS MACRO_HALO TAP_DISTANCE CORE_WIDTH CORE_HEIGHT CORE_MARGIN ROUTING_LAYERS \
                       WEST_BAND_END DECODER_BAND_END
check_VERSION        = $(PNR_VERSION)

image_INPUTS         = $(PLACE_DIR)/placed.def flow/image.tcl
image_SETTINGS       = TECH_LEF SC_LEFS MACRO_LEFS
image_VERSION        = $(VIEWER_VERSION)

equivalence_INPUTS   = $(PLACE_DIR)/placed.v $(SYNTH_NETLIST) $(RTL_FILES) tools/equivalence.sh
equivalence_SETTINGS = DESIGN_TOP RTL_FILES SLOW_LIB_FILES MACRO_LIB_FILES THREADS
equivalence_VERSION  = $(EQUIV_VERSION)

cts_INPUTS           = $(PLACED_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/load.tcl flow/cts.tcl flow/scan_reorder.tcl \
                       flow/report_timing.tcl
cts_SETTINGS         = FAST_LIB_FILES CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW \
                       CTS_ARGS CTS_SETUP_MARGIN CTS_HOLD_MARGIN HOLD_BUFFER_PERCENT ROUTING_LAYERS \
                       CLOCK_LAYERS PLACE_DONT_USE SCAN_CHAINS MACRO_GATE_CELL MACRO_CLOCK_LEAD \
                       MACRO_LEAD_SPAN MACRO_TAP_REACH
cts_VERSION          = $(PNR_VERSION)

groute_INPUTS        = $(CTS_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/load.tcl flow/groute.tcl flow/report_timing.tcl
groute_SETTINGS      = FAST_LIB_FILES CLOCK_WIRE_LAYER ROUTING_LAYERS CLOCK_LAYERS PLACE_DONT_USE \
                       GRT_SETUP_MARGIN GRT_HOLD_MARGIN HOLD_BUFFER_PERCENT ANTENNA_MARGIN
groute_VERSION       = $(PNR_VERSION)

route_INPUTS         = $(GROUTE_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/load.tcl flow/droute.tcl
route_SETTINGS       = FAST_LIB_FILES CLOCK_WIRE_LAYER ROUTING_LAYERS CLOCK_LAYERS PLACE_DONT_USE
route_VERSION        = $(PNR_VERSION)

repair_INPUTS        = $(ROUTED_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/load.tcl flow/repair.tcl flow/report_timing.tcl \
                       flow/parasitics.tcl flow/extract.tcl $(TIMER_HOOK)
repair_SETTINGS      = FAST_LIB_FILES CLOCK_WIRE_LAYER ROUTING_LAYERS CLOCK_LAYERS PLACE_DONT_USE \
                       REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN HOLD_BUFFER_PERCENT TECH_LEF SC_LEFS MACRO_LEFS
repair_VERSION       = $(PNR_VERSION)

final_INPUTS         = $(REPAIR_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/load.tcl flow/final.tcl flow/report_timing.tcl \
                       flow/parasitics.tcl flow/extract.tcl $(TIMER_HOOK)
final_SETTINGS       = FAST_LIB_FILES CLOCK_WIRE_LAYER ROUTING_LAYERS CLOCK_LAYERS PLACE_DONT_USE \
                       FILL_CELLS TAP_CELL TECH_LEF SC_LEFS MACRO_LEFS
final_VERSION        = $(PNR_VERSION)

gds_INPUTS           = $(FINAL_DEF) flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
                       $(CELL_GDS_FILES)
gds_SETTINGS         = GDS_ALLOW_EMPTY
gds_VERSION          = $(GDS_VERSION)

cts_image_INPUTS     = $(CTS_DIR)/cts.def flow/image.tcl
cts_image_SETTINGS   = TECH_LEF SC_LEFS MACRO_LEFS
cts_image_VERSION    = $(VIEWER_VERSION)

final_image_INPUTS   = $(FINAL_DEF) flow/image.tcl
final_image_SETTINGS = TECH_LEF SC_LEFS MACRO_LEFS
final_image_VERSION  = $(VIEWER_VERSION)

$(FLOW_DIR)/%.sig: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_INPUTS); $(foreach v,$($*_SETTINGS),echo '$(v)=$($(v))';) \
	   $($*_VERSION) 2>&1 | sed -n 1p; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(FLOW_DIR)/floorplan.sig:   $(SYNTH_NETLIST)
$(FLOW_DIR)/place.sig:       $(FLOORPLAN_DB)
$(FLOW_DIR)/reports.sig:     $(PLACED_DB)
$(FLOW_DIR)/image.sig:       $(PLACED_DB)
$(FLOW_DIR)/check.sig:       $(PLACED_DB)
$(FLOW_DIR)/equivalence.sig: $(PLACED_DB) $(SYNTH_NETLIST)
$(FLOW_DIR)/cts.sig:         $(PLACED_DB)
$(FLOW_DIR)/groute.sig:      $(CTS_DB)
$(FLOW_DIR)/route.sig:       $(GROUTE_DB)
$(FLOW_DIR)/repair.sig:      $(ROUTED_DB)
$(FLOW_DIR)/final.sig:       $(REPAIR_DB)
$(FLOW_DIR)/gds.sig:         $(FINAL_DB)
$(FLOW_DIR)/cts_image.sig:   $(CTS_DB)
$(FLOW_DIR)/final_image.sig: $(FINAL_DB)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(SYNTH_NETLIST): $(FLOW_DIR)/synth.sig
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------
$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.sig
	@rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	STAGE_DIR=$(FLOORPLAN_DIR) $(PNR_RUN) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl \
	    > /dev/null || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	@grep -h "^Floorplan:\|^Scan:" $(FLOORPLAN_DIR)/floorplan.log

$(PLACED_DB): $(FLOW_DIR)/place.sig
	@rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) $(PNR_RUN) -log $(PLACE_DIR)/place.log flow/place.tcl \
	    > /dev/null || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -h "^Scan:" $(PLACE_DIR)/place.log

$(PLACE_DIR)/placed.def $(PLACE_DIR)/placed.v: $(PLACED_DB)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
$(CTS_DB): $(FLOW_DIR)/cts.sig
	@rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	STAGE_DIR=$(CTS_DIR) STAGE_INPUT=$(PLACED_DB) STAGE_PARASITICS=placement \
	    $(PNR_RUN) -log $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -h "^Clock:\|^Scan:" $(CTS_DIR)/cts.log
	@cat $(CTS_DIR)/timing.rpt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
$(GROUTE_DB): $(FLOW_DIR)/groute.sig
	@rm -rf $(GROUTE_DIR) && mkdir -p $(GROUTE_DIR)
	STAGE_DIR=$(GROUTE_DIR) STAGE_INPUT=$(CTS_DB) STAGE_PARASITICS=global-route \
	    $(PNR_RUN) -log $(GROUTE_DIR)/groute.log flow/groute.tcl > /dev/null \
	    || { tail -20 $(GROUTE_DIR)/groute.log; exit 1; }
	@grep -h "GRT-9038\|GRT-9011" $(GROUTE_DIR)/groute.log
	@cat $(GROUTE_DIR)/timing.rpt

$(ROUTED_DB): $(FLOW_DIR)/route.sig
	@rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	STAGE_DIR=$(ROUTE_DIR) STAGE_INPUT=$(GROUTE_DB) \
	    $(PNR_RUN) -log $(ROUTE_DIR)/route.log flow/droute.tcl > /dev/null \
	    || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -h "$(ROUTE_DONE_MESSAGE)" $(ROUTE_DIR)/route.log | tail -1 | tee $(ROUTE_DIR)/markers.txt
	@grep -q "= 0\.$$" $(ROUTE_DIR)/markers.txt || { echo "markers left after detailed routing"; exit 1; }

# The repair stage mends what the extracted wires leave and routes the touched nets again.
$(REPAIR_DB): $(FLOW_DIR)/repair.sig
	@rm -rf $(REPAIR_DIR) && mkdir -p $(REPAIR_DIR)
	STAGE_DIR=$(REPAIR_DIR) STAGE_INPUT=$(ROUTED_DB) STAGE_PARASITICS=extracted \
	    $(PNR_RUN) -log $(REPAIR_DIR)/repair.log flow/repair.tcl > /dev/null \
	    || { tail -20 $(REPAIR_DIR)/repair.log; exit 1; }
	@grep -h "^Repair:" $(REPAIR_DIR)/repair.log
	@cat $(REPAIR_DIR)/timing.rpt

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------
$(FINAL_DB): $(FLOW_DIR)/final.sig
	@rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	STAGE_DIR=$(FINAL_DIR) STAGE_INPUT=$(REPAIR_DB) STAGE_PARASITICS=extracted \
	    $(PNR_RUN) -log $(FINAL_DIR)/final.log flow/final.tcl > /dev/null \
	    || { tail -20 $(FINAL_DIR)/final.log; exit 1; }
	@cat $(FINAL_DIR)/timing.rpt

$(FINAL_DEF) $(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).lef: $(FINAL_DB)
$(FINAL_DIR)/$(DESIGN_TOP).slow.spef $(FINAL_DIR)/$(DESIGN_TOP).fast.spef: $(FINAL_DB)

$(FINAL_GDS): $(FLOW_DIR)/gds.sig
	$(GDS_RUN) $(FINAL_DEF) $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -5 $(FINAL_DIR)/gds.log; exit 1; }
	@grep -h "^GDS:" $(FINAL_DIR)/gds.log

# -----------------------------------------------------------------------------
# Reports and picture
# -----------------------------------------------------------------------------
$(PLACE_DIR)/timing.rpt: $(FLOW_DIR)/reports.sig
	STAGE_DIR=$(PLACE_DIR) $(PNR_RUN) -log $(PLACE_DIR)/report.log flow/report_place.tcl \
	    > /dev/null || { tail -20 $(PLACE_DIR)/report.log; exit 1; }
	@cat $(PLACE_DIR)/timing.rpt $(PLACE_DIR)/placement.rpt

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/image.sig
	IMAGE_DEF=$(PLACE_DIR)/placed.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.12 $(VIEWER_RUN) flow/image.tcl \
	    > $(FLOW_DIR)/image.log 2>&1 || { tail -5 $(FLOW_DIR)/image.log; exit 1; }

$(FLOW_DIR)/cts.png: $(FLOW_DIR)/cts_image.sig
	IMAGE_DEF=$(CTS_DIR)/cts.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.12 $(VIEWER_RUN) flow/image.tcl \
	    > $(FLOW_DIR)/cts_image.log 2>&1 || { tail -5 $(FLOW_DIR)/cts_image.log; exit 1; }

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final_image.sig
	IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_RESOLUTION=0.12 $(VIEWER_RUN) flow/image.tcl \
	    > $(FLOW_DIR)/final_image.log 2>&1 || { tail -5 $(FLOW_DIR)/final_image.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The floorplan check must pass on the placement and fail on a spoiled copy of it.
$(CHECK_DIR)/placed.pass: $(FLOW_DIR)/check.sig
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(PLACED_DB) $(PNR_RUN) scripts/check_floorplan.tcl > $(CHECK_DIR)/placed.log 2>&1 \
	    || { grep "^FAIL\|Error" $(CHECK_DIR)/placed.log; exit 1; }
	@grep -c "^PASS" $(CHECK_DIR)/placed.log | sed 's/$$/ floorplan checks passed/'
	@touch $@

$(CHECK_DIR)/spoiled.fail: $(FLOW_DIR)/check.sig
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(PLACED_DB) SPOILED_DB=$(CHECK_DIR)/spoiled.odb $(PNR_RUN) scripts/spoil_floorplan.tcl \
	    > $(CHECK_DIR)/spoil.log 2>&1
	! CHECK_DB=$(CHECK_DIR)/spoiled.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(CHECK_DIR)/spoiled.log 2>&1
	@for item in "orientation R0" "s_axis_tvalid" "chain 0" "overlapping macros" "supply pins off" "die at" \
	    "core at" "m_axis pins out of name order" "drs pin pitch" "tim first pin"; do \
	    grep -q "^FAIL.*$$item" $(CHECK_DIR)/spoiled.log || { echo "spoiled copy passed: $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(CHECK_DIR)/spoiled.log
	@touch $@

$(FLOW_DIR)/equivalence/placed.pass: $(FLOW_DIR)/equivalence.sig
	$(EQUIV_RUN) $(PLACE_DIR)/placed.v $(FLOW_DIR)/equivalence/placed
	@touch $@

# -----------------------------------------------------------------------------
# DRC of windows that no sign-off draw judged
# -----------------------------------------------------------------------------
# The sign-off DRC judges a random draw of the die's 10 um windows in each run. The
# windows below were drawn by none of the seeds tried (runs record drc). The flow's deck
# runs on each of them and on the windows that the whole sign-off judged, and a marker in
# a rule that the deck does not also mark in the judged windows fails; the spoiled run,
# with an M3 spacing fault added to the first window, must fail.
DRC_UNJUDGED_WINDOWS := 0,0 1,13 2,0 2,13 3,0 3,1 3,2 3,3 3,10 3,11 3,12 3,13 \
                        15,0 15,13 16,13 17,0 17,1 18,0 18,1 18,9 18,10 18,11 18,12 18,13
DRC_UNJUDGED_DIR    ?= $(FLOW_DIR)/drc_unjudged
DRC_UNJUDGED_GDS    ?= $(FINAL_GDS)
DRC_UNJUDGED_JUDGED ?= $(SIGNOFF_OUT)/full/drc
DRC_UNJUDGED_RUN      = $(GDS_TOOL) scripts/drc_unjudged.py --gds $(DRC_UNJUDGED_GDS) \
                        --deck $(PLATFORM_DIR)/drc/asap7.lydrc $(addprefix --judged ,$(DRC_UNJUDGED_JUDGED)) \
                        --windows "$(DRC_UNJUDGED_WINDOWS)" --jobs $(DRC_JOBS)
DRC_JOBS            ?= $(THREADS)

# The GDS and the sign-off's markers must exist; this target rebuilds neither.
.PHONY: drc-unjudged
drc-unjudged:
	@test -s $(DRC_UNJUDGED_GDS) || { echo "drc-unjudged: no $(DRC_UNJUDGED_GDS), run make gds first"; exit 1; }
	@ls $(addsuffix /window0.gds,$(DRC_UNJUDGED_JUDGED)) > /dev/null || { echo "drc-unjudged: run make signoff first"; exit 1; }
	$(DRC_UNJUDGED_RUN) --out $(DRC_UNJUDGED_DIR) | tee $(DRC_UNJUDGED_DIR).log
	! $(DRC_UNJUDGED_RUN) --windows "$(firstword $(DRC_UNJUDGED_WINDOWS))" --out $(DRC_UNJUDGED_DIR)_spoiled --spoil \
	    > $(DRC_UNJUDGED_DIR)_spoiled.log
	grep -q "^FAIL window .*M3.S.1" $(DRC_UNJUDGED_DIR)_spoiled.log
	@echo "drc-unjudged spoiled: failed as it must, on M3.S.1"

# A new layout has had only its own whole sign-off's draw, so this target runs the stand-in
# on every other window of the die, against the windows of that draw.
.PHONY: drc-layout
drc-layout:
	windows="$$($(GDS_TOOL) scripts/drc_windows.py full=$(SIGNOFF_OUT)/full/drc | sed -n 's/^not judged: //p')"; \
	    test -n "$$windows" || { echo "drc-layout: no windows from $(SIGNOFF_OUT)/full/drc"; exit 1; }; \
	    $(MAKE) --no-print-directory drc-unjudged DRC_UNJUDGED_DIR=$(FLOW_DIR)/drc_layout \
	        DRC_UNJUDGED_WINDOWS="$$windows"

# Each speed grade has a sign-off configuration of its own, the primary one first.
# Siaya-COT L2 has one grade. Each run gets a folder of its own.
GRADES          := $(DESIGN_TOP) $(DESIGN_TOP)_1ghz
CONFIGS         := $(GRADES) $(DESIGN_TOP)_l2
SIGNOFF_CONFIGS ?= $(CONFIGS)
grade_suffix     = $(patsubst $(DESIGN_TOP)%,%,$(1))

early: $(PLACE_DIR)/placed.def
	$(foreach grade,$(GRADES),$(SIGNOFF_TOOL) run signoff/$(grade).toml -j $(THREADS) --early $< \
	    --out $(FLOW_DIR)/early$(call grade_suffix,$(grade)) &&) true

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# A run empties its folder, so the timing run between layouts has a folder of its own.
signoff-timing: $(FINAL_GDS)
	$(foreach grade,$(GRADES),$(SIGNOFF_TOOL) run signoff/$(grade).toml -j $(THREADS) \
	    --only slack,electrical --out $(SIGNOFF_OUT)/timing$(call grade_suffix,$(grade)) &&) true

# The whole sign-off of each configuration, one after the other, writes its figures to
# runs/signoff.csv, against which the next one's check 'record' compares. Both layouts
# are rebuilt first. The own checks follow for each layout signed off.
OWN_CHECKS_$(DESIGN_TOP)      := checks
OWN_CHECKS_$(DESIGN_TOP)_1ghz := checks
OWN_CHECKS_$(DESIGN_TOP)_l2   := l2-checks

signoff: $(FINAL_GDS) $(SYNTH_NETLIST) l2
	status=0; $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_TOOL) run signoff/$(config).toml -j $(THREADS) \
	    --record --out $(SIGNOFF_OUT)/full$(call grade_suffix,$(config)) || status=1;) exit $$status
	$(MAKE) $(sort $(foreach config,$(SIGNOFF_CONFIGS),$(OWN_CHECKS_$(config))))

# Setup at SS and hold at FF by path class, on the sign-off's own database and
# parasitics of each grade's whole run.
GRADE_PATHS_RUN = QT_QPA_PLATFORM=offscreen timeout 1200 $(VIEWER_TOOL) -no_init -exit -threads $(THREADS) \
                  scripts/grade_paths.tcl

.PHONY: grade-paths
grade-paths:
	@for grade in $(GRADES); do \
	    suffix=$${grade#$(DESIGN_TOP)}; run=$(SIGNOFF_OUT)/full$$suffix; \
	    sdc=$$([ -z "$$suffix" ] && echo $(GRADE_SDC_900MHZ) || echo $(GRADE_SDC_1GHZ)); \
	    test -s $$run/layout/final.odb || { echo "grade-paths: no whole sign-off in $$run"; exit 1; }; \
	    mkdir -p $(SIGNOFF_OUT)/grade_paths/$$grade; \
	    for delay in max min; do \
	        corner=$$([ $$delay = max ] && echo SS || echo FF); \
	        libs="$$([ $$delay = max ] && echo '$(SLOW_LIB_FILES)' || echo '$(FAST_LIB_FILES)') $(MACRO_LIB_FILES)"; \
	        GP_DELAY=$$delay GP_DB=$$run/layout/final.odb GP_SPEF=$$run/parasitics/$$corner.spef \
	        GP_SDC=$$sdc GP_LIBS="$$libs" GP_OUT=$(SIGNOFF_OUT)/grade_paths/$$grade \
	            $(GRADE_PATHS_RUN) > $(SIGNOFF_OUT)/grade_paths/$$grade.$$delay.log 2>&1 \
	            || { tail -3 $(SIGNOFF_OUT)/grade_paths/$$grade.$$delay.log; exit 1; }; \
	    done; \
	    cat $(SIGNOFF_OUT)/grade_paths/$$grade/classes_*.rpt; \
	done

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
# Reset, scan shift and timing figures on the final layout, each beside a spoiled twin
# that must fail.
CORE_OUTLINE     := $(shell awk 'BEGIN { m = $(CORE_MARGIN); \
                        printf "%.3f %.3f %.3f %.3f", m, m, m + $(CORE_WIDTH), m + $(CORE_HEIGHT) }')
FINAL_CHECK_VARS = LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
                   CHECK_OUTLINE="$(CORE_OUTLINE)" \
                   CHECK_SCAN_NETLIST=$(FLOW_DIR)/final/$(DESIGN_TOP).v \
                   CHECK_DB=$(FLOW_DIR)/final/$(DESIGN_TOP).odb \
                   CHECK_SPEF_slow=$(FLOW_DIR)/final/$(DESIGN_TOP).slow.spef \
                   CHECK_SPEF_typical=$(FLOW_DIR)/final/$(DESIGN_TOP).typical.spef \
                   CHECK_SPEF_fast=$(FLOW_DIR)/final/$(DESIGN_TOP).fast.spef

.PHONY: checks
checks: $(FINAL_GDS)
	$(MAKE) -f tools/checks.mk $(FINAL_CHECK_VARS) checks checks-spoiled

clean:
	rm -rf $(FLOW_DIR)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# The sign-off command's function checks, the model's own tests, the flow through
# placement with the floorplan and scan check, equivalence of the placed netlist with
# the RTL, and the early sign-off of the placed layout.
CI_THREADS ?= 12

.PHONY: ci ci-model ci-function bench-cases bench-cases-l2

ci: ci-model ci-function bench-cases bench-cases-l2 place check equivalence early

# Every case on the RTL, those of the sign-off's bench and those beyond its twelve runs,
# for the block and for Siaya-COT L2 on its own copy.
bench-cases:
	tests/bench/run.sh -o build/bench/logs -b build/bench/obj

bench-cases-l2: l2-src
	python3 -c 'import json; print("\n".join(json.load(open("design_l2.json"))["files"]))' > build/l2/files.f
	tests/bench/run.sh -f build/l2/files.f -d $(L2_SRC)/tests/cases -o build/l2/bench/logs -b build/l2/bench/obj

ci-model:
	python3 tests/model/run.py
	python3 tests/cases/generate.py --check
	python3 scripts/grade_1ghz.py --check
	rm -rf build/grade_spoiled && python3 scripts/grade_1ghz.py --spoil build/grade_spoiled
	! python3 scripts/grade_1ghz.py --check --root build/grade_spoiled

# The 1 GHz grade runs the same RTL and testbench, with the period of its own design
# description. Siaya-COT L2 runs its own copy.
ci-function: l2-src
	$(SIGNOFF_TOOL) run signoff/$(DESIGN_TOP).toml -j $(CI_THREADS) \
	    --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(SIGNOFF_TOOL) run signoff/$(DESIGN_TOP)_1ghz.toml -j $(CI_THREADS) \
	    --only lock,design,bench --out build/signoff/ci_1ghz
	$(SIGNOFF_TOOL) run signoff/$(DESIGN_TOP)_l2.toml -j $(CI_THREADS) \
	    --only lock,design,bench --out build/signoff/ci_l2

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
include flow/handoff.mk

# -----------------------------------------------------------------------------
# Siaya-COT L2
# -----------------------------------------------------------------------------
include l2/l2.mk
