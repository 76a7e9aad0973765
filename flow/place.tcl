# =============================================================================
# place.tcl : timing-driven placement, scan stitching, legalization
# =============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow leaves scan_en free so that repair buffers it like any other net and shift
# paths get repaired too. The reports hold it at 0 again.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Interface pins move next to the logic that now reads and drives them.
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Legalization below puts them on free sites with the rest.
source $::env(FLOW_SCRIPTS)/spares.tcl

# -----------------------------------------------------------------------------
# Ports and electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# Buffers from repair have no supply connections until this.
global_connect

write_db      $::env(STAGE_DIR)/placed.odb
write_def     $::env(STAGE_DIR)/placed.def
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_DIR)/placed.v
