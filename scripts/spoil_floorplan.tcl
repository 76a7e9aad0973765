# =============================================================================
# spoil_floorplan.tcl : bad copy of the placement for the floorplan check
# =============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc pin_shape {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc move_pin {bterm layer box} {
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus FIRM
}

proc shifted {box dy} {
    lassign $box x0 y0 x1 y1
    list $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}]
}

# SRAM turned away from its logic
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "Spoiled: [$inst getName] turned to R0"
        break
    }
}

# West pin on the north edge
set die   [$block getDieArea]
set bterm [$block findBTerm s_axis_tvalid]
lassign [pin_shape $bterm] layer
move_pin $bterm $layer [list [expr {[$die xMax] / 4}] [expr {[$die yMax] - 100}] \
    [expr {[$die xMax] / 4 + 100}] [$die yMax]]
puts "Spoiled: s_axis_tvalid moved to the north edge"

# Two east pins swapped
set first  [$block findBTerm {m_axis_tdata[7]}]
set second [$block findBTerm {m_axis_tdata[8]}]
lassign [pin_shape $first] first_layer first_box
lassign [pin_shape $second] second_layer second_box
move_pin $first $second_layer $second_box
move_pin $second $first_layer $first_box
puts "Spoiled: m_axis_tdata\[7\] and m_axis_tdata\[8\] swapped"

# One west pin a track off its pitch
set bterm [$block findBTerm {drs_tdata[20]}]
lassign [pin_shape $bterm] layer box
move_pin $bterm $layer [shifted $box [$layer getPitch]]
puts "Spoiled: drs_tdata\[20\] moved one track north"

# Strobe group a track off its first position
foreach bterm [$block getBTerms] {
    if {[string match tim_* [$bterm getName]]} {
        lassign [pin_shape $bterm] layer box
        move_pin $bterm $layer [shifted $box [$layer getPitch]]
    }
}
puts "Spoiled: tim_* pins moved one track north"

# Scan chain 0 cut at its first flip-flop
set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        puts "Spoiled: scan_in\[0\] cut from [[$iterm getInst] getName]"
        break
    }
}

# Two macros overlapping
set map_macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set map_macro $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64" && $map_macro ne ""} {
        $inst setPlacementStatus PLACED
        $inst setLocation {*}[$map_macro getLocation]
        $inst setPlacementStatus FIRM
        puts "Spoiled: [$inst getName] moved onto [$map_macro getName]"
        break
    }
}

# One standard cell off its ground
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match INV* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
                $iterm disconnect
                puts "Spoiled: [$inst getName] taken off its ground"
            }
        }
        break
    }
}

# Die one site wider, core one site east
set step [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]]
$block setCoreArea [odb::new_Rect [expr {[$core xMin] + $step}] [$core yMin] [expr {[$core xMax] + $step}] [$core yMax]]
puts "Spoiled: die widened and core shifted east by one site"

write_db $::env(SPOILED_DB)
