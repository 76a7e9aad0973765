# =============================================================================
# check_spares.tcl : spare clusters, ties, area and reach
# =============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set distance_max      15.0
set area_share_range  {0.5 2.0}
set macro_halo        2.0
set cluster_functions {inverter buffer nand2 nor2 aoi21 oai21 xor2}
set skip_pattern      {^(FILLER|DECAP|TAPCELL)}
set name_pattern      {^spare_(\d+_\d+)_([a-z0-9]+)_(\d+)$}

set checks {spare_cells spare_places spare_area spare_distance spare_inputs spare_outputs spare_kept spare_hold}

read_design [required_env CHECK_LIBS]
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set report [open_report "Spare cells" $checks]

# -----------------------------------------------------------------------------
# Functions
# -----------------------------------------------------------------------------
# Reference functions over the input pins in name order
set functions {
    inverter {!a}
    buffer   {a}
    nand2    {!(a*b)}
    nor2     {!(a+b)}
    aoi21    {!(a*b+c)}
    oai21    {!((a+b)*c)}
    aoi22    {!(a*b+c*d)}
    oai22    {!((a+b)*(c+d))}
    xor2     {a^b}
    tielo    {0}
    tiehi    {1}
}

proc truth_table {function inputs} {
    # A flip-flop's function names its state, which is no input.
    foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        if {$word ni $inputs} {
            return {}
        }
    }
    set expression [string map {* & + |} $function]
    set count      [llength $inputs]
    set column     {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set values {}
        for {set i 0} {$i < $count} {incr i} {
            dict set values [lindex $inputs $i] [expr {($row >> ($count - 1 - $i)) & 1}]
        }
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]} bound
        lappend column [expr "([subst $bound]) & 1"]
    }
    return $column
}

set references {}
dict for {function reference} $functions {
    set letters [lsort -unique [regexp -all -inline {[a-d]} $reference]]
    dict set references [list [llength $letters] [truth_table $reference $letters]] $function
}

