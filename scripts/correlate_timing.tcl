# =============================================================================
# correlate_timing.tcl : worst slack by path class for timer comparison
# =============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "CORRELATE FAIL: $name is not set"
        exit 1
    }
    return $default
}

set correlate_out [setting CT_OUT]
file mkdir $correlate_out

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
# CT_SESSION single loads one corner the way the sign-off does. CT_SESSION loaded keeps
# the session of the script that sourced this one, such as a flow stage.
set session [setting CT_SESSION single]
if {$session eq "single"} {
    suppress_message STA 1212
    foreach lib [setting CT_LIBS] {
        if {![file exists $lib]} {
            puts "CORRELATE FAIL: no Liberty file $lib"
            exit 1
        }
        read_liberty $lib
    }
    read_db [setting CT_DB]

    # The port budgets take their reference pin from the clock arrivals on these wires.
    read_spef [setting CT_SPEF]

    # The port budgets' procedure picks its corner from these.
    foreach {name value} [list SIGNOFF_CORNER [setting CT_CORNER SS] SIGNOFF_ROLE [setting CT_ROLE slow] \
                              SIGNOFF_MODE func] {
        set ::$name $value
        set ::env($name) $value
    }
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    set here [pwd]
    cd [setting CT_ROOT /work/main]
    source [setting CT_SDC]
    cd $here

    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    # A timer without one of these switches says so and goes on, since its own default
    # then stands.
    foreach item [setting CT_SETTINGS {ocv recovery gated}] {
        switch -- $item {
            ocv      { set command {set_operating_conditions -analysis_type on_chip_variation} }
            single   { set command {set_operating_conditions -analysis_type single} }
            bc_wc    { set command {set_operating_conditions -analysis_type bc_wc} }
            recovery { set command {sta::set_recovery_removal_checks_enabled 1} }
            gated    { set command {sta::set_gated_clk_checks_enabled 1} }
            nocrpr   { set command {sta::set_crpr_enabled 0} }
            none     { continue }
            default  {
                puts "CORRELATE FAIL: unknown setting $item"
                exit 1
            }
        }
        if {[info commands [lindex $command 0]] eq ""} {
            puts "CORRELATE NOTE: no command [lindex $command 0], setting $item left out"
            continue
        }
        {*}$command
    }

    # Once the constraints have asked for arrivals, each net keeps the reduced model that
    # it had then, so the SPEF is read once more.
    read_spef [setting CT_SPEF]
} elseif {$session ne "loaded"} {
    puts "CORRELATE FAIL: unknown session $session"
    exit 1
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# First match wins, as in grade_paths.tcl.
proc classify {start end} {
    if {[string match u_polar_decoder.u_leaf.leaf_* $start] && [string match u_polar_decoder.u_leaf.leaf_* $end]} {
        return leaf_loop
    }
    if {[string match *.u_macro/* $start]} { return sram_read }
    if {[string match *.u_macro/* $end]} { return sram_write }
    if {[string match u_dmrs_search.u_energy.* $end]} { return dmrs_carry }
    if {$start eq "m_axis_tready"} { return east_tready }
    if {[string first / $start] < 0 || [string first / $end] < 0} { return ports }
    if {[string match */ENA $end]} { return gate_enable }
    return rest
}

set classes {leaf_loop sram_read sram_write dmrs_carry east_tready ports gate_enable rest}
set_cmd_units -time ps

# Each entry of CT_CHECKS is a side (max or min) and a scene, or "-" in a session of one.
set table [open $correlate_out/classes.tsv w]
set paths $correlate_out/paths.rpt
file delete $paths
foreach {side scene} [setting CT_CHECKS {max - min -}] {
    set scene_args [expr {$scene eq "-" ? {} : [list -scenes $scene]}]
    set ends [find_timing_paths -path_delay $side {*}$scene_args -group_path_count 10000000 \
                  -endpoint_path_count 1 -slack_max [setting CT_SLACK_MAX 2000]]
    array unset count
    array unset worst
    foreach class $classes {
        set count($class) 0
    }
    foreach path_end $ends {
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        set class [classify $start $end]
        incr count($class)
        if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
            set worst($class) [list $slack $start $end]
        }
    }

    set wns [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "inf"}]
    foreach path_end $ends {
        set wns [expr {min($wns, [get_property $path_end slack])}]
    }
    puts $table [join [list $side $scene wns [llength $ends] [format %.1f $wns] - -] \t]
    foreach class $classes {
        if {$count($class) == 0} {
            puts $table [join [list $side $scene $class 0 - - -] \t]
            continue
        }
        lassign $worst($class) slack start end
        puts $table [join [list $side $scene $class $count($class) [format %.1f $slack] $start $end] \t]

        # Worst path of the class in full, clocks expanded
        set through [expr {[string first / $start] < 0 ? [list -from $start] : [list -through $start]}]
        report_checks -path_delay $side {*}$scene_args {*}$through -to $end -format full_clock_expanded \
            -fields {slew cap} -digits 1 >> $paths
    }
}
close $table

# Named endpoints in full, for a side-by-side look at two timers
if {[info exists ::env(CT_ENDS)]} {
    set ends_file $correlate_out/ends.rpt
    file delete $ends_file
    foreach {side scene} [setting CT_CHECKS {max - min -}] {
        set scene_args [expr {$scene eq "-" ? {} : [list -scenes $scene]}]
        foreach end $::env(CT_ENDS) {
            report_checks -path_delay $side {*}$scene_args -to $end -format full_clock_expanded \
                -fields {slew cap} -digits 1 >> $ends_file
        }
    }
}
puts [exec cat $correlate_out/classes.tsv]
