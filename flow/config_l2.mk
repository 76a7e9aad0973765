# =============================================================================
# config_l2.mk : settings of Siaya-COT L2 that differ from the base
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline frozen with the derivative's RTL: 2,928 sites by 420 rows, sized from its own
# netlist at 53% and 1.4:1 as the base (specification, section 17.2)
export CORE_WIDTH        := 158.112
export CORE_HEIGHT       := 113.4

# Band edges from the cell area of each band at the new height: the west and east bands
# keep the base's cell density, and the decoder band takes the rest
export WEST_BAND_END     := 0.410
export DECODER_BAND_END  := 0.786

# The decoder band holds one column, channel bank between path banks 0 and 1
export BUFFER_COLUMN_X   := 0.157
export DECODER_WEST_X    := 0.431
export DECODER_EAST_X    := none

# The base's groups, edges and order, each still abutting or apart as there
export PIN_GROUPS        := s_axis_* west 24.156 \
                            tim_*    west 38.556 \
                            drs_*    west 40.812 \
                            m_axis_* east 43.500

# Floorplan check targets of this outline
export FLOORPLAN_TARGETS := scripts/floorplan_l2.tcl

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The views name the cell siaya_cot_l2 and carry the one grade. The abstract is compared
# with the derivative's own table, written from its LEF by scripts/abstract_table.py.
DIE_SIZE                 := 160.272 115.56
HANDOFF_CELL             := siaya_cot_l2
HANDOFF_MODES            := func shift
HANDOFF_RTL_TOP          := build/l2/src/rtl/siaya_cot.sv
ABSTRACT_REFERENCE       := flow/abstract_l2.tsv
