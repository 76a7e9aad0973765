# =============================================================================
# database.tcl : router database of the ECO layout, for its views
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DATABASE_DEF)
write_db $::env(DATABASE_OUT)
