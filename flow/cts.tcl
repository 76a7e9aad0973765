# =============================================================================
# cts.tcl : clock tree, SRAM gates on the register tree, repair
# =============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock gates
# -----------------------------------------------------------------------------
# Each SRAM's clock comes from a clock gate of its own. The tree builder would give those
# gates a macro tree, clocked well ahead of the registers, so each gate leaves its clock
# net here and joins the register tree once it is built.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        continue
    }
    set gated [[lindex $pins 0] getNet]
    set gate  ""
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "Clock: [$inst getName] has no clock gate of its own"
    }
    set clock_pin [$gate findITerm CLK]
    set net       [$clock_pin getNet]
    $clock_pin disconnect
    $gated setSigType CLOCK
    lappend macro_gates [list $gate $pins $net]
}

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    {*}$::env(CTS_ARGS)

# -----------------------------------------------------------------------------
# SRAM clocks on the register tree
# -----------------------------------------------------------------------------
# Leaf nets below a clock net, through the buffers of the tree. A net that only feeds
# clock gates sits high in the tree and is no leaf.
proc clock_leaves {net} {
    set leaves {}
    set sinks  0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$output getNet]]
                }
            }
        } elseif {![string match ICG* $master]} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getAvgXY]
        }
    }
    return [[lindex [$net getBTerms] 0] getFirstPinLocation]
}

# Each SRAM's gate is placed beside its clock pins, in the place of the buffer that it
# would otherwise need. Repair sizes no clock gate, so the gate gets its drive here.
#
# The gate takes its clock from the nearest branch of the tree with which the macro
# clock leads the nearest leaf by MACRO_CLOCK_LEAD to MACRO_CLOCK_LEAD + MACRO_LEAD_SPAN
# at the fast corner, or else from the branch that gives the least lead above the
# first. The macro inputs
# hold 50 ps past the edge, so on the leaf's own time every data, address and mask pin
# needed hold cells. The lead is taken from setup of the macro inputs. The registers
# that drive them sit behind unit gates and arrive later than that leaf, so at the slow
# corner the inputs give up more than the lead (specification, section 5.1).
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

proc sta_pin {iterm} {
    set inst [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    return [get_pins "$inst/[[$iterm getMTerm] getName]"]
}

proc fast_arrival {pin} {
    set vertex  [lindex [$pin vertices] 0]
    set arrival ""
    set paths   [$vertex path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* func_fast *" [$path tag]]} {
            set arrival [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $arrival
}

# Every net that a buffer of the tree drives, below a clock net
proc tree_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && ![string match sram_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend nets $output {*}[tree_nets $output]
        }
    }
    return $nets
}

proc new_clock_cell {master name x y} {
    set block [ord::get_db_block]
    set cell  [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    return $cell
}

# Feeds a gate from a branch, through the repeater where the branch lies beyond reach
proc hang_gate {clock_pin repeater branch x y reach} {
    lassign $branch d branch_x branch_y tap
    $clock_pin disconnect
    [$repeater findITerm A] disconnect
    if {$d > $reach} {
        $repeater setLocation [expr {int(($x + $branch_x) / 2)}] [expr {int(($y + $branch_y) / 2)}]
        [$repeater findITerm A] connect $tap
        $clock_pin connect [[$repeater findITerm Y] getNet]
    } else {
        $clock_pin connect $tap
    }
    estimate_parasitics -placement
}

set gate_master   [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set reach         [expr {$::env(MACRO_TAP_REACH) * [$block getDbUnitsPerMicron]}]
set hung 0
foreach entry $macro_gates {
    lassign $entry gate pins net
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best     ""
    set distance inf
    foreach leaf [clock_leaves $net] {
        lassign [driver_location $leaf] found leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set best     $leaf
            set distance $d
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_time [fast_arrival [sta_pin $iterm]]
        }
    }

    # The gate drives a buffer at the macro's clock pins, which take 25 fF each.
    $gate swapMaster $gate_master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set drive [new_clock_cell $buffer_master "sram_clock_$hung" $x $y]
    [$drive findITerm A] connect [[lindex $pins 0] getNet]
    foreach pin $pins {
        $pin disconnect
        $pin connect [[$drive findITerm Y] getNet]
    }

    # Branches of the tree nearest first. A branch further than MACRO_TAP_REACH feeds the
    # gate through a repeater halfway, since the wire alone took the gate's clock slew to
    # 99 ps at the slow corner.
    set branches {}
    foreach candidate [tree_nets $net] {
        lassign [driver_location $candidate] found branch_x branch_y
        lappend branches [list [expr {abs($branch_x - $x) + abs($branch_y - $y)}] $branch_x $branch_y $candidate]
    }
    set clock_pin [$gate findITerm CLK]
    set repeater  [new_clock_cell $buffer_master "sram_tap_$hung" $x $y]
    set lead      ""
    set chosen    ""
    foreach branch [lsort -real -index 0 $branches] {
        lassign $branch d branch_x branch_y tap
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_time [fast_arrival [sta_pin $iterm]]
            }
        }
        if {$driver_time > $leaf_time - $::env(MACRO_CLOCK_LEAD)} {
            continue
        }
        hang_gate $clock_pin $repeater $branch $x $y $reach
        set trial [expr {$leaf_time - [fast_arrival [sta_pin [lindex $pins 0]]]}]
        if {$trial >= $::env(MACRO_CLOCK_LEAD) && ($chosen eq "" || $trial < $lead)} {
            set chosen $branch
            set lead   $trial
        }
        if {$trial >= $::env(MACRO_CLOCK_LEAD) && $trial <= $::env(MACRO_CLOCK_LEAD) + $::env(MACRO_LEAD_SPAN)} {
            break
        }
    }
    if {$chosen eq ""} {
        error "Clock: [$gate getName] finds no branch of the tree that gives a lead of\
               $::env(MACRO_CLOCK_LEAD) ps"
    }
    hang_gate $clock_pin $repeater $chosen $x $y $reach
    lassign $chosen d branch_x branch_y tap
    if {[[$repeater findITerm A] getNet] eq "NULL"} {
        odb::dbNet_destroy [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        set through "directly"
    } else {
        set through "through a repeater"
    }
    puts [format "Clock: %s on %s, %.1f um away %s, leads its leaf by %.1f ps at the fast corner" \
              [$gate getName] [$tap getName] [expr {$d / double([$block getDbUnitsPerMicron])}] $through $lead]
    incr hung
}
detailed_placement
puts "Clock: $hung SRAM clock gates hung on the register tree"

# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

report_clock_skew -digits 1 > $::env(STAGE_DIR)/tree.rpt
report_clock_latency -digits 1 >> $::env(STAGE_DIR)/tree.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
check_placement -verbose

write_db  $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

source $::env(FLOW_SCRIPTS)/report_timing.tcl
