# =============================================================================
# spoil_floorplan.tcl : bad copy of the placement for the floorplan check
# =============================================================================
# Turns one SRAM away from its logic, moves a west pin to the north edge, cuts one scan
# chain, moves one macro onto another, takes one cell off its supply, widens the die and
# shifts the core, so that the check must fail on each of these items.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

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
foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] / 4}] [expr {[$die yMax] - 100}] \
    [expr {[$die xMax] / 4 + 100}] [$die yMax]
$pin setPlacementStatus FIRM
puts "Spoiled: s_axis_tvalid moved to the north edge"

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
