# =============================================================================
# check_structure.tcl : utilization, SLVT share and hold cells of a database
# =============================================================================

source [file join [file dirname [info script]] check_common.tcl]

set utilization_target 53.0
set slvt_share_max     32.0
set hold_cells_max     1000
set fill_pattern       {^(FILLER|DECAP)}

read_design
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set report [open_report "Utilization, SLVT share and hold cells" {utilization slvt_share hold_cells}]

# -----------------------------------------------------------------------------
# Cells by kind
# -----------------------------------------------------------------------------
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set slvt_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL_* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[regexp $fill_pattern $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
if {$cells == 0} {
    fail_run "no standard cell in [design_name]"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set core_box    [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}]
set core_area   [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts $report [format "%-22s %12s" "Core (um)" [join [lmap value $core_box {format %.3f $value}]]]
puts $report [format "%-22s %12.1f um2" "Core area" $core_area]
puts $report [format "%-22s %12.1f um2" "Standard cells" $cell_area]
puts $report [format "%-22s %12.1f um2" "Taps" $tap_area]
puts $report [format "%-22s %12.1f um2" "Macros" $macro_area]
puts $report [format "%-22s %12.1f %%, starting target %.0f %%" "Utilization" $utilization $utilization_target]

set outline [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : ""}]
if {$outline eq ""} {
    verdict $report utilization PASS [format "%.1f %% of the core, target %.0f %%, no frozen outline given" \
                                          $utilization $utilization_target]
} elseif {[llength $outline] != 4 || 0 in [lmap value $outline {string is double -strict $value}]} {
    fail_run "CHECK_OUTLINE must be four numbers in um (x0 y0 x1 y1), not '$outline'"
} else {
    # One database unit of tolerance, for outlines written with three decimals
    set moved [lmap given $outline actual $core_box {expr {abs($given - $actual) > 1.0 / $dbu}}]
    set status [expr {1 in $moved ? "FAIL" : "PASS"}]
    verdict $report utilization $status [format "%.1f %% of the core, target %.0f %%, core %s against frozen %s" \
                                             $utilization $utilization_target \
                                             [join [lmap value $core_box {format %.3f $value}]] $outline]
}

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
set share [expr {100.0 * $slvt_cells / $cells}]
puts $report [format "%-22s %12d of %d standard cells, %.1f %%" "SLVT cells" $slvt_cells $cells $share]
verdict $report slvt_share [expr {$share > $slvt_share_max ? "FAIL" : "PASS"}] \
    [format "%d of %d standard cells (%.1f %%), limit %.0f %%" $slvt_cells $cells $share $slvt_share_max]

# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------
# Hold repair names the buffers that it inserts hold*, at every stage.
puts $report [format "%-22s %12d" "Hold cells" $hold_cells]
verdict $report hold_cells [expr {$hold_cells > $hold_cells_max ? "FAIL" : "PASS"}] \
    [format "%d hold cells, limit %d" $hold_cells $hold_cells_max]

finish_run $report
