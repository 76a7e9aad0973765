# =============================================================================
# views.tcl : Liberty timing model of the routed block at one corner
# =============================================================================

set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set top    $::env(DESIGN_TOP)
set tag    [dict get {slow SS fast FF} $corner]
set libs   [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]

foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/$top.$corner.spef

write_timing_model -library_name ${top}_$tag -cell_name $top $::env(STAGE_DIR)/${top}_$corner.lib
