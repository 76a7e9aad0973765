# =============================================================================
# report_timing.tcl : slack by scene, area and clock tree of a stage
# =============================================================================

set out   $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Slack by scene
# -----------------------------------------------------------------------------
set summary [open $out/timing.rpt w]
puts $summary "Slack by scene, $::env(STAGE_PARASITICS) parasitics (ps)"
puts $summary ""
puts $summary [format "%-12s %10s %12s %8s %10s %12s %8s" scene "setup wns" "setup tns" failing \
                   "hold wns" "hold tns" failing]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set row [list $scene]
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0]
        lappend row [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene] \
            [llength $ends]
    }
    puts $summary [format "%-12s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
}

set leaf [find_timing_paths -path_delay max -path_group leaf_loop -scenes func_slow -group_path_count 1]
if {[llength $leaf]} {
    puts $summary [format "\nleaf_loop setup at func_slow %.1f" [get_property [lindex $leaf 0] slack]]
}

# -----------------------------------------------------------------------------
# Cells and area
# -----------------------------------------------------------------------------
set cells      0
set area       0.0
set macro_area 0.0
set kinds      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[string match FILLER* $name]} {
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match BUF* $name] || [string match HB* $name]} {
        dict incr kinds [regsub {_ASAP7_75t_} $name " "]
    }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

puts $summary ""
puts $summary [format "Cells             %d (fillers left out)" $cells]
puts $summary [format "Cell area         %.0f um2" $area]
puts $summary [format "Utilization       %.1f %% (macros included)" \
                   [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $summary ""
puts $summary "Buffers by cell"
foreach kind [lsort [dict keys $kinds]] {
    puts $summary [format "  %-24s %6d" $kind [dict get $kinds $kind]]
}

# Hold cells by the pins that they delay, followed through buffers and inverters
proc hold_sinks {inst} {
    set sinks {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$output getNet] getBTerms]]} {
            lappend sinks "output port"
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set sink   [$iterm getInst]
            set master [$sink getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend sinks {*}[hold_sinks $sink]
            } elseif {[$master isBlock]} {
                lappend sinks "SRAM input"
            } elseif {$pin eq "SI"} {
                lappend sinks "scan input"
            } elseif {$pin eq "D"} {
                lappend sinks "functional D"
            } elseif {[string match ICG* [$master getName]]} {
                lappend sinks "clock gate enable"
            } else {
                lappend sinks "other"
            }
        }
    }
    return [lsort -unique $sinks]
}

set hold_kinds {}
set hold_total 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        dict incr hold_kinds [join [hold_sinks $inst] " + "]
        incr hold_total
    }
}
puts $summary ""
puts $summary [format "Hold cells        %d" $hold_total]
foreach kind [lsort [dict keys $hold_kinds]] {
    puts $summary [format "  %-24s %6d" $kind [dict get $hold_kinds $kind]]
}
close $summary

# -----------------------------------------------------------------------------
# Clock tree and worst paths
# -----------------------------------------------------------------------------
report_clock_skew -digits 1 > $out/skew.rpt
report_clock_latency -digits 1 >> $out/skew.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 10 \
    -endpoint_path_count 1 -fields {fanout slew} -digits 1 > $out/hold.rpt

# -----------------------------------------------------------------------------
# Port paths by pin group
# -----------------------------------------------------------------------------
# Worst setup slack at func_slow and hold slack at func_fast of the paths that start at
# a group's inputs or end at its outputs, so that a pin plan can be judged by them.
set ports_file [open $out/ports.rpt w]
puts $ports_file [format "%-10s %-4s %6s %12s %12s  %s" group dir ports "setup (ps)" "hold (ps)" \
                      "worst setup end"]
foreach pattern {tim_* drs_* s_axis_* m_axis_*} {
    set inputs  {}
    set outputs {}
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    foreach {dir ports option} [list in $inputs -from out $outputs -to] {
        if {[llength $ports] == 0} {
            continue
        }
        set setup [find_timing_paths -path_delay max -scenes func_slow $option $ports -group_path_count 1]
        set hold  [find_timing_paths -path_delay min -scenes func_fast $option $ports -group_path_count 1]
        set setup_text -
        set hold_text  -
        set where      "no timed path"
        if {[llength $setup]} {
            set setup_text [format %.1f [get_property [lindex $setup 0] slack]]
            set where [expr {$dir eq "in" ? [get_full_name [get_property [lindex $setup 0] endpoint]] \
                                          : [get_full_name [get_property [lindex $setup 0] startpoint]]}]
        }
        if {[llength $hold]} {
            set hold_text [format %.1f [get_property [lindex $hold 0] slack]]
        }
        puts $ports_file [format "%-10s %-4s %6d %12s %12s  %s" $pattern $dir [llength $ports] $setup_text \
                              $hold_text $where]
    }
}
close $ports_file
