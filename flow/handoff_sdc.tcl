# =============================================================================
# handoff_sdc.tcl : mode SDC with port budgets resolved to values
# =============================================================================

set_thread_count $::env(THREADS)

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source $::env(HANDOFF_SOURCE_SDC)
set target $::env(HANDOFF_SDC)
set libs   [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
set tag    [dict get {slow SS fast FF} $corner]

foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# The wires come before the constraints, so that the procedure picks its reference pin
# on the extracted tree, as sign-off does with one corner loaded.
read_spef $::env(FINAL_DIR)/$::env(DESIGN_TOP).$corner.spef
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Reference pin and its clock arrival
# -----------------------------------------------------------------------------
set words [at_mean_arrival clk_core]
if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "no reference pin for clk_core: $words"
}
set reference [get_full_name [lindex $words 3]]

with_output_to_variable arrivals {report_arrival -digits 4 [get_pins $reference]}
if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
    error "no rising clock arrival at $reference: $arrivals"
}
puts [format "Reference: %s %s %s, early %.2f ps, late %.2f ps" $mode $tag $reference $early $late]

# A budget against the reference pin becomes a delay against the clock edge at clk_core.
# The timer takes the late arrival at the pin for a late input and an early output
# check, and the early arrival for the others.
proc resolve {command side budget} {
    global early late
    switch -- $command,$side {
        set_input_delay,-max  { return [expr {$budget + $late}] }
        set_input_delay,-min  { return [expr {$budget + $early}] }
        set_output_delay,-max { return [expr {$budget - $early}] }
        set_output_delay,-min { return [expr {$budget - $late}] }
    }
    error "cannot resolve $command $side"
}

# -----------------------------------------------------------------------------
# Rewrite
# -----------------------------------------------------------------------------
set input [open $source r]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input

set name     [file tail $target]
set rule     [string repeat = 77]
set output   [list "# $rule" "# $name : mode $mode at $tag, port budgets as delays" "# $rule"]
set resolved 0
set clocked  0
set banner   1
foreach line $lines {
    if {$banner} {
        if {[string match "# ===*" $line] || [regexp {^# \S+\.sdc : } $line]} {
            continue
        }
        set banner 0
        lappend output "# Written by flow/handoff_sdc.tcl from $source on the final layout."
    }
    if {[regexp {^source .*sdc\.tcl$} $line]} {
        continue
    }
    if {[regexp {^set outside \[at_mean_arrival clk_core\]$} $line]} {
        lappend output "# On this layout the mean is taken at $reference, which the clock" \
            [format "# reaches %.2f ps (early) to %.2f ps (late) after its edge at clk_core, at %s." \
                 $early $late $tag]
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) +\{\*\}\$outside +(-max|-min) +(\S+) +(.+)$} $line \
             -> command side budget ports]} {
        set value [resolve $command $side $budget]
        lappend output [format "%-16s -clock clk_core %s %8.2f %s" $command $side $value $ports]
        incr resolved
        continue
    }
    if {[regexp {^create_clock .*\[get_ports clk_core\]$} $line]} {
        lappend output $line {set_propagated_clock [get_clocks clk_core]}
        incr clocked
        continue
    }
    if {[regexp {outside|mean_arrival|mean_clock_arrival|^source } $line]} {
        error "line left unresolved in $source: $line"
    }
    lappend output $line
}
if {!$resolved || $clocked != 1} {
    error "$source: $resolved port budgets and $clocked clk_core clocks found"
}

set stream [open $target w]
puts $stream [join $output "\n"]
close $stream
puts "SDC: $target, $resolved port delays resolved"
