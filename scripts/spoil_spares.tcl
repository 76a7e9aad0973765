# =============================================================================
# spoil_spares.tcl : database copy, one cluster gone, one input open
# =============================================================================

source [file join [file dirname [info script]] check_common.tcl]

read_design
set block [ord::get_db_block]
set core  [$block getCoreArea]

# Spare cells by cluster
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}
if {[dict size $clusters] < 2} {
    fail_run "fewer than two spare clusters to spoil"
}

# The cluster nearest the middle of the core goes, with its tie net, which leaves the
# cells around it twice as far from the next one.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest  ""
set distance inf
dict for {cluster insts} $clusters {
    lassign [[lindex $insts 0] getLocation] x y
    set d [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$d < $distance} {
        set nearest  $cluster
        set distance $d
    }
}
# The database refuses to remove a cell or net that is marked dont-touch.
set net [$block findNet "${nearest}_tie"]
if {$net ne "NULL"} {
    $net setDoNotTouch 0
}
foreach inst [dict get $clusters $nearest] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
if {$net ne "NULL"} {
    odb::dbNet_destroy $net
}
puts "Spoiled: cluster $nearest removed"

# One input of another cluster's first NAND gate comes off its tie net.
dict unset clusters $nearest
set cluster [lindex [dict keys $clusters] 0]
set gate    [$block findInst "${cluster}_nand2_1"]
if {$gate eq "NULL"} {
    fail_run "no gate ${cluster}_nand2_1 to spoil"
}
# The marks come back afterwards, so that only the open input fails.
foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        $net setDoNotTouch 0
        $gate setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
        $gate setDoNotTouch 1
        puts "Spoiled: [$gate getName]/[[$iterm getMTerm] getName] left open"
        break
    }
}

set spoiled [required_env SPOILED_DB]
file mkdir [file dirname $spoiled]
if {[file extension $spoiled] eq ".def"} {
    write_def $spoiled
} else {
    write_db $spoiled
}