# Function of a master by its Liberty view, "" where it is none of the references
proc master_function {master} {
    set name [$master getName]
    if {[dict exists $::master_functions $name]} {
        return [dict get $::master_functions $name]
    }
    set function ""
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell]} {
        set inputs  {}
        set outputs {}
        foreach pin [get_lib_pins -of_objects [lindex $cell 0]] {
            switch [get_property $pin direction] {
                input  { lappend inputs [get_name $pin] }
                output { lappend outputs [get_property $pin function] }
            }
        }
        if {[llength $outputs] == 1 && [lindex $outputs 0] ne "" && [llength $inputs] <= 4} {
            set key [list [llength $inputs] [truth_table [lindex $outputs 0] [lsort $inputs]]]
            if {[dict exists $::references $key]} {
                set function [dict get $::references $key]
            }
        }
    }
    dict set ::master_functions $name $function
    return $function
}
set master_functions {}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
set spares     {}
set clusters   {}
set others     {}
set macros     {}
set cell_area  0.0
set spare_area 0.0
set hold_cells 0
set misnamed   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
        lappend macros [$inst getBBox]
        continue
    }
    if {[regexp $skip_pattern [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* $name]} {
        incr hold_cells
    }
    if {![string match spare_* $name]} {
        lappend others $inst
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    if {![regexp $name_pattern $name -> cluster label]} {
        lappend misnamed "$name (no cluster in the name)"
        continue
    }
    set function [master_function $master]
    if {$function ne $label} {
        lappend misnamed "$name ([$master getName] is [expr {$function eq "" ? "no reference function" : $function}])"
    }
    lappend spares $inst
    dict lappend clusters $cluster $inst
    dict set spare_function $inst $function
}
if {![llength $others]} {
    fail_run "no standard cell in [design_name]"
}

# -----------------------------------------------------------------------------
# Counts by function
# -----------------------------------------------------------------------------
set counts {}
foreach inst $spares {
    set key [list [dict get $spare_function $inst] [[$inst getMaster] getName]]
    dict incr counts $key
}
puts $report [format "%-10s %-24s %8s" Function Cell Count]
foreach key [lsort -index 0 [dict keys $counts]] {
    puts $report [format "%-10s %-24s %8d" {*}$key [dict get $counts $key]]
}
puts $report ""

# A full cluster holds every required function and one tie cell.
set full    {}
set partial {}
dict for {cluster insts} $clusters {
    set present {}
    set ties    0
    foreach inst $insts {
        set function [dict get $spare_function $inst]
        lappend present $function
        if {[string match tie* $function]} {
            incr ties
        }
    }
    set missing {}
    foreach function $cluster_functions {
        if {$function ni $present} {
            lappend missing $function
        }
    }
    if {[llength $missing] || $ties != 1} {
        lappend partial "$cluster (missing [join $missing {, }], $ties tie cells)"
    } else {
        lappend full $cluster
    }
}
set status [expr {[llength $full] && ![llength $partial] && ![llength $misnamed] ? "PASS" : "FAIL"}]
set text [format "%d spare cells in %d clusters, %d of them full (%s and one tie cell)" \
              [llength $spares] [dict size $clusters] [llength $full] [join $cluster_functions {, }]]
if {[llength $partial]} {
    append text ", not full: [join [lrange $partial 0 4] {; }]"
}
if {[llength $misnamed]} {
    append text ", named against their cell: [join [lrange $misnamed 0 4] {; }]"
}
verdict $report spare_cells $status $text

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------
set halo      [expr {round($macro_halo * $dbu)}]
set core      [$block getCoreArea]
set misplaced {}
foreach inst $spares {
    set box [$inst getBBox]
    set where ""
    if {![$inst isPlaced]} {
        set where "not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
                  || [$box yMax] > [$core yMax]} {
        set where "outside the core"
    } else {
        foreach macro $macros {
            if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo
                && [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
                set where "within a macro's halo"
            }
        }
    }
    if {$where ne ""} {
        lappend misplaced "[$inst getName] $where"
    }
}
verdict $report spare_places [expr {[llength $misplaced] ? "FAIL" : "PASS"}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] spare cells misplaced: [join [lrange $misplaced 0 4] {; }]" \
               : "every spare cell placed in the core, clear of the macros and their $macro_halo um halo"}]

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------
set share [expr {100.0 * $spare_area / $cell_area}]
lassign $area_share_range share_min share_max
puts $report [format "%-22s %12.1f um2" "Standard cells" $cell_area]
puts $report [format "%-22s %12.1f um2, %.2f %%" "Spare cells" $spare_area $share]
verdict $report spare_area [expr {$share >= $share_min && $share <= $share_max ? "PASS" : "FAIL"}] \
    [format "%.1f um2 of %.1f um2 standard cells (%.2f %%), bounds %.1f to %.1f %%" \
         $spare_area $cell_area $share $share_min $share_max]

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------
# The distance from a cell to a cluster is the Manhattan distance between the cell's
# centre and the centre of the cluster member farthest from it. For each diagonal
# direction a cluster keeps the least projection of its members, from which that
# farthest member follows at once.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set directions {{1 1} {1 -1} {-1 1} {-1 -1}}
set bin        [expr {$distance_max * $dbu}]
set bins       {}
set extents    {}
foreach cluster $full {
    set least {}
    set sum_x 0.0
    set sum_y 0.0
    set insts [dict get $clusters $cluster]
    foreach direction $directions {
        lassign $direction sx sy
        lappend least [tcl::mathfunc::min {*}[lmap inst $insts {
            lassign [centre $inst] x y
            expr {$sx * $x + $sy * $y}
        }]]
    }
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set key [list [expr {int(floor($sum_x / [llength $insts] / $bin))}] \
                  [expr {int(floor($sum_y / [llength $insts] / $bin))}]]
    dict lappend bins $key [list $cluster $least]
    lappend extents [list $cluster $least]
}

proc reach {x y candidates} {
    set best         inf
    set best_cluster ""
    foreach candidate $candidates {
        lassign $candidate cluster least
        set far 0.0
        foreach direction $::directions bound $least {
            lassign $direction sx sy
            set far [expr {max($far, $sx * $x + $sy * $y - $bound)}]
        }
        if {$far < $best} {
            set best         $far
            set best_cluster $cluster
        }
    }
    list $best $best_cluster
}

set worst         -1.0
set worst_cell    ""
set worst_cluster ""
set beyond        0
if {[llength $full]} {
    foreach inst $others {
        lassign [centre $inst] x y
        set bx [expr {int(floor($x / $bin))}]
        set by [expr {int(floor($y / $bin))}]
        set candidates {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {[dict exists $bins $key]} {
                    lappend candidates {*}[dict get $bins $key]
                }
            }
        }
        lassign [reach $x $y $candidates] distance cluster
        if {$distance > $bin} {
            lassign [reach $x $y $extents] distance cluster
            incr beyond
        }
        if {$distance > $worst} {
            set worst         $distance
            set worst_cell    $inst
            set worst_cluster $cluster
        }
    }
}
if {$worst_cell eq ""} {
    verdict $report spare_distance FAIL "no full cluster to measure from"
} else {
    lassign [centre $worst_cell] x y
    set worst_um [expr {$worst / $dbu}]
    verdict $report spare_distance [expr {$worst_um <= $distance_max ? "PASS" : "FAIL"}] \
        [format "every full cluster within %.2f um of %d standard cells, Manhattan to its farthest member,\
                 limit %.1f um; farthest cell %s at (%.2f %.2f) to cluster %s, %d cells beyond the limit" \
             $worst_um [llength $others] $distance_max [$worst_cell getName] [expr {$x / $dbu}] \
             [expr {$y / $dbu}] $worst_cluster $beyond]
}

