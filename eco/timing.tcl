# =============================================================================
# timing.tcl : extracted timing of the ECO's paths, against the base
# =============================================================================

set ::clock_tree_built 1
set ::env(STAGE_PARASITICS) extracted
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl

set out $::env(STAGE_DIR)
file mkdir $out

# The database holds the ECO's connections. The wires come from the spliced DEF, whose
# nets are the same, through its extracted SPEF. A DEF of another netlist would leave
# nets without parasitics, and the timer would only warn, so the net counts must agree.
set def [open $::env(TIMING_DEF)]
while {[gets $def line] >= 0 && ![regexp {^NETS (\d+) ;} $line -> def_nets]} {}
close $def
set block_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        incr block_nets
    }
}
if {![info exists def_nets] || $def_nets != $block_nets} {
    error "Timing: $::env(TIMING_DEF) does not hold the database's $block_nets signal nets"
}
read_routed_parasitics $::env(TIMING_DEF) $out/$::env(DESIGN_TOP).spef
source $::env(FLOW_SCRIPTS)/report_timing.tcl

set sides {
    func_slow  max
    shift_slow max
    func_fast  min
    shift_fast min
}

# -----------------------------------------------------------------------------
# ECO nets
# -----------------------------------------------------------------------------
set eco_nets {}
set list [open $::env(ECO_NETS)]
foreach line [split [read $list] "\n"] {
    set name [string trim $line]
    if {$name ne "" && [string index $name 0] ne "#" && [llength [get_nets -quiet $name]]} {
        lappend eco_nets $name
    }
}
close $list

# -----------------------------------------------------------------------------
# Worst paths through each ECO net
# -----------------------------------------------------------------------------
set summary [open $out/timing.rpt a]
puts $summary ""
puts $summary "Worst slack through each ECO net (ps)"
puts $summary ""
puts $summary [format "%-24s %10s %10s %10s %10s  %s" net func_slow shift_slow func_fast shift_fast \
                   "worst func_slow start"]
foreach name $eco_nets {
    set row   [list $name]
    set start -
    foreach {scene side} $sides {
        set paths [find_timing_paths -path_delay $side -scenes $scene -through [get_nets $name] \
                       -group_path_count 1]
        if {[llength $paths]} {
            lappend row [format %.1f [get_property [lindex $paths 0] slack]]
            if {$scene eq "func_slow"} {
                set start [get_full_name [get_property [lindex $paths 0] startpoint]]
            }
        } else {
            lappend row -
        }
    }
    puts $summary [format "%-24s %10s %10s %10s %10s  %s" {*}$row $start]
}
close $summary

set new_nets [get_nets -quiet eco_*]
if {[llength $new_nets]} {
    report_checks -path_delay max -scenes func_slow -through $new_nets -group_path_count 5 \
        -endpoint_path_count 5 -unique_paths_to_endpoint -fields {fanout capacitance slew} \
        -digits 1 > $out/eco_setup.rpt
    report_checks -path_delay min -scenes {func_fast shift_fast} -through $new_nets \
        -group_path_count 5 -endpoint_path_count 5 -unique_paths_to_endpoint \
        -fields {fanout capacitance slew} -digits 1 > $out/eco_hold.rpt
}

# Slew and capacitance limits, which long spare wires can break
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt

# -----------------------------------------------------------------------------
# Slack of every endpoint
# -----------------------------------------------------------------------------
set ends [open $out/endpoints.tsv w]
foreach {scene side} $sides {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $ends [format "%s\t%s\t%s\t%.2f\t%s" $scene $side \
                        [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                        [get_full_name [get_property $path startpoint]]]
    }
}
close $ends

# -----------------------------------------------------------------------------
# Comparison with the base
# -----------------------------------------------------------------------------
# Endpoints whose worst slack moved by more than half a picosecond, or that only one
# layout times
if {[info exists ::env(BASE_ENDPOINTS)] && $::env(BASE_ENDPOINTS) ne ""} {
    proc read_endpoints {path} {
        set table [dict create]
        set file  [open $path]
        foreach line [split [string trimright [read $file] "\n"] "\n"] {
            lassign [split $line "\t"] scene side end slack start
            set key [list $scene $end]
            if {![dict exists $table $key] || $slack < [lindex [dict get $table $key] 0]} {
                dict set table $key [list $slack $start]
            }
        }
        close $file
        return $table
    }
    set base  [read_endpoints $::env(BASE_ENDPOINTS)]
    set after [read_endpoints $out/endpoints.tsv]

    set moved {}
    foreach key [lsort -unique [concat [dict keys $base] [dict keys $after]]] {
        lassign $key scene end
        set old [expr {[dict exists $base $key] ? [dict get $base $key] : {- -}}]
        set new [expr {[dict exists $after $key] ? [dict get $after $key] : {- -}}]
        if {[lindex $old 0] eq "-" || [lindex $new 0] eq "-"} {
            lappend moved [list $scene $end [lindex $old 0] [lindex $new 0] - [lindex $new 1]]
        } elseif {abs([lindex $new 0] - [lindex $old 0]) > 0.5} {
            lappend moved [list $scene $end [lindex $old 0] [lindex $new 0] \
                               [format %.2f [expr {[lindex $new 0] - [lindex $old 0]}]] [lindex $new 1]]
        }
    }

    set compare [open $out/compare.rpt w]
    puts $compare "Endpoints whose worst slack moved by more than 0.5 ps against the base (ps)"
    puts $compare ""
    puts $compare [format "%-10s %10s %10s %8s  %-50s %s" scene base eco change endpoint "eco start"]
    foreach row [lsort -index 4 -real [lsearch -all -inline -not -index 4 $moved -]] {
        lassign $row scene end old new change start
        puts $compare [format "%-10s %10s %10s %8s  %-50s %s" $scene $old $new $change $end $start]
    }
    foreach row [lsearch -all -inline -index 4 $moved -] {
        lassign $row scene end old new change start
        puts $compare [format "%-10s %10s %10s %8s  %-50s %s" $scene $old $new "timed in one" $end $start]
    }
    puts $compare ""
    puts $compare [format "%d endpoints compared, %d moved" [dict size $after] [llength $moved]]
    close $compare
}
