# =============================================================================
# droute.tcl : detailed route on the global-route guides
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1

write_db  $::env(STAGE_DIR)/routed.odb
write_def $::env(STAGE_DIR)/routed.def
