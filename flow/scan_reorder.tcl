# =============================================================================
# scan_reorder.tcl : scan chains reordered along the clock tree
# =============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Flip-flop whose SI a net reaches. Repair may have put buffers or pairs of inverters
# into the link, so the search passes both and takes an SI only behind an even count of
# inverters.
proc next_scan_flop {net {inverted 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
            return $inst
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
            set parity [expr {$inverted ^ [string match INV* $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_scan_flop [$output getNet] $parity]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------
set orders {}
set total  0
for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    set flop  [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$flop ne ""} {
        lappend order $flop
        set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    lappend orders $order
    incr total [llength $order]
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$total != $flops} {
    error "Scan: chains hold $total of $flops scan flip-flops"
}

# -----------------------------------------------------------------------------
# Order by the tree
# -----------------------------------------------------------------------------
# A hop needs a hold buffer where its capture clock may arrive later than its launch
# clock. Taken in depth-first order of the clock tree, consecutive flip-flops share all
# of the tree but its last branches, so on-chip variation leaves them little skew. At
# each net the subtrees come first and the flip-flops on the net itself last, so a hop
# from one level to the next goes from a later arrival to an earlier one. Subtrees and
# flip-flops are taken nearest first, which keeps the scan wire short.
proc tree_cells {net} {
    set cells {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|ICG)} $master] && $pin in {A CLK}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend cells [$output getNet]
                }
            }
        }
    }
    return [list $cells $flops]
}

proc subtree_centre {net} {
    global centre
    if {[info exists centre($net)]} {
        return $centre($net)
    }
    lassign [tree_cells $net] cells flops
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    foreach cell $cells {
        lassign [subtree_centre $cell] x y weight
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        incr count $weight
    }
    if {$count == 0} {
        set centre($net) {0 0 0}
    } else {
        set centre($net) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }
    return $centre($net)
}

proc nearest_first {items here} {
    set ordered {}
    while {[llength $items]} {
        set best     0
        set distance inf
        for {set i 0} {$i < [llength $items]} {incr i} {
            lassign [lindex $items $i] x y
            set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$d < $distance} {
                set best     $i
                set distance $d
            }
        }
        set item [lindex $items $best]
        lappend ordered $item
        set here  [lrange $item 0 1]
        set items [lreplace $items $best $best]
    }
    return $ordered
}

proc tree_order {net} {
    global cursor chain_ends
    lassign [tree_cells $net] cells flops
    set order {}

    set subtrees {}
    foreach cell $cells {
        lassign [subtree_centre $cell] x y weight
        if {$weight > 0} {
            lappend subtrees [list $x $y $cell]
        }
    }
    foreach entry [nearest_first $subtrees $cursor] {
        lappend order {*}[tree_order [lindex $entry 2]]
    }

    set placed {}
    foreach flop $flops {
        if {![info exists chain_ends($flop)]} {
            lassign [$flop getLocation] x y
            lappend placed [list $x $y $flop]
        }
    }
    foreach entry [nearest_first $placed $cursor] {
        lappend order [lindex $entry 2]
        set cursor [lrange $entry 0 1]
    }
    return $order
}

# Both ends of every chain stay where they are, beside the scan ports. The flip-flops
# between them are dealt out in tree order, chain by chain from west to east, each chain
# keeping its length.
foreach order $orders {
    set chain_ends([lindex $order 0])   1
    set chain_ends([lindex $order end]) 1
}
set cursor   [[lindex [lindex $orders 0] 0] getLocation]
set sequence [tree_order [[$block findBTerm clk_core] getNet]]
if {[llength $sequence] != $total - 2 * $chains} {
    error "Scan: the clock tree reaches [llength $sequence] of [expr {$total - 2 * $chains}] scan flip-flops between the chain ends"
}

proc leaf_of {flop} {
    [[$flop findITerm CLK] getNet] getName
}

set moved      0
set hops       0
set wire       0.0
set new_orders {}
set next       0
foreach order $orders {
    set count     [expr {[llength $order] - 2}]
    set new_order [concat [list [lindex $order 0]] [lrange $sequence $next [expr {$next + $count - 1}]] \
                          [list [lindex $order end]]]
    incr next $count
    lappend new_orders $new_order

    for {set i 1} {$i < [llength $new_order]} {incr i} {
        set flop     [lindex $new_order $i]
        set previous [lindex $new_order [expr {$i - 1}]]
        set source   [[$previous findITerm QN] getNet]
        set si       [$flop findITerm SI]
        if {[$si getNet] ne $source} {
            $si disconnect
            $si connect $source
            incr moved
        }
        if {[leaf_of $flop] ne [leaf_of $previous]} {
            incr hops
        }
        lassign [$flop getLocation] x y
        lassign [$previous getLocation] previous_x previous_y
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
}

# Buffers and inverters that fed only the old links
set removed 0
set again   1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {!([string match BUF* $master] || [string match INV* $master]) || [$inst isDoNotTouch]} {
            continue
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}

# Chains as they now stand, from each scan input to the same last flip-flop
for {set chain 0} {$chain < $chains} {incr chain} {
    set traced {}
    set flop   [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$flop ne ""} {
        lappend traced $flop
        set flop [next_scan_flop [[$flop findITerm QN] getNet]]
    }
    if {$traced ne [lindex $new_orders $chain]} {
        error "Scan: chain $chain traces [llength $traced] flip-flops after the new order"
    }
}

puts "Scan: $moved scan inputs moved, $hops hops between leaves, [format %.0f [expr {$wire / 1000.0}]] um between flip-flops, $removed buffers removed"
