# =============================================================================
# parasitics.tcl : routed parasitics and timer as the sign-off has them
# =============================================================================
# The router's extraction gave route-8's wires about 9% more capacitance than the
# sign-off's, which cost 5 to 10 ps of setup slack. OpenROAD extracts them from a DEF
# instead, the timer takes the sign-off's settings from the hook, and the modes are read
# again, so that the port budgets take their reference pins from these wires. The ECO and
# final stages time so; the repair stages before them do not.
proc read_routed_parasitics {def spef} {
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    exec {*}$::env(EXTRACT_RUN) $::env(FLOW_SCRIPTS)/extract.tcl > [file rootname $spef].log 2>@1
    source $::env(TIMER_HOOK)
    read_spef $spef
    read_modes
}
