# =============================================================================
# common.tcl : threads and slow-corner libraries
# =============================================================================

set_thread_count $::env(THREADS)

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
