# =============================================================================
# config.mk : design and flow settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_TOP        := siaya_cot
export RTL_FILES         ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# One layout serves both speed grades. Placement and every repair work to the 1 GHz grade,
# whose paths are the 900 MHz grade's with 111 ps less. Synthesis maps for the primary
# grade: mapped for 1 GHz the netlist had 951 more cells and placed with 6% more wire,
# which broke the 900 MHz grade's bound on routed wire (runs grade-1 and grade-3).
export SDC_FUNC          := constraints/siaya_cot_1ghz_func.sdc
export SDC_SHIFT         := constraints/siaya_cot_shift.sdc
export GRADE_SDC_900MHZ  := constraints/siaya_cot_func.sdc
export GRADE_SDC_1GHZ    := constraints/siaya_cot_1ghz_func.sdc
export SYNTH_SDC         := $(GRADE_SDC_900MHZ)

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------
FLOW_HOME                ?= /opt/orfs/flow
export PLATFORM_DIR      := $(FLOW_HOME)/platforms/asap7
LIB_DIR                  := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR                  := $(PLATFORM_DIR)/lef
VT_TAGS                  := L R SL
MACROS                   := fakeram_256x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64

export TECH_LEF          := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS           := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS        := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
export SLOW_LIB_FILES    := $(foreach vt,LVT RVT SLVT, \
                              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
export MACRO_LIB_FILES   := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export SITE              := asap7sc7p5t
export TAP_CELL          := TAPCELL_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_UNITS       ?= cot_ingress cot_timebase cot_config cot_softbit_store cot_dmrs_search \
                            cot_rate_recovery cot_polar_decoder cot_map_engine cot_egress
# Flip-flops are LVT only, and DFFHQx4 is kept out because it has no scan twin.
export SYNTH_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* \
                            DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
export CLOCK_GATE_CELL   := ICGx1_ASAP7_75t_L
export SYNTH_GATE_MIN_BITS := 4
export SYNTH_EFFORT      := medium

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Fixed outline on the site grid (0.054 x 0.27 um), 3311 sites by 474 rows with a margin
# of 20 sites or 4 rows. It was sized once from the netlist frozen with the RTL, at a
# utilization of 53% and aspect 1.4.
export CORE_WIDTH        := 178.794
export CORE_HEIGHT       := 127.98
export CORE_MARGIN       := 1.08

# Band edges as shares of the core width, from the plan's 52 and 135 um of 162
export WEST_BAND_END     := 0.321
export DECODER_BAND_END  := 0.833

# Macro columns as shares of the core width (x of the column's west side)
export BUFFER_COLUMN_X   := 0.123
export DECODER_WEST_X    := 0.340
export DECODER_EAST_X    := 0.772

# The channel bank is the one register file whose name fits this pattern.
export CHANNEL_BANK      ?= *u_chan_bank*

export MACRO_HALO        := 2.0
export TAP_DISTANCE      := 25

# Row pieces narrower than this between macros stay empty, as routing channels.
export ROW_MIN_WIDTH     := 5.0

# Pins
export PIN_LAYER_H       := M4
export PIN_LAYER_V       := M5

# Signal pin groups: ports, edge and y of the first pin in um. Each group runs north at
# one pitch of four M4 tracks, centred on the median y of the registers that its ports
# meet first in a placement with the pins left to the pin placer (run pins-0, read by
# scripts/pin_spans.tcl; block specification, section 10.1).
export PIN_PITCH         := 0.192
export PIN_GROUPS        := s_axis_* west 27.276 \
                            tim_*    west 41.676 \
                            drs_*    west 43.932 \
                            m_axis_* east 49.116

# Power grid
# The M9 pitch puts both supplies over every row piece between macros; the 2% drop
# budget alone would allow three times that pitch. An M8 strap runs between two rails
# every PDN_M8_ROWS rows.
export PDN_M9_WIDTH      := 1.2
export PDN_M9_PITCH      := 10.0
export PDN_M9_OFFSET     := 2.5
export PDN_M8_WIDTH      := 0.12
export PDN_M8_ROWS       := 5
export PDN_MACRO_PITCH   := 4.32

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
export SCAN_CHAINS       := 8

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# At 0.62 the placer spread the 1 GHz repair's cells and wire grew past the 900 MHz grade's
# bound; 0.66 took 5.5% off the global route with the same overflow (run grade-5).
export PLACE_DENSITY     := 0.66
# Repair may resize the scan flip-flops but keeps them LVT, and adds no flip-flop or gate.
export PLACE_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
                            DHL* DLL* ICG*
export ROUTING_LAYERS    := M2-M7
export CLOCK_LAYERS      := M4-M7

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Clusters stand on a diagonal grid of this step in um, so that every point of the core
# lies within one step of a grid point, Manhattan. Each holds the smallest cell of every
# function listed in the main threshold flavour, outside PLACE_DONT_USE, and one tie cell
# that holds all their inputs.
export SPARE_PITCH       := 11.5
export SPARE_CLUSTER     := inverter 2 buffer 2 nand2 2 nor2 2 aoi21 1 oai21 1 xor2 1
export SPARE_TIE         := tielo

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# Repair and reports time both modes at the slow and the fast corner, macros in both.
export FAST_LIB_FILES    := $(subst _SS_,_FF_,$(SLOW_LIB_FILES))

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export CLOCK_WIRE_LAYER  := M5
export CTS_BUFFERS       := BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER   := BUFx12f_ASAP7_75t_L
# Each SRAM's clock gate drives a clock buffer at its macro's clock pins. The macro
# clocks lead their nearest register leaf by MACRO_CLOCK_LEAD to MACRO_CLOCK_LEAD +
# MACRO_LEAD_SPAN at the fast corner, in ps, and a branch further away than
# MACRO_TAP_REACH, in um, feeds the gate through a repeater (specification, section 5.1).
export MACRO_GATE_CELL   := ICGx4_ASAP7_75t_L
export MACRO_CLOCK_LEAD  := 50
export MACRO_LEAD_SPAN   := 20
export MACRO_TAP_REACH   := 50
export CTS_MAX_SKEW      := 30
# Sign-off holds clock pins to 60 ps at the typical corner. The tree is built to that
# limit at the slow one.
export CTS_MAX_SLEW      := 60
export CTS_SETUP_MARGIN  := 10
# From the tree to the routed extraction of release 1.1, hold slack moved by -2.5 ps at
# the 1st percentile of the scan inputs and -3.7 ps of the other register inputs. A
# 15 ps margin padded some 800 scan hops of 4 to 15 ps with hold cells.
export CTS_HOLD_MARGIN   := 5
export HOLD_BUFFER_PERCENT := 40

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
export GRT_SETUP_MARGIN  := 10
export GRT_HOLD_MARGIN   := 5
export ANTENNA_MARGIN    := 10

# -----------------------------------------------------------------------------
# Routed database
# -----------------------------------------------------------------------------
export REPAIR_SETUP_MARGIN := 5
export REPAIR_HOLD_MARGIN  := 5

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------
# The filler placer matches each gap's threshold implant, so every flavour is offered.
export FILL_CELLS        := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KLAYOUT_TECH      := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS_FILES    := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The SRAM views have no layout. Their cells stay empty in the GDS, as black boxes.
export GDS_ALLOW_EMPTY   := fake.*

# -----------------------------------------------------------------------------
# Derivative
# -----------------------------------------------------------------------------
# Siaya-COT L2 runs these stages with the settings of its own file, which come last.
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
include flow/config_$(DERIVATIVE).mk
endif
