# =============================================================================
# spoil_database.tcl : database copy, cells SLVT and hold cells added
# =============================================================================

source [file join [file dirname [info script]] check_common.tcl]

read_design
set db      [ord::get_db]
set block   [ord::get_db_block]
set swapped 0

# Every cell with an SLVT twin takes it, which is far over the SLVT limit. The database
# refuses to swap the spare cells, which are marked dont-touch, so they stay.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base] || [$inst isDoNotTouch]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && ![string match TAPCELL* $base]} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "Spoiled: $swapped cells turned SLVT"

# A thousand more hold cells, named as hold repair names them
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 1000} {incr i} {
    odb::dbInst_create $block $buffer "hold_spoiled_$i"
}
puts "Spoiled: 1000 hold cells added"

set spoiled [required_env SPOILED_DB]
file mkdir [file dirname $spoiled]
if {[file extension $spoiled] eq ".def"} {
    write_def $spoiled
} else {
    write_db $spoiled
}
