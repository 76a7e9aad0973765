# =============================================================================
# groute.tcl : global route, repair on its wires, antennas
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# No -allow_congestion is given, so that overflow stops the flow before detailed
# routing. The congestion report shows where.
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

check_placement -verbose
write_db  $::env(STAGE_DIR)/groute.odb
write_def $::env(STAGE_DIR)/groute.def

source $::env(FLOW_SCRIPTS)/report_timing.tcl
