# =============================================================================
# abstract.tcl : LEF abstract of the block for the top
# =============================================================================
# write_abstract_lef gives the M9 straps as pins but the M8 straps only as obstructions,
# and obstructs M1 to M7 only under their shapes, which leaves channels through the
# block open to the top's router. This abstract is written from the database instead.

read_db $::env(FINAL_DB)

set block [ord::get_db_block]
set top   [$block getName]

# A derivative's macro takes its own cell name, while the database keeps the top module's
set cell  $top
if {[info exists ::env(ABSTRACT_CELL)] && $::env(ABSTRACT_CELL) ne ""} {
    set cell $::env(ABSTRACT_CELL)
}

set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]

if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "die origin at ([$die xMin], [$die yMin]), not at 0 0"
}

proc microns {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}

proc rect {box} {
    return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# Shapes grouped by layer, as {layer {rect ...}}
proc add_shape {shapes_name box} {
    upvar $shapes_name shapes
    dict lappend shapes [[$box getTechLayer] getName] [rect $box]
}

proc write_port {stream shapes} {
    puts $stream "    PORT"
    dict for {layer rects} $shapes {
        puts $stream "      LAYER $layer ;"
        foreach line $rects {
            puts $stream "        $line"
        }
    }
    puts $stream "    END"
}

set stream [open $::env(ABSTRACT_LEF) w]
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "UNITS"
puts $stream "  DATABASE MICRONS [expr {int($dbu)}] ;"
puts $stream "END UNITS"
puts $stream ""
puts $stream "MACRO $cell"
puts $stream "  CLASS BLOCK ;"
puts $stream "  FOREIGN $cell 0 0 ;"
puts $stream "  ORIGIN 0 0 ;"
puts $stream "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $stream "  SYMMETRY X Y ;"

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------
set signals 0
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$term getSigType] ne "SIGNAL"} {
        continue
    }
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            add_shape shapes $box
        }
    }
    if {![dict size $shapes]} {
        error "pin [$term getName] has no shape"
    }
    puts $stream "  PIN [$term getName]"
    puts $stream "    DIRECTION [$term getIoType] ;"
    puts $stream "    USE SIGNAL ;"
    write_port $stream $shapes
    puts $stream "  END [$term getName]"
    incr signals
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
# Every M8 and M9 shape of a supply net is a pin, the straps and the metal patches
# around their vias alike, so that the top's router keeps its distance from both.
set supply_layers {M8 M9}
foreach {name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no supply net $name"
    }
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
                add_shape shapes $box
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $shapes $layer]} {
            error "supply net $name has no shape on $layer"
        }
    }
    puts $stream "  PIN $name"
    puts $stream "    DIRECTION INOUT ;"
    puts $stream "    USE $use ;"
    write_port $stream $shapes
    puts $stream "  END $name"
    puts "Abstract: $name on [join [lmap {layer rects} $shapes { format "%s (%d)" $layer [llength $rects] }] {, }]"
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------
# Signals route on M1 to M7 over the whole block, so the top gets none of those layers.
set obstructed {M1 M2 M3 M4 M5 M6 M7}
puts $stream "  OBS"
foreach layer $obstructed {
    puts $stream "    LAYER $layer ;"
    puts $stream "      [rect $die]"
}
puts $stream "  END"
puts $stream "END $cell"
puts $stream ""
puts $stream "END LIBRARY"
close $stream

puts "Abstract: $cell $width x $height um, $signals signal pins, obstructed [lindex $obstructed 0] to [lindex $obstructed end]"
