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

SYNTH_VERSION  = $(SYNTH_TOOL) --version
PNR_VERSION    = $(PNR_TOOL) --version
EQUIV_VERSION  = $(EQUIV_TOOL) --version

SYNTH_RUN      = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
PNR_RUN        = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)
EQUIV_RUN      = tools/equivalence.sh

# -----------------------------------------------------------------------------
# Open tools
# -----------------------------------------------------------------------------
# The router draws no pictures, and OpenROAD cannot read the router's database, so the
# picture is drawn from the DEF.
VIEWER_TOOL    := openroad
VIEWER_VERSION = $(VIEWER_TOOL) -version
VIEWER_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -exit -no_splash -threads $(THREADS)

SIGNOFF_TOOL   := signoff
export SIGNOFF_DIR := /opt/signoff
