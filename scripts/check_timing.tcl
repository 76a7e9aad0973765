# =============================================================================
# check_timing.tcl : leaf loop, clock tree and clock slew at one corner
# =============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set clock_name   clk_core
set leaf_group   leaf_loop
set corner       [required_env CHECK_CORNER]
# A mode may name its speed grade after a hyphen (func-1ghz); the SDC gives its period.
set mode_name    [required_env CHECK_MODE]
set mode         [lindex [split $mode_name -] 0]
set spef         [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set clocks       [expr {[info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) ne "" ?
                        $::env(CHECK_CLOCKS) : ($spef eq "" ? "ideal" : "propagated")}]
set where        "$corner $mode_name"

if {$clocks ni {ideal propagated}} {
    fail_run "CHECK_CLOCKS must be ideal or propagated, not '$clocks'"
}
if {$mode ni {func shift}} {
    fail_run "CHECK_MODE must be func or shift, with a grade or not, not '$mode_name'"
}

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------
read_design [required_env CHECK_LIBS]

# Limits that the SDC puts on clock paths are noted on their way in, because the timer
# keeps them where no command reads them back.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach arg $args {
            if {[string is double -strict $arg]} {
                lappend ::clock_slew_limits $arg
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set sdc [required_env CHECK_SDC]
if {[catch {read_sdc $sdc} message]} {
    fail_run "read_sdc $sdc: $message"
}
if {[llength [get_clocks -quiet $clock_name]] != 1} {
    fail_run "$sdc defines no clock $clock_name"
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

if {$spef ne ""} {
    if {![file exists $spef]} {
        fail_run "no SPEF $spef"
    }
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set checks [expr {$mode eq "func" ? {leaf_loop clock_tree clock_slew} : {clock_tree clock_slew}}]
set report [open_report "Timing at corner $corner, mode $mode_name, $clocks clocks, $parasitics" $checks]

# -----------------------------------------------------------------------------
# Leaf loop
# -----------------------------------------------------------------------------
# Worst slack of a group and its endpoint, or nothing where the group has no paths
proc group_worst {group delay} {
    if {[catch {find_timing_paths -path_group $group -path_delay $delay -group_path_count 1} paths]
        || [llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc failing_ends {group delay} {
    llength [find_timing_paths -path_group $group -path_delay $delay -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max -0.001]
}

# The group is defined in mode func only.
if {$mode eq "func"} {
    set setup_worst [group_worst $leaf_group max]
    set hold_worst  [group_worst $leaf_group min]
    if {[llength $setup_worst] == 0 || [llength $hold_worst] == 0} {
        verdict $report $leaf_group FAIL "$where, the group has no paths (is it still in the SDC?)"
    } else {
        lassign $setup_worst setup setup_end
        lassign $hold_worst hold hold_end
        set setup_fails [failing_ends $leaf_group max]
        set hold_fails  [failing_ends $leaf_group min]
        puts $report [format "%-10s %10s %10s  %s" $leaf_group "slack ps" "failing" "worst endpoint"]
        puts $report [format "%-10s %10.1f %10d  %s" setup $setup $setup_fails $setup_end]
        puts $report [format "%-10s %10.1f %10d  %s" hold $hold $hold_fails $hold_end]
        set status [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
        verdict $report $leaf_group $status [format "%s, setup %.1f ps, hold %.1f ps, %d and %d ends failing" \
                                                 $where $setup $hold $setup_fails $hold_fails]
    }
    puts $report ""
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
    fail_run "no register clock pin"
}

if {$clocks eq "ideal"} {
    verdict $report clock_tree REPORT \
        "$where, ideal clocks, so every one of [llength $sinks] sinks has the SDC's latency"
} else {
    set late      {}
    set early     {}
    set unclocked 0
    foreach pin $sinks {
        set arrival_late  [get_property $pin arrival_max_rise]
        set arrival_early [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival_late] || abs($arrival_late) > 1e9} {
            incr unclocked
            continue
        }
        lappend late  [list $arrival_late [get_full_name $pin]]
        lappend early $arrival_early
    }
    if {[llength $late] == 0} {
        fail_run "no sink of $clock_name has a clock arrival"
    }
    set late    [lsort -real -index 0 $late]
    set first   [lindex $late 0]
    set last    [lindex $late end]
    set total   0.0
    foreach entry $late {
        set total [expr {$total + [lindex $entry 0]}]
    }
    set mean    [expr {$total / [llength $late]}]
    set skew    [expr {[lindex $last 0] - [lindex $first 0]}]
    set minimum [tcl::mathfunc::min {*}$early]

    puts $report [format "%-24s %10s  %s" "$clock_name sinks" ps pin]
    puts $report [format "%-24s %10.1f" "first early arrival" $minimum]
    puts $report [format "%-24s %10.1f  %s" "first late arrival" [lindex $first 0] [lindex $first 1]]
    puts $report [format "%-24s %10.1f" "mean late arrival" $mean]
    puts $report [format "%-24s %10.1f  %s" "last late arrival" [lindex $last 0] [lindex $last 1]]
    puts $report [format "%-24s %10.1f" "skew (late arrivals)" $skew]
    puts $report [format "%-24s %10d" "sinks without arrival" $unclocked]

    set status [expr {$unclocked > 0 ? "FAIL" : "REPORT"}]
    set text   "%s, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %d sinks, %d unclocked"
    verdict $report clock_tree $status [format $text $where [lindex $first 0] [lindex $last 0] $mean $skew \
                                            [llength $late] $unclocked]
}
puts $report ""

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
if {[llength $clock_slew_limits] == 0} {
    verdict $report clock_slew N/A "$where, [file tail $sdc] sets no set_max_transition -clock_path"
} elseif {$clocks eq "ideal"} {
    verdict $report clock_slew N/A "$where, ideal clocks, so there is no tree to judge"
} else {
    set limit [tcl::mathfunc::min {*}$clock_slew_limits]

    # The timer marks only input pins as clock pins, so the outputs of the tree's buffers
    # and gates are added to them.
    set pins {}
    foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
        lappend pins $pin
        if {![get_property $pin is_register_clock]} {
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
                lappend pins $output
            }
        }
    }
    set over  {}
    set worst {0.0 none}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
        if {$slew > $limit} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    puts $report [format "%-24s %10.1f ps" "clock path limit" $limit]
    puts $report [format "%-24s %10d" "clock network pins" [llength $pins]]
    puts $report [format "%-24s %10.1f ps  %s" "worst slew" {*}$worst]
    foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
        puts $report [format "%-24s %10.1f ps  %s" "over the limit" {*}$entry]
    }
    set status [expr {[llength $over] > 0 ? "FAIL" : "PASS"}]
    verdict $report clock_slew $status [format "%s, %d of %d clock pins over %.1f ps, worst %.1f ps at %s" \
                                            $where [llength $over] [llength $pins] $limit {*}$worst]
}

finish_run $report
