# =============================================================================
# spares.tcl : spare gate clusters for metal-only fixes
# =============================================================================

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix spare

# -----------------------------------------------------------------------------
# Cells by function
# -----------------------------------------------------------------------------
# Reference functions over the input pins in name order (A1 A2 B of an AOI21 are a b c)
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

# Output column of a Liberty function over the given inputs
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

# The main threshold flavour is the name tail of the most cell area. By count the
# combinational cells are mostly RVT, but the flip-flops are LVT alone.
set tails {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_([A-Za-z]+)$} [$master getName] -> tail]} {
        dict incr tails $tail [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $tails] 0]

# The smallest cell of each function in that flavour, outside PLACE_DONT_USE
set references {}
dict for {function reference} $functions {
    set letters [lsort -unique [regexp -all -inline {[a-d]} $reference]]
    dict set references [list [llength $letters] [truth_table $reference $letters]] $function
}
set chosen {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {![string match *_$flavour $name]} {
        continue
    }
    set excluded 0
    foreach pattern $::env(PLACE_DONT_USE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    set inputs  {}
    set outputs {}
    foreach pin [get_lib_pins -of_objects $cell] {
        switch [get_property $pin direction] {
            input  { lappend inputs [get_name $pin] }
            output { lappend outputs [get_property $pin function] }
        }
    }
    if {$excluded || [llength $outputs] != 1 || [lindex $outputs 0] eq "" || [llength $inputs] > 4} {
        continue
    }
    set inputs [lsort $inputs]
    set key    [list [llength $inputs] [truth_table [lindex $outputs 0] $inputs]]
    if {![dict exists $references $key]} {
        continue
    }
    set function [dict get $references $key]
    set area     [get_property $cell area]
    if {![dict exists $chosen $function] || $area < [lindex [dict get $chosen $function] 1]} {
        dict set chosen $function [list $name $area]
    }
}

set members {}
foreach {function count} $::env(SPARE_CLUSTER) {
    if {![dict exists $chosen $function]} {
        error "Spares: no $function cell in flavour $flavour outside PLACE_DONT_USE"
    }
    set master [$db findMaster [lindex [dict get $chosen $function] 0]]
    for {set n 1} {$n <= $count} {incr n} {
        lappend members $function $n $master
    }
}
set tie_function $::env(SPARE_TIE)
if {![dict exists $chosen $tie_function]} {
    error "Spares: no $tie_function cell in flavour $flavour outside PLACE_DONT_USE"
}
set tie_master [$db findMaster [lindex [dict get $chosen $tie_function] 0]]
lappend members $tie_function 1 $tie_master
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}

# -----------------------------------------------------------------------------
# Cluster footprint
# -----------------------------------------------------------------------------
# Two rows, the lower one filled up to half the total width
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set total 0
foreach {function n master} $members {
    incr total [$master getWidth]
}
set offsets {}
set x     0
set level 0
set width 0
foreach {function n master} $members {
    if {$level == 0 && 2 * ($x + [$master getWidth]) > $total + [$master getWidth]} {
        set width $x
        set x     0
        set level 1
    }
    lappend offsets [list $x $level]
    incr x [$master getWidth]
}
set width [expr {max($width, $x)}]

