# =============================================================================
# tools.mk : tool commands of the flow
# =============================================================================

THREADS ?= 8

# -----------------------------------------------------------------------------
# Team tools
# -----------------------------------------------------------------------------
SYNTH_TOOL     := gatesyn
PNR_TOOL       := laypnr
EQUIV_TOOL     := eqcheck
SIM_TOOL       := poppy

SYNTH_VERSION  = $(SYNTH_TOOL) --version
PNR_VERSION    = $(PNR_TOOL) --version
EQUIV_VERSION  = $(EQUIV_TOOL) --version

SYNTH_RUN      = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
PNR_RUN        = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
EQUIV_RUN      = tools/equivalence.sh

# Four-state runs of the unit testbenches
FOUR_STATE_SIM ?= $(SIM_TOOL) sim --seed 1 --threads 2

# -----------------------------------------------------------------------------
# Open tools
# -----------------------------------------------------------------------------
# The router draws no pictures, and OpenROAD cannot read the router's database, so the
# picture is drawn from the DEF.
VIEWER_TOOL    := openroad
VIEWER_VERSION = $(VIEWER_TOOL) -version
VIEWER_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -exit -no_splash -threads $(THREADS)

# Routed parasitics are extracted by OpenROAD from the DEF, as the sign-off extracts them.
# The router's stages call it themselves, before and after the ECO repair.
export EXTRACT_RUN = $(VIEWER_TOOL) -exit -no_splash -no_init -threads $(THREADS)

# The GDS is streamed by KLayout's Python module.
GDS_TOOL       := $(or $(PYTHON_EXE),python3)
GDS_VERSION    = $(GDS_TOOL) -c 'import klayout; print("klayout", klayout.__version__)'
GDS_RUN        = $(GDS_TOOL) flow/gds.py

# The hand-off views are checked with the tools that the integration team reads them with:
# OpenSTA for the timing views and OpenROAD for the abstract.
TIMER_TOOL     := sta
TIMER_VERSION  = $(TIMER_TOOL) -version
TIMER_RUN      = timeout 1200 $(TIMER_TOOL) -no_splash -exit -threads $(THREADS)
PLACER_RUN     = timeout 600 $(VIEWER_TOOL) -exit -no_splash -threads $(THREADS)

SIGNOFF_TOOL   := signoff
export SIGNOFF_DIR := /opt/signoff

# -----------------------------------------------------------------------------
# Router options beyond OpenROAD's
# -----------------------------------------------------------------------------
# The tree builder spends skew on timing unless a bound is given.
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SLEW)

# Timer settings, sourced by the ECO and final stages with the routed parasitics
export TIMER_HOOK := tools/timer.tcl

# The router ends each pass of detailed routing with this message and the count of
# markers left.
ROUTE_DONE_MESSAGE := DRT-0199
