# =============================================================================
# synth.tcl : gatesyn script for siaya_cot at the slow corner
# =============================================================================

set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The standard cells come first, because the first file sets the units (ps, fF).
foreach lib [concat $env(SLOW_LIB_FILES) $env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
foreach lef [concat $env(TECH_LEF) $env(SC_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl

set_dont_use $env(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Sources and settings
# -----------------------------------------------------------------------------
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)

# Units stay apart, so that every cell carries its unit's name in the flat netlist.
set_keep_hierarchy {*}$env(SYNTH_UNITS)

# Registers keep their names and polarity, so that the sign-off check against the RTL
# can pair them, at some 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits $env(SYNTH_GATE_MIN_BITS)

read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/$env(DESIGN_TOP).v
write_hints $out/hints
write_register_record -flat $out/registers.tsv
write_reference $out/reference.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                 > $out/results.rpt
report_cell_usage              > $out/cells_by_unit.rpt
report_cell_usage -flat        > $out/cells.rpt
report_design_area             > $out/area.rpt
report_estimate -path_count 4  > $out/estimate.rpt
report_checks -path_count 20   > $out/paths.rpt
report_self_check              > $out/self_check.rpt

# Cells and area by unit
set units [open $out/units.rpt w]
puts $units [format "%-20s %8s %10s" unit cells "area um2"]
set module ""
foreach line [split [read [set usage [open $out/cells_by_unit.rpt]]] \n] {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        continue
    }
    if {[string match "=== design hierarchy ===" $line]} {
        set module total
        continue
    }
    if {$module ne "" && [regexp {^\s*(\d+)\s+([\d.]+)\s+cells$} $line -> count area]} {
        puts $units [format "%-20s %8d %10.1f" [regsub {__[0-9a-f]+$} $module ""] $count $area]
        set module ""
    }
}
close $usage
close $units
