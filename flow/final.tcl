# =============================================================================
# final.tcl : fillers, supplies, final database, netlist and SPEF
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl

set out $::env(STAGE_DIR)
set top $::env(DESIGN_TOP)

# -----------------------------------------------------------------------------
# Fillers and supplies
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db      $out/$top.odb
write_def     $out/$top.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $out/$top.v
write_abstract_lef $out/$top.lef

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so the SPEF of each corner holds the same
# wires. The files are kept apart for the readers that take one a corner.
read_routed_parasitics $out/$top.def $out/$top.slow.spef
foreach corner {typical fast} {
    file copy -force $out/$top.slow.spef $out/$top.$corner.spef
}

source $::env(FLOW_SCRIPTS)/report_timing.tcl
