# =============================================================================
# route_nets.tcl : routes the listed nets with all other wiring held
# =============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

set block [ord::get_db_block]
set out   $::env(STAGE_DIR)
file mkdir $out

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------
set routed {}
set list [open $::env(ECO_NETS)]
foreach line [split [read $list] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "ECO: $name is no signal net of the design"
    }
    dict set routed $name 1
}
close $list

dict for {name _} $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------
# The router moves the wires of ordinary nets to make way, fixed or not. In this
# session every other net becomes special, with its wires, vias and patches copied
# shape by shape into fixed special wiring, which the router leaves alone.
proc hold_net {net shape iterator} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net FIXED]
        odb::dbWireShapeItr_begin $iterator $wire
        while {[odb::dbWireShapeItr_next $iterator $shape]} {
            if {[odb::dbShape_isVia $shape]} {
                lassign [odb::dbShape_getViaXY $shape] x y
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
                    [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                    [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set start   [clock milliseconds]
set shape   [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held    0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    hold_net $net $shape $iterator
    incr held
}
puts [format "ECO: %d nets held as special wiring in %.1f s" $held \
          [expr {([clock milliseconds] - $start) / 1000.0}]]

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
set start [clock milliseconds]
set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1
puts [format "ECO: %d nets routed in %.1f s" [dict size $routed] \
          [expr {([clock milliseconds] - $start) / 1000.0}]]

write_def $out/routed.def

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Pins that the metal of a net does not join to the group of its first pin
proc open_pins {net} {
    set shapes {}
    set groups {}
    set pins {}

    # Pin shapes
    foreach iterm [$net getITerms] {
        set first [llength $shapes]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lappend groups $first
        }
        lappend pins $first
    }
    foreach bterm [$net getBTerms] {
        set first [llength $shapes]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend groups $first
            }
        }
        lappend pins $first
    }
    if {[llength $pins] < 2} {
        return 0
    }

    # Wire and via shapes
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [expr {[llength $pins] - 1}]
    }
    set shape    [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        set first [llength $shapes]
        if {[odb::dbShape_isVia $shape]} {
            lassign [odb::dbShape_getViaXY $shape] x y
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
                                    [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] \
                                    [expr {[$box yMax] + $y}]]
                lappend groups $first
            }
        } else {
            lappend shapes [list [[odb::dbShape_getTechLayer $shape] getName] \
                                [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                                [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
            lappend groups $first
        }
    }

    # Shapes that touch on one layer join their groups until nothing changes.
    set count [llength $shapes]
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $shapes $i] layer x1 y1 x2 y2
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $shapes $j] other u1 v1 u2 v2
                if {$layer ne $other || $u1 > $x2 || $x1 > $u2 || $v1 > $y2 || $y1 > $v2} {
                    continue
                }
                set a [lindex $groups $i]
                set b [lindex $groups $j]
                if {$a == $b} {
                    continue
                }
                set low [expr {min($a, $b)}]
                set high [expr {max($a, $b)}]
                set groups [lmap group $groups {expr {$group == $high ? $low : $group}}]
                set changed 1
            }
        }
    }

    set apart 0
    set joined [lindex $groups [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] {
        if {[lindex $groups $pin] != $joined} {
            incr apart
        }
    }
    return $apart
}

# Violations against held wiring are reported but never repaired, because the held
# shapes cannot move.
if {[file size $out/drc.rpt] > 0} {
    error "ECO: violations left after routing, see $out/drc.rpt"
}
set opens 0
dict for {name _} $routed {
    set count [open_pins [$block findNet $name]]
    if {$count > 0} {
        puts "ECO: $name has $count pins cut off from its first pin"
        incr opens $count
    }
}
if {$opens > 0} {
    error "ECO: $opens pins left unconnected"
}
