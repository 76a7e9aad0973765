# =============================================================================
# netlist.tcl : netlist of the spliced DEF, without taps and fillers
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(NETLIST_OUT)
