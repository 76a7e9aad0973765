# =============================================================================
# pin_spans.tcl : where the registers of each signal pin group sit
# =============================================================================
# Reads a placed database (PINS_DB) and, for each signal pin group, follows every
# port through buffers and inverters to the flip-flops or macro pins that it meets
# first. It prints, for each group, the y range and median of those cells and the
# span that the group's pins at the planned pitch take when centred on the median,
# rounded to the pin layer's track grid. The floorplan section of the block
# specification takes its pin spans from this report.

set groups {
    tim_*     west
    drs_*     west
    s_axis_*  west
    m_axis_*  east
}
set pitch_um  0.192
set pin_layer M4
set depth_max 4

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

set layer        [[ord::get_db_tech] findLayer $pin_layer]
set track_grid   [[$block findTrackGrid $layer] getGridPatternY 0]
set track_origin [lindex $track_grid 0]
set track_step   [lindex $track_grid 2]

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master getType] eq "BLOCK"}
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

# Registers that a net reaches through repeaters, forward (loads) or backward (driver)
proc reach {net forward depth} {
    set found {}
    if {$net eq "NULL" || $depth > $::depth_max} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set type [[$iterm getMTerm] getIoType]
        if {$forward && $type ne "INPUT"} {
            continue
        }
        if {!$forward && $type ne "OUTPUT"} {
            continue
        }
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            foreach other [$inst getITerms] {
                set other_type [[$other getMTerm] getIoType]
                if {($forward && $other_type eq "OUTPUT") || (!$forward && $other_type eq "INPUT")} {
                    lappend found {*}[reach [$other getNet] $forward [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc median {values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    if {$n % 2} {
        return [lindex $sorted [expr {$n / 2}]]
    }
    expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}
}

puts [format "%-10s %-5s %5s %9s %8s %8s %8s %8s %9s %9s" group edge pins registers "y min" "y med" \
          "y max" "x med" "first pin" "last pin"]
set failures 0
foreach {pattern edge} $groups {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend ports $bterm
        }
    }
    set ys {}
    set xs {}
    set seen [dict create]
    foreach bterm $ports {
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        foreach inst [reach [$bterm getNet] $forward 0] {
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set box [$inst getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    if {[llength $ports] == 0 || [llength $ys] == 0} {
        puts "ERROR: group $pattern: [llength $ports] ports, [llength $ys] registers reached"
        incr failures
        continue
    }
    set n      [llength $ports]
    set centre [median $ys]
    set half   [expr {($n - 1) * $pitch_um / 2.0}]
    set first  [expr {round(($centre - $half) * $dbu)}]
    set first  [expr {$first - (($first - $track_origin) % $track_step)}]
    set last   [expr {$first + ($n - 1) * round($pitch_um * $dbu)}]
    puts [format "%-10s %-5s %5d %9d %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f" $pattern $edge $n [llength $ys] \
              [tcl::mathfunc::min {*}$ys] $centre [tcl::mathfunc::max {*}$ys] [median $xs] \
              [expr {$first / $dbu}] [expr {$last / $dbu}]]
}
if {$failures} {
    error "pin_spans: $failures groups could not be traced"
}