# -----------------------------------------------------------------------------
# Ties and open outputs
# -----------------------------------------------------------------------------
# An input is tied when its net is driven by a spare tie cell and reaches spare cells alone.
proc tie_driven {net} {
    set drivers {}
    set foreign {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lappend drivers $inst
        } elseif {![string match spare_* [$inst getName]]} {
            lappend foreign $inst
        }
    }
    if {[llength [$net getBTerms]] || [llength $foreign] || [llength $drivers] != 1} {
        return 0
    }
    set driver [lindex $drivers 0]
    expr {[string match spare_* [$driver getName]]
          && [string match tie* [master_function [$driver getMaster]]]}
}

set untied    {}
set driven    {}
set inputs    0
set outputs   0
set tie_nets  {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            incr inputs
            if {$net eq "NULL" || ![tie_driven $net]} {
                lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
            if {$net eq "NULL"} {
                continue
            }
            if {[string match tie* [dict get $spare_function $inst]]} {
                dict set tie_nets [$net getName] $net
            } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                lappend driven "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict $report spare_inputs [expr {[llength $untied] ? "FAIL" : "PASS"}] \
    [expr {[llength $untied] ? "[llength $untied] of $inputs spare inputs not tied: [join [lrange $untied 0 4] {, }]" \
               : "$inputs spare inputs, each on a spare tie cell's net that feeds spare cells alone"}]
verdict $report spare_outputs [expr {[llength $driven] ? "FAIL" : "PASS"}] \
    [expr {[llength $driven] ? "[llength $driven] spare outputs drive a load: [join [lrange $driven 0 4] {, }]" \
               : "every spare gate output open, tie outputs aside"}]

# -----------------------------------------------------------------------------
# Kept from repair
# -----------------------------------------------------------------------------
# The mark lives in the database and is lost in a DEF.
if {[file extension $::env(CHECK_DB)] eq ".def"} {
    verdict $report spare_kept N/A "a DEF holds no dont-touch mark"
} else {
    set loose {}
    foreach inst $spares {
        if {![$inst isDoNotTouch]} {
            lappend loose [$inst getName]
        }
    }
    dict for {name net} $tie_nets {
        if {![$net isDoNotTouch]} {
            lappend loose $name
        }
    }
    verdict $report spare_kept [expr {[llength $loose] ? "FAIL" : "PASS"}] \
        [expr {[llength $loose] ? "[llength $loose] spare cells or tie nets not marked dont-touch: [join [lrange $loose 0 4] {, }]" \
                   : "[llength $spares] spare cells and [dict size $tie_nets] tie nets marked dont-touch"}]
}

# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------
# The structure check counts hold* instances as hold cells.
set counted [llength [lsearch -all -glob [lmap inst $spares {$inst getName}] hold*]]
verdict $report spare_hold [expr {$counted ? "FAIL" : "PASS"}] \
    "$counted spare cells among the $hold_cells hold* instances that the structure check counts"

finish_run $report
