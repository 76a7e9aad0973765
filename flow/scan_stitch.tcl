# =============================================================================
# scan_stitch.tcl : eight balanced scan chains stitched by location
# =============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Scan flip-flops west to east
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
    error "Scan: $total scan flip-flops for $chains chains"
}

# Removes a cell whose outputs drive nothing, then the cells that only fed it.
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unloaded [$iterm getInst]
            }
        }
    }
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net  [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set first 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set strip [lrange $flops $first [expr {$first + $count - 1}]]
    incr first $count
    lappend lengths $count

    # Each chain takes a strip of equal count. It climbs the west half of the strip and
    # comes back down the east half, so that both its ends lie near the south edge.
    set half [expr {($count + 1) / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [concat $west $east]

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    foreach entry $order {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN]]
    }

    # Chain output: the RTL ties scan_out low, and the cells of that tie go.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied     [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unloaded [$iterm getInst]
            }
        }
    }
}

puts "Scan: $total flip-flops in $chains chains of [join $lengths {, }]"
