# =============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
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
# Order by leaf
# -----------------------------------------------------------------------------
# A hop between two flip-flops on one leaf of the tree sees almost no skew, and needs no
# hold buffer. Each chain keeps its flip-flops and both its ends, which stay on the scan
# ports. The flip-flops between them go by leaf, the leaves in the order in which the
# chain first meets them.
proc leaf_of {flop} {
    [[$flop findITerm CLK] getNet] getName
}

set moved      0
set hops       0
set new_orders {}
foreach order $orders {
    set groups {}
    foreach flop [lrange $order 1 end-1] {
        dict lappend groups [leaf_of $flop] $flop
    }
    set new_order [list [lindex $order 0]]
    dict for {leaf flops} $groups {
        lappend new_order {*}$flops
    }
    lappend new_order [lindex $order end]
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

puts "Scan: $moved scan inputs moved, $hops hops between leaves, $removed buffers removed"
