# =============================================================================
# grade_paths.tcl : failing paths by class, with the clock skew of each worst
# =============================================================================
# Reads a routed database with its SPEF at one corner and one mode SDC, times it the way
# the sign-off does (propagated clocks, on-chip variation with reconvergence credit,
# gated-clock checks) and sorts every setup or hold endpoint into the classes
# below, by its start and end pins. For each class it writes the number of endpoints, the
# worst slack (failing or not), and the skew on the worst path: capture minus launch clock
# network delay, with the reconvergence credit given apart. The worst path of each class is reported in
# full beside the summary.
#
# Environment: GP_DB (odb), GP_SPEF, GP_SDC, GP_LIBS (Liberty files of one corner and the
# macros), GP_OUT (report folder), GP_DELAY (max for setup, the default, or min for hold),
# GP_SLACK_MAX (ns, default 10: every endpoint). Endpoints below 0 ns are counted as failing.
#
# Classes, first match wins:
#   leaf_loop   both ends in the decoder's leaf registers (u_polar_decoder.u_leaf.leaf_*)
#   sram_read   starts at an SRAM or register file output (*.u_macro/)
#   sram_write  ends at an SRAM or register file input (*.u_macro/)
#   dmrs_carry  ends in DMRS search's energy comparison (u_dmrs_search.u_energy.)
#   east_tready starts at m_axis_tready
#   ports       starts or ends at any other port
#   gate_enable ends at a clock gate's enable (*/ENA)
#   rest        every other path

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "GRADE_PATHS FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

set out [need GP_OUT]
file mkdir $out
set delay [expr {[info exists ::env(GP_DELAY)] ? $::env(GP_DELAY) : "max"}]
if {$delay ni {max min}} {
    puts "GRADE_PATHS FAIL: GP_DELAY is $delay, not max or min"
    exit 1
}
set side [expr {$delay eq "max" ? "setup" : "hold"}]
set slack_max [expr {[info exists ::env(GP_SLACK_MAX)] ? $::env(GP_SLACK_MAX) : 10.0}]

suppress_message STA 1212
foreach lib [need GP_LIBS] {
    if {![file exists $lib]} { puts "GRADE_PATHS FAIL: no Liberty file $lib"; exit 1 }
    read_liberty $lib
}
read_db [need GP_DB]
set sdc  [need GP_SDC]
set spef [need GP_SPEF]

# The port budgets take their reference pin from the clock arrivals when the SDC is read,
# so the wires are read before it, and again after it as the sign-off does.
read_spef $spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef
# The SDC is in the Liberty's ps; everything after it reads and writes ns, as the sign-off does.
set_cmd_units -time ns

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
foreach class $classes {
    set count($class) 0
}
set failing 0
set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
              -slack_max $slack_max]
foreach pe $ends {
    set start [get_full_name [get_property $pe startpoint]]
    set end   [get_full_name [get_property $pe endpoint]]
    set slack [get_property $pe slack]
    set class [classify $start $end]
    if {$slack < 0} {
        incr count($class)
        incr failing
    }
    if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
        set worst($class) [list $slack $start $end]
    }
}

# Clock network delays of one path, and its full report
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Brackets are part of a register's name, but index a bus port or a macro's bus pins.
proc find_pin {name} {
    set kind [expr {[string first / $name] < 0 ? "get_ports" : "get_pins"}]
    set pin [$kind -quiet [escaped $name]]
    if {$pin eq ""} {
        set pin [$kind $name]
    }
    return $pin
}

proc report_path {start end file} {
    set from [find_pin $start]
    set to   [find_pin $end]
    set part $file.part
    file delete $part
    report_checks -path_delay $::delay -from $from -to $to -format full -digits 4 > $part
    set f [open $part]
    set text [read $f]
    close $f
    file delete $part
    set f [open $file a]
    puts $f $text
    close $f

    set network {}
    set credit 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay \(propagated\)} $line -> value]} {
            lappend network $value
        }
        if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> value]} {
            set credit $value
        }
    }
    if {[llength $network] != 2} {
        puts "GRADE_PATHS FAIL: no clock network delays in the report of $start -> $end"
        exit 1
    }
    lassign $network launch capture
    return [lmap value [list $launch $capture [expr {$capture - $launch}] $credit] {
        format %.1f [expr {$value * 1000}]
    }]
}

set report [open $out/classes_$side.rpt w]
puts $report "[string totitle $side] endpoints by class ([file tail $sdc]): $failing of [llength $ends] fail"
puts $report [format "%-12s %6s %10s %9s %9s %8s %8s  %s" class failing "worst ps" launch capture skew crpr "worst path"]
file delete $out/worst_$side.rpt
foreach class $classes {
    if {![info exists worst($class)]} {
        puts $report [format "%-12s %6d %10s" $class 0 -]
        continue
    }
    lassign $worst($class) slack start end
    lassign [report_path $start $end $out/worst_$side.rpt] launch capture skew credit
    puts $report [format "%-12s %6d %10.1f %9s %9s %8s %8s  %s -> %s" $class $count($class) \
                      [expr {$slack * 1000.0}] $launch $capture $skew $credit $start $end]
}
close $report

puts [exec cat $out/classes_$side.rpt]
