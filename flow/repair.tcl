# =============================================================================
# repair.tcl : timing repair on the routed database, rerouted in place
# =============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl

set block [ord::get_db_block]
set out   $::env(STAGE_DIR)

proc extract_to {spef} {
    set def [file rootname $spef].def
    write_def $def
    read_routed_parasitics $def $spef
}

proc worst_of {side} {
    set worst inf
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set worst [expr {min($worst, [worst_slack -$side -scene $scene])}]
    }
    return $worst
}

# Connections of every net, so that the nets an edit touches can be found afterwards
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                               [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
extract_to $out/routed.spef
set before_setup [worst_of max]
set before_hold  [worst_of min]
puts [format "Repair: routed worst setup %.1f ps, worst hold %.1f ps" $before_setup $before_hold]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Only new, resized and moved cells change place. Their nets lose their wires and are
# routed again from the incremental guides.
if {$before_setup < $::env(REPAIR_SETUP_MARGIN) || $before_hold < $::env(REPAIR_HOLD_MARGIN)} {
    set before [net_pins]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked [$inst getName]
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }

    set after   [net_pins]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net  [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "Repair: $touched nets touched"

    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt -verbose 1

    extract_to $out/repair.spef
    puts [format "Repair: repaired worst setup %.1f ps, worst hold %.1f ps" [worst_of max] [worst_of min]]
}

write_db  $out/repair.odb
write_def $out/repair.def

source $::env(FLOW_SCRIPTS)/report_timing.tcl
