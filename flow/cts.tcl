# =============================================================================
# cts.tcl : clock tree, SRAM clocks on the register tree, repair
# =============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of their registers. Their clock pins leave the net here and join the register tree
# once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
            set net [$iterm getNet]
            lappend pins $iterm
            $iterm disconnect
        }
    }
    if {[llength $pins]} {
        lappend macro_clocks [list $inst $pins $net]
    }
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

# Each SRAM gets a buffer of its own beside its clock pins, fed by the parent of the
# nearest leaf. Hung on the leaf itself, its pins and wire took that leaf's edge to
# 74 ps at the typical corner, over the 60 ps limit.
set buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set hung   0
foreach entry $macro_clocks {
    lassign $entry inst pins net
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

    set parent $best
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    set parent [$input getNet]
                }
            }
        }
    }

    set name  "sram_clock_$hung"
    set cell  [odb::dbInst_create $block $buffer $name]
    set wire  [odb::dbNet_create $block "${name}_net"]
    $wire setSigType CLOCK
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $wire
        }
    }
    foreach pin $pins {
        $pin connect $wire
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr hung
}
detailed_placement
puts "Clock: $hung SRAMs hung on the register tree through buffers of their own"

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
