# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set core_outline         {1.08 1.08 179.874 129.06}
set die_outline          {0 0 180.954 130.14}
set utilization_range    {50.0 65.0}
set band_density_max     60.0
set macro_halo           2.0
set macro_channel        5.0
set macro_count          9
set scan_chains          8
set top_signal_layer     M7
set tap_distance_max     30.0
set supply_layers        {M1 M2 M8 M9}
set macro_grid_layers    {M4 M5 M6 M7}
set pin_layer            M4
set pin_pitch            0.192
set pin_groups {
    s_axis  s_axis_*  west  75  27.276
    tim     tim_*     west   7  41.676
    drs     drs_*     west  34  43.932
    m_axis  m_axis_*  east  67  49.116
}
set pin_sides {
    south {scan_*}
    north {clk_core rst_core_n}
}

# A derivative's outline, macros and pin groups replace the base's
if {[info exists ::env(FLOORPLAN_TARGETS)] && $::env(FLOORPLAN_TARGETS) ne ""} {
    source $::env(FLOORPLAN_TARGETS)
}

read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0

proc report {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / $::dbu}
}

# Box in um to a list of database units, and back to text
proc dbu_box {box} {
    lmap value $box { expr {round($value * $::dbu)} }
}

proc box_text {box} {
    join [lmap value $box { format %.3f [um $value] }] " "
}

