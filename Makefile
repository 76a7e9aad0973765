# =============================================================================
# Makefile : siaya_cot implementation flow
# =============================================================================
# A stage runs again when the content of one of its inputs changes, not its date: a
# signature file under build/flow holds the hash of its inputs, settings and tool version.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
include flow/config.mk

FLOW_DIR      := build/flow
SYNTH_DIR     := $(FLOW_DIR)/synth
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
PLACE_DIR     := $(FLOW_DIR)/place
CHECK_DIR     := $(FLOW_DIR)/check

export THREADS
export FLOW_SCRIPTS  := flow
export SYNTH_DIR
export SYNTH_OUT     := $(SYNTH_DIR)
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export FLOORPLAN_DB  := $(FLOORPLAN_DIR)/floorplan.odb
export PLACED_DB     := $(PLACE_DIR)/placed.odb

.PHONY: all synth floorplan place reports image check equivalence early clean FORCE
.DELETE_ON_ERROR:

all: place reports image check equivalence

synth:       $(SYNTH_NETLIST)
floorplan:   $(FLOORPLAN_DB)
place:       $(PLACED_DB)
reports:     $(PLACE_DIR)/timing.rpt
image:       $(FLOW_DIR)/placed.png
check:       $(CHECK_DIR)/placed.pass $(CHECK_DIR)/spoiled.fail
equivalence: $(FLOW_DIR)/equivalence/placed.pass

# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------
synth_INPUTS         = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
synth_SETTINGS       = DESIGN_TOP RTL_FILES SLOW_LIB_FILES MACRO_LIB_FILES SYNTH_UNITS SYNTH_DONT_USE \
                       CLOCK_GATE_CELL SYNTH_GATE_MIN_BITS SYNTH_EFFORT THREADS
synth_VERSION        = $(SYNTH_VERSION)

floorplan_INPUTS     = $(SYNTH_NETLIST) $(SDC_FUNC) flow/common.tcl flow/floorplan.tcl \
                       flow/power_grid.tcl flow/scan_swap.tcl
floorplan_SETTINGS   = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN BUFFER_COLUMN_X DECODER_WEST_X \
                       DECODER_EAST_X CHANNEL_BANK MACRO_HALO TAP_DISTANCE ROW_MIN_WIDTH TAP_CELL \
                       PIN_LAYER_H PIN_LAYER_V PDN_M9_WIDTH PDN_M9_PITCH PDN_M9_OFFSET PDN_M8_WIDTH \
                       PDN_M8_ROWS PDN_MACRO_PITCH SCAN_CHAINS
floorplan_VERSION    = $(PNR_VERSION)

place_INPUTS         = $(FLOORPLAN_DB) $(SDC_FUNC) flow/common.tcl flow/place.tcl flow/scan_stitch.tcl
place_SETTINGS       = PLACE_DENSITY PLACE_DONT_USE ROUTING_LAYERS CLOCK_LAYERS SCAN_CHAINS PIN_LAYER_H \
                       PIN_LAYER_V TAP_CELL
place_VERSION        = $(PNR_VERSION)

reports_INPUTS       = $(PLACED_DB) $(SDC_FUNC) flow/common.tcl flow/report_place.tcl
reports_SETTINGS     = ROUTING_LAYERS CLOCK_LAYERS WEST_BAND_END DECODER_BAND_END
reports_VERSION      = $(PNR_VERSION)

check_INPUTS         = $(PLACED_DB) scripts/check_floorplan.tcl scripts/spoil_floorplan.tcl
check_SETTINGS       = SCAN_CHAINS MACRO_HALO TAP_DISTANCE CORE_ASPECT ROUTING_LAYERS WEST_BAND_END \
                       DECODER_BAND_END
check_VERSION        = $(PNR_VERSION)

image_INPUTS         = $(PLACE_DIR)/placed.def flow/image.tcl
image_SETTINGS       = TECH_LEF SC_LEFS MACRO_LEFS
image_VERSION        = $(VIEWER_VERSION)

equivalence_INPUTS   = $(PLACE_DIR)/placed.v $(SYNTH_NETLIST) $(RTL_FILES) tools/equivalence.sh
equivalence_SETTINGS = DESIGN_TOP RTL_FILES SLOW_LIB_FILES MACRO_LIB_FILES THREADS
equivalence_VERSION  = $(EQUIV_VERSION)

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
# Reports and picture
# -----------------------------------------------------------------------------
$(PLACE_DIR)/timing.rpt: $(FLOW_DIR)/reports.sig
	STAGE_DIR=$(PLACE_DIR) $(PNR_RUN) -log $(PLACE_DIR)/report.log flow/report_place.tcl \
	    > /dev/null || { tail -20 $(PLACE_DIR)/report.log; exit 1; }
	@cat $(PLACE_DIR)/timing.rpt $(PLACE_DIR)/placement.rpt

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/image.sig
	IMAGE_DEF=$(PLACE_DIR)/placed.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.12 $(VIEWER_RUN) flow/image.tcl \
	    > $(FLOW_DIR)/image.log 2>&1 || { tail -5 $(FLOW_DIR)/image.log; exit 1; }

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
	@for item in "orientation R0" "s_axis_tvalid" "chain 0"; do \
	    grep -q "^FAIL.*$$item" $(CHECK_DIR)/spoiled.log || { echo "spoiled copy passed: $$item"; exit 1; }; \
	done
	@grep "^FAIL" $(CHECK_DIR)/spoiled.log
	@touch $@

$(FLOW_DIR)/equivalence/placed.pass: $(FLOW_DIR)/equivalence.sig
	$(EQUIV_RUN) $(PLACE_DIR)/placed.v $(FLOW_DIR)/equivalence/placed
	@touch $@

early: $(PLACE_DIR)/placed.def
	$(SIGNOFF_TOOL) run signoff/$(DESIGN_TOP).toml -j $(THREADS) --early $< --out $(FLOW_DIR)/early

clean:
	rm -rf $(FLOW_DIR)
