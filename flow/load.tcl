# =============================================================================
# load.tcl : stage database in two modes at two corners
# =============================================================================

set_thread_count $::env(THREADS)

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# -----------------------------------------------------------------------------
# Modes and scenes
# -----------------------------------------------------------------------------
# The SDC is read again once the tree stands, so that the port budgets take their
# reference pins from it.
proc read_modes {} {
    read_sdc -mode func  $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)

    # Mode shift keeps scan_en free, as placement did: with its case analysis the clock
    # gates pass no edge, and the shift paths behind them would get no hold repair.
    set_mode shift
    unset_case_analysis [get_ports scan_en]

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode {func shift} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# Scenes come before the constraints, so that the port budgets measure the tree at both
# corners.
set slow_libs [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)]
set fast_libs [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]
set_mode shift
set_mode func
define_scene func_slow  -mode func  -liberty $slow_libs
define_scene func_fast  -mode func  -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

read_modes

# -----------------------------------------------------------------------------
# Wires and cells
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 mohm/um. The tree runs on M5 and above, at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)
