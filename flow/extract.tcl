# =============================================================================
# extract.tcl : routed parasitics of a DEF, extracted by OpenROAD
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# -----------------------------------------------------------------------------
# Via resistance
# -----------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance. They take the platform's
# values for estimates (kohm), as the sign-off's extraction does.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr vias
    }
}
close $rc_file
if {$vias == 0} {
    error "Extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
