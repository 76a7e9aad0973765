# =============================================================================
# check_views.tcl : hand-off views against the RTL ports and the layout
# =============================================================================
# Run by the timer (steps liberty, model and names), the placer (liberty and lef) and the
# router (layout, on the final database). DESIGN_TOP names the RTL top and the layout,
# CHECK_CELL the cell that every view must carry.

set ::failures 0
set ::passes   0

proc fail_run {reason} {
    puts "FAIL cannot run: $reason"
    exit 1
}

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name is not set"
    }
    return $::env($name)
}

proc required_file {path} {
    if {![file isfile $path]} {
        fail_run "no file $path"
    }
    return $path
}

proc verdict {ok text} {
    if {$ok} {
        incr ::passes
        puts "PASS $text"
    } else {
        incr ::failures
        puts "FAIL $text"
    }
}

proc finish {step} {
    puts "$step: $::passes passed, $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Ports of the RTL top
# -----------------------------------------------------------------------------
# {name direction} for every bit, from the port list of the top module.
proc rtl_ports {} {
    set path [required_file [required_env CHECK_RTL_TOP]]
    set stream [open $path r]
    set text [read $stream]
    close $stream
    set start [string first "module $::env(DESIGN_TOP) " $text]
    set end   [string first "\n);" $text $start]
    if {$start < 0 || $end < 0} {
        fail_run "no port list of $::env(DESIGN_TOP) in $path"
    }
    set ports {}
    foreach line [lrange [split [string range $text $start $end] "\n"] 1 end] {
        set line [string trim [regsub {//.*} $line ""]]
        if {$line in {"" ") ("} || [string match "parameter *" $line]} {
            continue
        }
        if {![regexp {^(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+),?$} $line -> dir high low name]} {
            fail_run "unparsed port line in $path: $line"
        }
        if {$high eq ""} {
            lappend ports [list $name $dir]
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend ports [list "$name\[$bit\]" $dir]
            }
        }
    }
    if {[llength $ports] < 2} {
        fail_run "too few ports in $path"
    }
    return $ports
}

# -----------------------------------------------------------------------------
# Liberty views
# -----------------------------------------------------------------------------
# The name of the one library that the file adds.
proc read_view {path} {
    set before [lmap library [get_libs -quiet *] { get_name $library }]
    read_liberty [required_file $path]
    set added {}
    foreach library [get_libs -quiet *] {
        if {[get_name $library] ni $before} {
            lappend added [get_name $library]
        }
    }
    if {[llength $added] != 1} {
        fail_run "$path added the libraries {$added}"
    }
    return [lindex $added 0]
}

proc check_liberty {} {
    set ports [rtl_ports]
    set top   $::env(CHECK_CELL)
    foreach path [required_env CHECK_LIBERTY] {
        set name [read_view $path]
        set cell [get_lib_cells -quiet $name/$top]
        set all  [lmap found [get_lib_cells -quiet $name/*] { get_name $found }]
        verdict [expr {[llength $cell] == 1 && [llength $all] == 1 && [string match ${top}_* $name]}] \
            "[file tail $path]: cell $top in library $name, named after it, found cells: $all"
        if {![llength $cell]} {
            continue
        }
        set missing {}
        set wrong   {}
        foreach port $ports {
            lassign $port bit dir
            set pin [get_lib_pins -quiet $name/$top/$bit]
            if {![llength $pin]} {
                lappend missing $bit
            } elseif {[get_property $pin direction] ne $dir} {
                lappend wrong "$bit [get_property $pin direction]"
            }
        }
        # A bus is listed beside its bits.
        set known [lmap port $ports { lindex $port 0 }]
        foreach port $ports {
            lappend known [regsub {\[\d+\]$} [lindex $port 0] ""]
        }
        set extra {}
        foreach pin [get_lib_pins -quiet $name/$top/*] {
            if {[get_name $pin] ni $known} {
                lappend extra [get_name $pin]
            }
        }
        verdict [expr {![llength $missing]}] "[file tail $path]: every RTL port present, missing: $missing"
        verdict [expr {![llength $wrong]}] "[file tail $path]: every direction as the RTL, wrong: $wrong"
        verdict [expr {![llength $extra]}] "[file tail $path]: no pin beyond the RTL ports, extra: $extra"
    }
    finish "liberty views in [file tail [info nameofexecutable]]"
}

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------
# West stream, DRS and strobes on the west edge, east stream on the east, scan on the
# south, clock and reset on the north, as the floorplan places them.
proc expected_edge {bit} {
    switch -glob -- $bit {
        s_axis_* - drs_* - tim_*   { return {west M4} }
        m_axis_*                   { return {east M4} }
        scan_*                     { return {south M5} }
        clk_core - rst_core_n      { return {north M5} }
    }
    return {}
}

# A length in um as database units, or "" where it is not a number on the unit grid.
proc database_units {value dbu} {
    if {![string is double -strict $value]} {
        return ""
    }
    set units [expr {round($value * $dbu)}]
    if {abs($value * $dbu - $units) > 1e-6} {
        return ""
    }
    return $units
}

# A reference abstract as a dict: macro name, size {width height}, and for each pin its
# {direction use} in pins and its {layer x0 y0 x1 y1} list in shapes, in database units.
proc read_reference {path dbu} {
    set stream [open [required_file $path] r]
    set lines [split [read $stream] "\n"]
    close $stream
    set reference [dict create macro {} size {} pins {}]
    set shapes {}
    set number 0
    foreach line $lines {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line "\t"]
        set units [lmap value [lrange $fields 2 end] { database_units $value $dbu }]
        switch -- [lindex $fields 0]/[llength $fields] {
            macro/4 {
                if {"" in $units || [dict get $reference size] ne ""} {
                    fail_run "line $number of $path: $line"
                }
                dict set reference macro [lindex $fields 1]
                dict set reference size $units
            }
            pin/4 {
                if {[dict exists $reference pins [lindex $fields 1]]} {
                    fail_run "pin written twice, line $number of $path: $line"
                }
                dict set reference pins [lindex $fields 1] [lrange $fields 2 3]
            }
            rect/7 {
                set units [lrange $units 1 end]
                if {"" in $units || ![dict exists $reference pins [lindex $fields 1]]} {
                    fail_run "line $number of $path: $line"
                }
                dict lappend shapes [lindex $fields 1] [list [lindex $fields 2] {*}$units]
            }
            default {
                fail_run "unparsed line $number of $path: $line"
            }
        }
    }
    if {[dict get $reference size] eq "" || ![dict size [dict get $reference pins]]} {
        fail_run "no macro size or no pin in $path"
    }
    dict set reference shapes $shapes
    return $reference
}

# Shapes of one list that the other lacks, counted with their repeats, in um.
proc lost_shapes {from to dbu} {
    set count {}
    foreach shape $from {
        dict incr count $shape
    }
    foreach shape $to {
        dict incr count $shape -1
    }
    set lost {}
    dict for {shape times} $count {
        lassign $shape layer x0 y0 x1 y1
        for {set repeat 0} {$repeat < $times} {incr repeat} {
            lappend lost [format "%s %.3f %.3f %.3f %.3f" $layer \
                              [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
        }
    }
    return $lost
}

# Signal pins on each edge, in order along it (south to north, west to east), from a
# dict of {direction use shapes} by pin name.
proc edge_order {pins width height} {
    set along {}
    dict for {pin kind} $pins {
        lassign $kind direction use shapes
        if {[string toupper $use] ne "SIGNAL" || ![llength $shapes]} {
            continue
        }
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        if {$x0 == 0} {
            dict lappend along west [list $y0 $pin]
        } elseif {$x1 == $width} {
            dict lappend along east [list $y0 $pin]
        } elseif {$y0 == 0} {
            dict lappend along south [list $x0 $pin]
        } elseif {$y1 == $height} {
            dict lappend along north [list $x0 $pin]
        }
    }
    set order {}
    dict for {edge places} $along {
        dict set order $edge [lmap place [lsort -integer -index 0 $places] { lindex $place 1 }]
    }
    return $order
}

# Pins of the abstract in the order of the plan (CHECK_PIN_PLAN, the table of release
# 1.1), each edge judged on the pins that both have. A pin missing or on another edge is
# reported by the checks above.
proc check_pin_order {found width height dbu} {
    set path [required_env CHECK_PIN_PLAN]
    set plan [read_reference $path $dbu]
    set planned {}
    dict for {pin kind} [dict get $plan pins] {
        set shapes {}
        if {[dict exists $plan shapes $pin]} {
            set shapes [dict get $plan shapes $pin]
        }
        dict set planned $pin [list {*}$kind $shapes]
    }
    lassign [dict get $plan size] plan_width plan_height
    set expected [edge_order $planned $plan_width $plan_height]
    set actual   [edge_order $found $width $height]
    set differing {}
    set compared 0
    foreach edge {west east south north} {
        set want {}
        set have {}
        if {[dict exists $expected $edge]} {
            set want [dict get $expected $edge]
        }
        if {[dict exists $actual $edge]} {
            set have [dict get $actual $edge]
        }
        set common_want {}
        foreach pin $want {
            if {$pin in $have} {
                lappend common_want $pin
            }
        }
        set common_have {}
        foreach pin $have {
            if {$pin in $want} {
                lappend common_have $pin
            }
        }
        incr compared [llength $common_have]
        for {set index 0} {$index < [llength $common_have]} {incr index} {
            if {[lindex $common_have $index] ne [lindex $common_want $index]} {
                lappend differing "$edge at $index: [lindex $common_have $index] where the plan has\
                                   [lindex $common_want $index]"
                break
            }
        }
    }
    verdict [expr {$compared > 0 && ![llength $differing]}] \
        "LEF: pin order along each edge as in [file tail $path] ($compared pins), differing: [join $differing {; }]"
}

proc check_lef {} {
    set ports [rtl_ports]
    set top   $::env(CHECK_CELL)
    set path  [required_file [required_env CHECK_LEF]]
    read_lef [required_file [required_env TECH_LEF]]
    read_lef $path
    set master ""
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        foreach found [$lib getMasters] {
            lappend macros [$found getName]
            if {[$found getName] eq $top} {
                set master $found
            }
        }
    }
    verdict [expr {$master ne "" && [llength $macros] == 1}] "LEF: one macro, $top, found: $macros"
    if {$master eq ""} {
        finish "LEF abstract"
    }
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

    # Outline
    set width  [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]
    lassign [required_env CHECK_DIE] die_width die_height
    verdict [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005}] \
        "LEF size $width x $height um, frozen die $die_width x $die_height um"
    verdict [expr {[$master getType] eq "BLOCK"}] "LEF class [$master getType]"

    # Signal pins
    set missing {}
    set wrong   {}
    set placed  {}
    foreach port $ports {
        lassign $port bit dir
        set term [$master findMTerm $bit]
        if {$term eq "NULL"} {
            lappend missing $bit
            continue
        }
        if {[string tolower [$term getIoType]] ne $dir || [$term getSigType] ne "SIGNAL"} {
            lappend wrong "$bit [$term getIoType] [$term getSigType]"
        }
        lassign [expected_edge $bit] edge layer
        set boxes {}
        foreach mpin [$term getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        set good [expr {[llength $boxes] > 0}]
        foreach box $boxes {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set on [dict create west [expr {$x0 == 0}] east [expr {$x1 == [$master getWidth]}] \
                        south [expr {$y0 == 0}] north [expr {$y1 == [$master getHeight]}]]
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer
                || ![dict get $on $edge]} {
                set good 0
            }
        }
        if {!$good} {
            lappend placed "$bit (not on $layer at the $edge edge)"
        }
    }
    set extra {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [lsearch -exact -index 0 $ports [$term getName]] < 0} {
            lappend extra [$term getName]
        }
    }
    verdict [expr {![llength $missing]}] "LEF: every RTL port present, missing: $missing"
    verdict [expr {![llength $wrong]}] "LEF: every direction as the RTL, wrong: $wrong"
    verdict [expr {![llength $placed]}] "LEF: every pin on its edge and layer, off: $placed"
    verdict [expr {![llength $extra]}] "LEF: no signal pin beyond the RTL ports, extra: $extra"

    # Supply pins
    foreach {net use} {VDD POWER VSS GROUND} {
        set term [$master findMTerm $net]
        if {$term eq "NULL"} {
            verdict 0 "LEF: supply pin $net present"
            continue
        }
        set layers {}
        foreach mpin [$term getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
        verdict [expr {[$term getSigType] eq $use && [dict exists $layers M8] && [dict exists $layers M9]}] \
            "LEF: $net is a $use pin with straps on M8 and M9, found [$term getSigType] $layers"
    }

    # Obstructions
    set covered {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$box xMin] <= 0 && [$box yMin] <= 0
            && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            lappend covered [$layer getName]
        }
    }
    set open {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $covered} {
            lappend open $layer
        }
    }
    verdict [expr {![llength $open]}] "LEF: M1 to M7 obstructed over the whole block, open: $open"

    # Lengths on the database grid
    # The LEF reader rounds every length to the grid, so an off-grid number would compare
    # equal with the reference below. It is looked for in the text instead.
    set stream [open $path r]
    set off {}
    set number 0
    foreach line [split [read $stream] "\n"] {
        incr number
        if {![regexp {^\s*(SIZE|RECT|POLYGON|ORIGIN)\s} $line]} {
            continue
        }
        foreach value [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $line] {
            if {[database_units $value $dbu] eq ""} {
                lappend off "line $number $value"
            }
        }
    }
    close $stream
    verdict [expr {![llength $off]}] \
        "LEF: every length on the [expr {1.0 / $dbu}] um grid, off: [join [lrange $off 0 9] {, }]"

    # Size and pins against the reference abstract
    set reference_path [required_env CHECK_LEF_REFERENCE]
    set reference [read_reference $reference_path $dbu]
    set name [file tail $reference_path]
    verdict [expr {[dict get $reference macro] eq $top}] "LEF: $name is the table of $top, found [dict get $reference macro]"
    lassign [dict get $reference size] reference_width reference_height
    verdict [expr {[$master getWidth] == $reference_width && [$master getHeight] == $reference_height}] \
        [format "LEF: size as in %s, %.3f x %.3f um against %.3f x %.3f um" $name \
             [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] \
             [expr {$reference_width / $dbu}] [expr {$reference_height / $dbu}]]

    set found {}
    foreach term [$master getMTerms] {
        set shapes {}
        foreach mpin [$term getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend shapes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set found [$term getName] [list [$term getIoType] [$term getSigType] $shapes]
    }
    set missing  {}
    set changed  {}
    set moved    {}
    set compared 0
    dict for {pin kind} [dict get $reference pins] {
        if {![dict exists $found $pin]} {
            lappend missing $pin
            continue
        }
        lassign [dict get $found $pin] direction use shapes
        if {[string toupper $direction] ne [string toupper [lindex $kind 0]]
            || [string toupper $use] ne [string toupper [lindex $kind 1]]} {
            lappend changed "$pin $direction $use, was [join $kind { }]"
        }
        set expected {}
        if {[dict exists $reference shapes $pin]} {
            set expected [dict get $reference shapes $pin]
        }
        incr compared [llength $expected]
        set lost   [lost_shapes $expected $shapes $dbu]
        set gained [lost_shapes $shapes $expected $dbu]
        if {[llength $lost] || [llength $gained]} {
            lappend moved [format "%s lost %d {%s} gained %d {%s}" $pin \
                               [llength $lost] [join [lrange $lost 0 1] {, }] \
                               [llength $gained] [join [lrange $gained 0 1] {, }]]
        }
    }
    set extra [lmap pin [dict keys $found] {
        if {[dict exists $reference pins $pin]} continue
        set pin
    }]
    verdict [expr {![llength $missing]}] "LEF: every pin of $name present, missing: $missing"
    verdict [expr {![llength $extra]}] "LEF: no pin beyond those of $name, extra: $extra"
    verdict [expr {![llength $changed]}] "LEF: direction and use as in $name, changed: [join $changed {, }]"
    verdict [expr {![llength $moved]}] \
        "LEF: every pin shape as in $name ($compared compared), moved or resized: [join [lrange $moved 0 9] {; }]"

    check_pin_order $found [$master getWidth] [$master getHeight] $dbu
    finish "LEF abstract"
}

# -----------------------------------------------------------------------------
# Port timing
# -----------------------------------------------------------------------------
# The SDC names a few internal cells (path groups), which a Liberty model does not have.
# For the model those lines are left out, and no other line may be.
proc read_handoff_sdc {model} {
    set path [required_file [required_env CHECK_SDC]]
    if {!$model} {
        read_sdc $path
        return
    }
    set stream [open $path r]
    set kept {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {get_cells|^group_path} $line]} {
            continue
        }
        lappend kept $line
    }
    close $stream
    set copy [file join [required_env CHECK_OUT] model.sdc]
    set stream [open $copy w]
    puts $stream [join $kept "\n"]
    close $stream
    read_sdc $copy
}

# Worst setup and hold slack of the paths from an input or to an output, in ps, or - where
# no path is timed.
proc port_slacks {ports} {
    set rows {}
    foreach port $ports {
        lassign $port bit dir
        if {$bit eq "clk_core"} {
            continue
        }
        set ends [expr {$dir eq "input" ? "-from" : "-to"}]
        set row [list $bit]
        foreach side {max min} {
            set worst ""
            foreach path [find_timing_paths $ends [get_ports $bit] -path_delay $side -group_path_count 1] {
                set slack [get_property $path slack]
                if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
            }
            lappend row [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
        }
        lappend rows $row
    }
    return $rows
}

proc write_slacks {rows path} {
    set stream [open $path w]
    foreach row $rows {
        puts $stream [join $row " "]
    }
    close $stream
}

proc check_layout {} {
    set ports [rtl_ports]
    foreach lib [required_env CHECK_CELL_LIBERTY] {
        read_liberty [required_file $lib]
    }
    read_db [required_file [required_env CHECK_DB]]
    read_spef [required_file [required_env CHECK_SPEF]]
    read_handoff_sdc 0
    set rows [port_slacks $ports]
    write_slacks $rows [file join [required_env CHECK_OUT] layout.slack]
    puts "layout: [llength $rows] ports timed"
}

# One instance of the model between ports of the same names, as the top will see it.
proc write_wrapper {ports path} {
    set top $::env(CHECK_CELL)
    set stream [open $path w]
    set names {}
    foreach port $ports {
        lassign $port bit dir
        set base [regsub {\[\d+\]$} $bit ""]
        dict lappend names $base [list $bit $dir]
    }
    puts $stream "module ${top}_wrapper ([join [dict keys $names] {, }]);"
    dict for {base bits} $names {
        set dir [lindex $bits 0 1]
        if {[llength $bits] > 1} {
            puts $stream "  $dir \[[expr {[llength $bits] - 1}]:0\] $base;"
        } else {
            puts $stream "  $dir $base;"
        }
    }
    set links [lmap base [dict keys $names] { string cat "." $base "(" $base ")" }]
    puts $stream "  $top u_$top ([join $links {, }]);"
    puts $stream "endmodule"
    close $stream
}

proc check_model {} {
    set ports [rtl_ports]
    set top   $::env(CHECK_CELL)
    set out   [required_env CHECK_OUT]
    set view  [required_file [required_env CHECK_LIBERTY]]
    set library [read_view $view]
    foreach lib [required_env CHECK_CELL_LIBERTY] {
        read_liberty [required_file $lib]
    }
    write_wrapper $ports $out/wrapper.v
    read_verilog $out/wrapper.v
    link_design ${top}_wrapper
    read_handoff_sdc 1
    set_propagated_clock [all_clocks]


    set rows [port_slacks $ports]
    write_slacks $rows $out/model.slack
    compare_slacks $out/layout.slack $out/model.slack
}

proc read_slacks {path} {
    set table {}
    set stream [open [required_file $path] r]
    foreach line [split [string trim [read $stream]] "\n"] {
        if {[llength $line] != 3} {
            fail_run "unparsed line in $path: $line"
        }
        dict set table [lindex $line 0] [lrange $line 1 2]
    }
    close $stream
    return $table
}

# Ports bounded with set_max_delay -ignore_clock_latency (CHECK_LATENCY_FREE, glob patterns).
# A model arc holds the clock latency, which the bound cannot take off, so these ports are
# only required to be timed in the view where they are timed in the layout. The bound also
# times an unread input up to the view's pin, which has no arc there.
proc latency_free {bit} {
    foreach pattern [required_env CHECK_LATENCY_FREE] {
        if {[string match $pattern $bit]} {
            return 1
        }
    }
    return 0
}

proc compare_slacks {layout_path model_path} {
    set layout    [read_slacks $layout_path]
    set model     [read_slacks $model_path]
    set tolerance [required_env CHECK_TOLERANCE]
    set name      [file tail $::env(CHECK_LIBERTY)]
    if {[lsort [dict keys $layout]] ne [lsort [dict keys $model]]} {
        fail_run "the layout and the model were timed on different ports"
    }
    set compared 0
    set worst    0.0
    set far      {}
    set gaps     {}
    set bounded  0
    set unread   0
    dict for {bit slacks} $layout {
        foreach side {setup hold} layout_slack $slacks model_slack [dict get $model $bit] {
            if {$layout_slack eq "-" && $model_slack eq "-"} {
                continue
            }
            if {[latency_free $bit] && $layout_slack eq "-"} {
                incr unread
                continue
            }
            if {$layout_slack eq "-" || $model_slack eq "-"} {
                lappend gaps "$bit $side layout $layout_slack view $model_slack"
                continue
            }
            if {[latency_free $bit]} {
                incr bounded
                continue
            }
            incr compared
            set difference [expr {$model_slack - $layout_slack}]
            if {abs($difference) > abs($worst)} {
                set worst $difference
            }
            if {abs($difference) > $tolerance} {
                lappend far [format "%s %s layout %.2f view %.2f" $bit $side $layout_slack $model_slack]
            }
        }
    }
    verdict [expr {$compared > 0}] "$name: $compared port slacks compared"
    verdict [expr {![llength $gaps]}] "$name: timed in the view where timed in the layout: [join $gaps {, }]"
    verdict [expr {![llength $far]}] [format "%s: port slacks within %s ps of the layout, largest gap %+.2f ps %s" \
                                          $name $tolerance $worst [join [lrange $far 0 9] {, }]]
    puts "NOTE $name: $bounded checks on ports bounded without clock latency, timed in both, not compared"
    puts "NOTE $name: $unread such checks timed in the view alone, at inputs that the layout leaves unread"
    finish "port timing of $name"
}

# -----------------------------------------------------------------------------
# Cell name in the netlist, GDS and SPEF
# -----------------------------------------------------------------------------
# Names of the structures that a GDS file defines and of those that it references, as
# {defined referenced}. The records are walked one by one, since a name can hide in
# coordinate data.
proc gds_structures {path} {
    set stream [open [required_file $path] rb]
    set data [read $stream]
    close $stream
    set size [string length $data]
    set position 0
    set defined {}
    set referenced {}
    set ended 0
    while {$position + 4 <= $size} {
        binary scan $data @${position}SuSu length kind
        if {$length < 4 || $position + $length > $size} {
            fail_run "$path: bad GDS record at byte $position"
        }
        set type [expr {$kind >> 8}]
        if {$type == 0x06 || $type == 0x12} {
            set name [string trimright [string range $data [expr {$position + 4}] [expr {$position + $length - 1}]] "\0"]
            if {$type == 0x06} {
                lappend defined $name
            } else {
                dict set referenced $name 1
            }
        } elseif {$type == 0x04} {
            set ended 1
            break
        }
        incr position $length
    }
    if {!$ended || ![llength $defined]} {
        fail_run "$path: no complete GDS library"
    }
    return [list $defined [dict keys $referenced]]
}

proc check_names {} {
    set cell $::env(CHECK_CELL)
    set top  $::env(DESIGN_TOP)

    # Netlist
    set path [required_file [required_env CHECK_NETLIST]]
    set stream [open $path r]
    set modules [regexp -all -inline -line {^\s*module\s+([^\s(;#]+)} [read $stream]]
    close $stream
    set modules [lmap {line name} $modules { set name }]
    verdict [expr {$modules eq [list $cell]}] "[file tail $path]: one module, $cell, found: $modules"
    foreach lib [required_env CHECK_CELL_LIBERTY] {
        read_liberty [required_file $lib]
    }
    read_verilog $path
    set instances 0
    set problem ""
    if {[catch {link_design $cell} message]} {
        set problem ", $message"
    } else {
        set instances [llength [get_cells -quiet *]]
    }
    verdict [expr {$problem eq "" && $instances > 0}] "[file tail $path]: linked as $cell, $instances instances$problem"

    # GDS
    set path [required_env CHECK_GDS]
    lassign [gds_structures $path] defined referenced
    set tops {}
    foreach name $defined {
        if {$name ni $referenced} {
            lappend tops $name
        }
    }
    verdict [expr {$tops eq [list $cell]}] "[file tail $path]: one top cell, $cell, found: $tops"
    if {$cell ne $top} {
        verdict [expr {$top ni $defined}] "[file tail $path]: no cell of the layout's name $top"
    }

    # SPEF
    foreach path [required_env CHECK_SPEF] {
        set stream [open [required_file $path] r]
        set design ""
        for {set line 0} {$line < 100 && [gets $stream text] >= 0} {incr line} {
            if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
                break
            }
        }
        close $stream
        verdict [expr {$design eq $cell}] "[file tail $path]: design $cell, found: $design"
    }
    finish "names of $cell"
}

# -----------------------------------------------------------------------------
# Step
# -----------------------------------------------------------------------------
set ::env(DESIGN_TOP) [required_env DESIGN_TOP]
set ::env(CHECK_CELL) [required_env CHECK_CELL]
switch -- [required_env CHECK_STEP] {
    liberty { check_liberty }
    lef     { check_lef }
    layout  { check_layout }
    model   { check_model }
    names   { check_names }
    default { fail_run "unknown step $::env(CHECK_STEP)" }
}
