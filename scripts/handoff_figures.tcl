# =============================================================================
# handoff_figures.tcl : clock and pin figures of the hand-off
# =============================================================================
# Run by the timer on the hand-off netlist, SPEF and SDC of one mode and corner.

proc required_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL cannot run: $name is not set"
        exit 1
    }
    return $::env($name)
}

foreach lib [required_env FIGURE_LIBERTY] {
    read_liberty $lib
}
read_verilog [required_env FIGURE_NETLIST]
link_design [required_env DESIGN_TOP]
read_spef [required_env FIGURE_SPEF]
read_sdc [required_env FIGURE_SDC]
set corner [required_env FIGURE_CORNER]

# -----------------------------------------------------------------------------
# Clock arrival at the port registers
# -----------------------------------------------------------------------------
# {early late} of the rising clock at a register clock pin, in ps
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        puts "FAIL cannot run: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return [list $early $late]
}

set registers {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name in {clk_core scan_en rst_core_n} || [string match scan_* $name]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1]
        set ends  [lmap path $paths { get_property $path endpoint }]
    } else {
        set paths [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 1]
        set ends  [lmap path $paths { get_property $path startpoint }]
    }
    foreach end $ends {
        set clock [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
        if {[llength $clock]} {
            dict set registers [get_full_name $clock] $name
        }
    }
}

set early {}
set late  {}
foreach pin [dict keys $registers] {
    lassign [clock_arrival [get_pins $pin]] low high
    lappend early $low
    lappend late $high
}
set count [llength $early]
puts [format "Clock %s: %d port registers, insertion %.1f to %.1f ps (early), %.1f to %.1f ps (late), skew %.1f ps" \
          $corner $count [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
          [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
          [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]


# Load of the clock pin, from the corner's func view
set stream [open [required_env FIGURE_VIEW] r]
set view [read $stream]
close $stream
if {![regexp {pin\("clk_core"\) \{[^\}]*?capacitance : ([0-9.]+);} $view -> load]} {
    puts "FAIL cannot run: no capacitance of clk_core in $::env(FIGURE_VIEW)"
    exit 1
}
puts [format "Clock %s: load of clk_core %.2f fF" $corner $load]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Side, layer and centre of each signal pin of the abstract, in um
set stream [open [required_env FIGURE_LEF] r]
set text [read $stream]
close $stream
lassign [regexp -inline {SIZE ([0-9.]+) BY ([0-9.]+)} $text] -> width height
foreach {-> name layer x0 y0 x1 y1} [regexp -all -inline \
        {PIN (\S+)\n\s+DIRECTION \S+ ;\n\s+USE SIGNAL ;\n\s+PORT\n\s+LAYER (\S+) ;\n\s+RECT (\S+) (\S+) (\S+) (\S+) ;} $text] {
    set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : "inside"}]
    puts [format "Pin %-18s %-6s %-3s %8.3f %8.3f" $name $side $layer \
              [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