# -----------------------------------------------------------------------------
# Free spots
# -----------------------------------------------------------------------------
# Row pieces by height. Tapcell cut them around every macro and its halo, and the macro
# boxes grown by the halo are checked once more.
set pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set halo    [expr {round($::env(MACRO_HALO) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc overlaps_macro {x0 y0 x1 y1} {
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Lower-left corner, on the site grid, of the free two-row spot whose centre lies
# nearest to (x y), Manhattan
proc nearest_spot {x y} {
    set best     {}
    set distance inf
    dict for {y0 row} $::pieces {
        set y1 [expr {$y0 + $::row_height}]
        if {![dict exists $::pieces $y1]} {
            continue
        }
        foreach piece $row {
            lassign $piece x0 x1 orient
            if {$x1 - $x0 < $::width} {
                continue
            }
            set left [expr {min(max($x - $::width / 2, $x0), $x1 - $::width)}]
            set left [expr {$x0 + (($left - $x0) / $::site_width) * $::site_width}]
            set right [expr {$left + $::width}]
            set d [expr {abs($left + $::width / 2 - $x) + abs($y1 - $y)}]
            if {$d >= $distance} {
                continue
            }
            foreach upper [dict get $::pieces $y1] {
                lassign $upper ux0 ux1 upper_orient
                if {$ux0 <= $left && $ux1 >= $right && ![overlaps_macro $left $y0 $right [expr {$y1 + $::row_height}]]} {
                    set best     [list $left $y0 $orient $upper_orient]
                    set distance $d
                }
            }
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
# Cells, tie net and places of one cluster, named by its lower row and first site
set centres {}
proc add_cluster {spot} {
    global block members offsets row_height site_width width core prefix tie_function tie_pin
    if {$spot eq ""} {
        error "Spares: no free two-row spot $width units wide"
    }
    lassign $spot left bottom orient upper_orient
    set row  [expr {($bottom - [$core yMin]) / $row_height}]
    set site [expr {($left - [$core xMin]) / $site_width}]
    set name "${prefix}_${row}_${site}"

    set tie_net [odb::dbNet_create $block "${name}_tie"]
    foreach {function n master} $members offset $offsets {
        lassign $offset dx level
        set inst [odb::dbInst_create $block $master "${name}_${function}_${n}"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setOrient [expr {$level ? $upper_orient : $orient}]
        $inst setLocation [expr {$left + $dx}] [expr {$bottom + $level * $row_height}]
        $inst setPlacementStatus PLACED
    }
    [[$block findInst "${name}_${tie_function}_1"] findITerm $tie_pin] connect $tie_net
    lappend ::centres [list [expr {$left + $width / 2}] [expr {$bottom + $row_height}]]
}

proc covered {x y} {
    foreach centre $::centres {
        lassign $centre cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $::pitch} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# A diagonal grid: points at most one pitch apart in x and y on a lattice that spans the
# core edge to edge, every other one left out. Any point of the core then lies within
# one pitch of a grid point, Manhattan, with half the clusters of a square grid. Points
# over a macro or its halo are left out.
set core    [$block getCoreArea]
set pitch   [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set lines   [expr {int(ceil([$core dy] / $pitch))}]
set step_x  [expr {[$core dx] / double($columns)}]
set step_y  [expr {[$core dy] / double($lines)}]

for {set line 0} {$line <= $lines} {incr line} {
    for {set column [expr {$line % 2}]} {$column <= $columns} {incr column 2} {
        set x [expr {round([$core xMin] + $column * $step_x)}]
        set y [expr {round([$core yMin] + $line * $step_y)}]
        if {[overlaps_macro $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
            continue
        }
        add_cluster [nearest_spot $x $y]
    }
}
set grid_clusters [llength $centres]

# -----------------------------------------------------------------------------
# Fill beside the macros
# -----------------------------------------------------------------------------
# Row points every 2 um along every other row that lie beyond one pitch of every
# cluster are served one group at a time: the first point left and those within one
# pitch of it get a cluster at the free spot nearest to their mean. The first point
# goes even where that spot misses it, so that the loop ends.
set sample  [expr {round(2.0 * $dbu)}]
set open    {}
dict for {y0 row} $pieces {
    if {(($y0 - [$core yMin]) / $row_height) % 2} {
        continue
    }
    foreach piece $row {
        lassign $piece x0 x1
        for {set x [expr {$x0 + $sample / 2}]} {$x < $x1} {incr x $sample} {
            if {![covered $x $y0]} {
                lappend open [list $x $y0]
            }
        }
    }
}
while {[llength $open]} {
    lassign [lindex $open 0] first_x first_y
    set sum_x 0
    set sum_y 0
    set count 0
    foreach point $open {
        lassign $point x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $pitch} {
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    add_cluster [nearest_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set remaining {}
    foreach point [lrange $open 1 end] {
        if {![covered {*}$point]} {
            lappend remaining $point
        }
    }
    set open $remaining
}

# Repair resizes, removes and rebuilds cells that were put in by hand unless they are
# marked, so the mark comes once the clusters are wired.
set_dont_touch [get_cells ${prefix}_*]
set_dont_touch [get_nets ${prefix}_*]

set cluster_area 0.0
set names {}
foreach {function n master} $members {
    set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$n == 1} {
        lappend names "$function [$master getName]"
    }
}
set clusters [llength $centres]
puts [format "Spares: %d clusters (%d on the grid, %d beside macros) of %d cells, %.1f um2, grid step %.2f x %.2f um" \
          $clusters $grid_clusters [expr {$clusters - $grid_clusters}] [expr {[llength $members] / 3}] \
          [expr {$clusters * $cluster_area}] [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
puts "Spares: [join $names {, }]"
