# =============================================================================
# report_place.tcl : placed timing at SS, utilization and band density
# =============================================================================
# Timing is read in mode func with ideal clocks, scan_en held at 0 by the SDC.

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   $::env(STAGE_DIR)

proc unit_of {name} {
    if {[regexp {^([^./]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# -----------------------------------------------------------------------------
# Timing by group
# -----------------------------------------------------------------------------
set summary [open $out/timing.rpt w]
puts $summary "Setup at SS, mode func, ideal clocks, placement parasitics (ps)"
puts $summary ""
puts $summary [format "%-12s %10s %12s %10s" group wns tns failing]
foreach group {clk_core leaf_loop} {
    set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    set wns   [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    set tns   0.0
    foreach end $ends {
        set tns [expr {$tns + [get_property $end slack]}]
    }
    puts $summary [format "%-12s %10s %12.1f %10d" $group $wns $tns [llength $ends]]
}

# -----------------------------------------------------------------------------
# Worst paths by unit
# -----------------------------------------------------------------------------
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] $end]
}
puts $summary ""
puts $summary "Worst paths, one per endpoint"
puts $summary [format "%8s  %5s  %-18s %-18s %s" slack depth from to "start -> end"]
foreach entry [lrange [lsort -real -index 0 $ends] 0 9] {
    lassign $entry slack end
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            lappend cells [get_full_name [get_property $pin instance]]
        }
    }
    set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
    puts $summary [format "%8.1f  %5d  %-18s %-18s %s -> %s" $slack $depth \
                       [unit_of $start] [unit_of $stop] $start $stop]
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} \
    -digits 1 > $out/paths.rpt
report_checks -path_delay max -path_group leaf_loop -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $out/leaf_loop.rpt

# -----------------------------------------------------------------------------
# Utilization and band density
# -----------------------------------------------------------------------------
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set width   [expr {([$core xMax] - [$core xMin]) / $dbu}]
set bands   [list west    $core_x0 [expr {$core_x0 + $::env(WEST_BAND_END) * $width}] \
                  decoder [expr {$core_x0 + $::env(WEST_BAND_END) * $width}] \
                          [expr {$core_x0 + $::env(DECODER_BAND_END) * $width}] \
                  east    [expr {$core_x0 + $::env(DECODER_BAND_END) * $width}] \
                          [expr {$core_x0 + $width}]]

set cell_area  0.0
set macro_area 0.0
set units      {}
set used       {}
set room       {}
foreach {band x0 x1} $bands {
    dict set used $band 0.0
    dict set room $band 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set unit [unit_of [$inst getName]]
    dict incr units $unit
    lassign [$inst getLocation] x
    set centre [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    foreach {band x0 x1} $bands {
        if {$centre >= $x0 && $centre < $x1} {
            dict set used $band [expr {[dict get $used $band] + $area}]
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {([$box yMax] - [$box yMin]) / $dbu}]
    foreach {band x0 x1} $bands {
        set overlap [expr {min([$box xMax] / $dbu, $x1) - max([$box xMin] / $dbu, $x0)}]
        if {$overlap > 0} {
            dict set room $band [expr {[dict get $room $band] + $overlap * $height}]
        }
    }
}

set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set report [open $out/placement.rpt w]
puts $report [format "Core              %.2f x %.2f um, %.0f um2" $width [expr {[$core dy] / $dbu}] $core_area]
puts $report [format "Standard cells    %.0f um2 (taps included)" $cell_area]
puts $report [format "Macros            %.0f um2" $macro_area]
puts $report [format "Utilization       %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""
puts $report [format "%-10s %9s %9s %12s %10s" band from to "cells um2" density]
foreach {band x0 x1} $bands {
    set share [expr {100.0 * [dict get $used $band] / [dict get $room $band]}]
    puts $report [format "%-10s %9.1f %9.1f %12.0f %9.1f%%" $band $x0 $x1 [dict get $used $band] $share]
}
puts $report ""
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d" $unit [dict get $units $unit]]
}
close $report