# Gap between two boxes in um, 0 where they touch or overlap
proc gap {a b} {
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    um [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
report [expr {$::env(SCAN_CHAINS) == $scan_chains}] "setting SCAN_CHAINS $::env(SCAN_CHAINS), target $scan_chains"
report [expr {$::env(MACRO_HALO) >= $macro_halo}] "setting MACRO_HALO $::env(MACRO_HALO) um, target $macro_halo"
report [expr {$::env(TAP_DISTANCE) <= $tap_distance_max}] \
    "setting TAP_DISTANCE $::env(TAP_DISTANCE) um, at most $tap_distance_max"

# The outline settings must give exactly the frozen core and die.
set margin       $::env(CORE_MARGIN)
set core_setting [list $margin $margin [expr {$margin + $::env(CORE_WIDTH)}] [expr {$margin + $::env(CORE_HEIGHT)}]]
set die_setting  [list 0 0 [expr {2 * $margin + $::env(CORE_WIDTH)}] [expr {2 * $margin + $::env(CORE_HEIGHT)}]]
set outline_text "setting CORE_WIDTH $::env(CORE_WIDTH), CORE_HEIGHT $::env(CORE_HEIGHT), CORE_MARGIN $margin um"
report [expr {[dbu_box $core_setting] eq [dbu_box $core_outline]}] \
    "$outline_text, core ([box_text [dbu_box $core_setting]]), target ([box_text [dbu_box $core_outline]])"
report [expr {[dbu_box $die_setting] eq [dbu_box $die_outline]}] \
    "$outline_text, die ([box_text [dbu_box $die_setting]]), target ([box_text [dbu_box $die_outline]])"
set top_layer [lindex [split $::env(ROUTING_LAYERS) -] end]
report [expr {$top_layer eq $top_signal_layer}] "setting ROUTING_LAYERS $::env(ROUTING_LAYERS), top $top_signal_layer"

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
foreach {name box setting} [list die $die $die_setting core $core $core_setting] {
    set layout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    report [expr {$layout eq [dbu_box $setting]}] \
        [format "%s at (%s), %.3f x %.3f um, setting (%s)" $name [box_text $layout] \
             [um [$box dx]] [um [$box dy]] [box_text [dbu_box $setting]]]
}

set macros     {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
report [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f %% (cells, taps and macros over the core), range %s to %s" $utilization $low $high]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
report [expr {[llength $macros] == $macro_count}] "[llength $macros] macros, target $macro_count"

set core_width [um [$core dx]]
set core_x0    [um [$core xMin]]
set west_end   [expr {$core_x0 + $::env(WEST_BAND_END) * $core_width}]
set east_start [expr {$core_x0 + $::env(DECODER_BAND_END) * $core_width}]

# Pins of every fakeram view lie on its west edge, so R0 faces them west and MY east.
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set x0     [um [$box xMin]]
    set x1     [um [$box xMax]]
    set orient [$inst getOrient]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    report $inside "$name inside the core"
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"

    switch -glob -- $master {
        fakeram_256x64 {
            set band west
            set ok_band [expr {$x1 <= $west_end}]
            set facing  MY
        }
        fakeregfile_64x64 {
            set band decoder
            set ok_band [expr {$x0 >= $west_end && $x1 <= $east_start}]
            set middle  [expr {($x0 + $x1) / 2.0 < ($west_end + $east_start) / 2.0}]
            set facing  [expr {$middle ? "MY" : "R0"}]
        }
        default {
            set band east
            set ok_band [expr {$x0 >= $east_start}]
            set facing  R0
        }
    }
    report $ok_band [format "%s in the %s band (x %.1f to %.1f um)" $name $band $x0 $x1]
    report [expr {$orient eq $facing}] "$name orientation $orient, pins toward its logic need $facing"
}

# Channels between macros, and between a macro and the core edge unless it is flush (the
# rows leave up to half a micron)
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        set space [gap $a $b]
        report [expr {$space >= $macro_channel}] [format "channel %.1f um between %s and %s" $space \
            [[lindex $macros $i] getName] [[lindex $macros $j] getName]]
    }
    foreach edge {xMin yMin xMax yMax} sign {1 1 -1 -1} {
        set space [expr {$sign * [um [expr {[$a $edge] - [$core $edge]}]]}]
        if {$space > 0.5 && $space < $macro_channel} {
            report 0 [format "%s stands %.1f um from the core edge (%s)" [[lindex $macros $i] getName] $space $edge]
        }
    }
}

# Halos: no standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        if {[gap $box [$macro getBBox]] < $macro_halo - 0.001} {
            incr intruders
        }
    }
}
report [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# -----------------------------------------------------------------------------
# Band density
# -----------------------------------------------------------------------------
set bands [list west $core_x0 $west_end decoder $west_end $east_start east $east_start [um [$core xMax]]]
foreach {band x0 x1} $bands {
    dict set used $band 0.0
    dict set room $band 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box    [$inst getBBox]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    foreach {band x0 x1} $bands {
        if {$centre >= $x0 && $centre < $x1} {
            dict set used $band [expr {[dict get $used $band] + $area}]
        }
    }
}
foreach row [$block getRows] {
    set box    [$row getBBox]
    set height [um [$box dy]]
    foreach {band x0 x1} $bands {
        set overlap [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
        if {$overlap > 0} {
            dict set room $band [expr {[dict get $room $band] + $overlap * $height}]
        }
    }
}
foreach {band x0 x1} $bands {
    set room_area [dict get $room $band]
    set density   [expr {$room_area > 0 ? 100.0 * [dict get $used $band] / $room_area : 100.0}]
    report [expr {$room_area > 0 && $density <= $band_density_max}] \
        [format "%s band density %.1f %%, at most %.0f %%" $band $density $band_density_max]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Each signal pin group lies on its edge and layer, with its ports in dictionary order of
# their names from south to north, at one pitch from the first position of the plan.
set pitch_units [expr {round($pin_pitch * $dbu)}]
set planned     {}
foreach {group pattern side count first} $pin_groups {
    set pins {}
    set off  {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} {
            continue
        }
        lappend planned $name
        set boxes {}
        foreach pin [$bterm getBPins] {
            lappend boxes {*}[$pin getBoxes]
        }
        if {[llength $boxes] != 1} {
            lappend off "$name in [llength $boxes] shapes"
            continue
        }
        set box   [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        set edge  [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        if {!$edge || $layer ne $pin_layer} {
            lappend off [format "%s on %s at (%.3f, %.3f)" $name $layer [um [$box xMin]] [um [$box yMin]]]
        }
        lappend pins [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    report [expr {[llength $pins] == $count && [llength $off] == 0}] \
        "[llength $pins] $group pins on the $side edge on $pin_layer, target $count[expr {[llength $off] ? ", off: [lrange $off 0 4]" : ""}]"
    if {[llength $pins] == 0} {
        continue
    }

    set by_name [lsort -dictionary -index 0 $pins]
    set swapped {}
    for {set i 1} {$i < [llength $by_name]} {incr i} {
        lassign [lindex $by_name [expr {$i - 1}]] below y_below
        lassign [lindex $by_name $i] name y
        if {$y <= $y_below} {
            lappend swapped [format "%s at y %.3f, %s at %.3f" $below [um $y_below] $name [um $y]]
        }
    }
    report [expr {[llength $swapped] == 0}] [expr {[llength $swapped] ? \
        "$group pins out of name order: [join [lrange $swapped 0 2] {; }]" : "$group pins in name order from south to north"}]

    set by_y  [lsort -integer -index 1 $pins]
    set gaps  {}
    for {set i 1} {$i < [llength $by_y]} {incr i} {
        lappend gaps [expr {[lindex $by_y $i 1] - [lindex $by_y [expr {$i - 1}] 1]}]
    }
    set gaps [lsort -integer -unique $gaps]
    set pitch_text [join [lsort -unique [lmap gap [list [lindex $gaps 0] [lindex $gaps end]] {
        format %.3f [um $gap]
    }]] " to "]
    report [expr {$gaps eq [list $pitch_units]}] "$group pin pitch [expr {[llength $gaps] ? $pitch_text : "none"}] um, target $pin_pitch"

    set lowest [lindex $by_y 0 1]
    report [expr {$lowest == round($first * $dbu)}] [format "%s first pin at y %.3f um, target %s" $group [um $lowest] $first]
}

# Clock, reset and scan pins
set die_width [um [$die dx]]
set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
foreach {side patterns} $pin_sides {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend planned $name
        incr count
        set box [$bterm getBBox]
        switch $side {
            south { set ok [expr {[$box yMin] == [$die yMin]}] }
            north {
                set centre [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
                set ok [expr {[$box yMax] == [$die yMax] && abs($centre - $die_width / 2) < 0.1 * $die_width}]
            }
        }
        if {!$ok} {
            lappend wrong $name
        }
        foreach pin [$bterm getBPins] {
            foreach pin_box [$pin getBoxes] {
                set layer [$pin_box getTechLayer]
                if {[$layer getRoutingLevel] > $top_level} {
                    lappend wrong "$name on [$layer getName]"
                }
            }
        }
    }
    report [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count pins on the $side edge ([join $patterns {, }])[expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : ""}]"
}

set unplanned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned} {
        lappend unplanned [$bterm getName]
    }
}
report [expr {[llength $unplanned] == 0}] \
    "[llength $unplanned] signal pins outside the plan[expr {[llength $unplanned] ? ": [lrange $unplanned 0 4]" : ""}]"

# -----------------------------------------------------------------------------
# Power grid layers
# -----------------------------------------------------------------------------
# Straps on M4 to M7 belong only to the SRAM grids, within a macro and its halo. Shapes
# under 1 um both ways are the landing pads of via stacks.
set stray 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < $dbu} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer in $supply_layers} {
                continue
            }
            set held 0
            if {$layer in $macro_grid_layers} {
                foreach macro $macros {
                    set box [$macro getBBox]
                    set margin [expr {$macro_halo * $dbu}]
                    if {[$wire xMin] >= [$box xMin] - $margin && [$wire xMax] <= [$box xMax] + $margin &&
                        [$wire yMin] >= [$box yMin] - $margin && [$wire yMax] <= [$box yMax] + $margin} {
                        set held 1
                    }
                }
            }
            if {!$held} {
                incr stray
            }
        }
    }
}
report [expr {$stray == 0}] "$stray supply straps outside M1, M2, M8, M9 and the SRAM grids"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# A chain runs from scan_in to SI, from each QN to the next SI, and from the last QN to
# scan_out. Repair may have put the SI behind buffers or inverter pairs of the functional
# fanout, so each step searches the whole tree of both.
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Returns {scan-in pins} {ports} reached from net through buffers and inverters
proc chain_step {net} {
    set pins  {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend pins $iterm
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    list $pins $ports
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths {}
set broken  {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend broken "chain $chain has no ports"
        continue
    }
    set net    [$scan_in getNet]
    set length 0
    set ended  0
    while {1} {
        lassign [chain_step $net] pins ports
        if {$scan_out in $ports && [llength $pins] == 0} {
            set ended 1
            break
        }
        if {[llength $pins] != 1} {
            lappend broken "chain $chain reaches [llength $pins] scan inputs after $length flip-flops"
            break
        }
        set inst [[lindex $pins 0] getInst]
        if {[dict get $scan_flops [$inst getName]]} {
            lappend broken "chain $chain meets [$inst getName] twice"
            break
        }
        dict set scan_flops [$inst getName] 1
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $chain ends in an open QN after $length flip-flops"
            break
        }
    }
    if {$ended} {
        lappend lengths $length
    }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
report [expr {[llength $broken] == 0}] "scan chains traced[expr {[llength $broken] ? ": [join $broken {; }]" : ""}]"
report [expr {[llength $lengths] == $scan_chains}] "[llength $lengths] chains from scan_in to scan_out, target $scan_chains"
report [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chain lengths [join $lengths {, }], balanced within one"
report [expr {$unchained == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flip-flops, $unchained outside the chains"

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] &&
        ![string match SDFH* [$master getName]] && ![string match DFFASR* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
report [expr {[llength $plain] == 0}] "[llength $plain] flip-flops without scan, the synchronizer's aside"

# -----------------------------------------------------------------------------
# Macro legality
# -----------------------------------------------------------------------------
# Origins on the manufacturing grid, and no two macros overlapping
set tech      [ord::get_db_tech]
set grid_step [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
    lassign [$inst getLocation] x y
    report [expr {$x % $grid_step == 0 && $y % $grid_step == 0}] \
        [format "%s origin (%.3f, %.3f) um on the %d nm grid" [$inst getName] [um $x] [um $y] $grid_step]
}

set overlaps 0
foreach a $macros {
    foreach b $macros {
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$a getId] < [$b getId] &&
            [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
            [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            incr overlaps
        }
    }
}
report [expr {$overlaps == 0}] "$overlaps pairs of overlapping macros"

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
# Every supply pin of every instance, macros and taps included, sits on a supply net.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne [$mterm getSigType]} {
            lappend unconnected "[$inst getName]/[$mterm getName]"
        }
    }
}
report [expr {[llength $unconnected] == 0}] \
    "[llength $unconnected] supply pins off their supply net[expr {[llength $unconnected] ? ": [lrange $unconnected 0 4]" : ""}]"

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set wired [expr {$net ne "NULL" && $net ne "" && [llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0}]
    report $wired "$supply has straps and block pins"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
