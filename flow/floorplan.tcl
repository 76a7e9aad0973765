# =============================================================================
# floorplan.tcl : outline, macros, pins, taps and power grid
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source $::env(FLOW_SCRIPTS)/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]

# Fixed outline, every setting a whole number of sites and rows
proc grid_units {name step} {
    set value $::env($name)
    if {![string is double -strict $value] || $value <= 0} {
        error "Floorplan: $name = '$value' is not a length in um"
    }
    set units [expr {round($value / $step)}]
    if {abs($units * $step - $value) > 1e-6} {
        error [format "Floorplan: %s = %s um is off the grid of %s um (nearest %.3f or %.3f)" \
                   $name $value $step [expr {floor($value / $step) * $step}] [expr {ceil($value / $step) * $step}]]
    }
    return $units
}

set sites         [grid_units CORE_WIDTH  $site_width]
set rows          [grid_units CORE_HEIGHT $row_height]
set margin_sites  [grid_units CORE_MARGIN $site_width]
set margin_rows   [grid_units CORE_MARGIN $row_height]
set core_x0       [expr {$margin_sites * $site_width}]
set core_y0       [expr {$margin_rows * $row_height}]
set core_x1       [expr {$core_x0 + $sites * $site_width}]
set core_y1       [expr {$core_y0 + $rows * $row_height}]
set die_x1        [expr {$core_x1 + $margin_sites * $site_width}]
set die_y1        [expr {$core_y1 + $margin_rows * $row_height}]

initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Utilization of the fixed core
# Flip-flops count at the area of their scan twins, which replace them after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "Floorplan: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %d sites x %d rows, %.3f x %.3f um, die %.3f x %.3f um" \
          $sites $rows [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_x1 $die_y1]
puts [format "Floorplan: utilization %.1f %% (cells and macros over the core)" $utilization]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# A column spreads its macros from the core's north edge to its south edge, with equal gaps.
# The x given is the column's west side, or its east side where the column is flush east.
proc place_column {insts x side orientation} {
    set dbu    [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set height 0.0
    foreach inst $insts {
        set height [expr {$height + [[$inst getMaster] getHeight] / $dbu}]
    }
    set gap [expr {($::core_y1 - $::core_y0 - $height) / max(1, [llength $insts] - 1)}]
    set top $::core_y1
    foreach inst $insts {
        set width  [expr {[[$inst getMaster] getWidth] / $dbu}]
        set y      [expr {$top - [[$inst getMaster] getHeight] / $dbu}]
        set west   [expr {$side eq "east" ? $x - $width : $x}]
        set rows   [expr {int(floor(($y - $::core_y0) / $::row_height + 1e-6))}]
        set y      [expr {$::core_y0 + max(0, $rows) * $::row_height}]
        place_macro -macro_name [$inst getName] -location [list $west $y] -orientation $orientation
        set top    [expr {$y - $gap}]
    }
}

set core_width [expr {$core_x1 - $core_x0}]

# Register file banks: the channel bank goes between path banks 0 and 1.
set channel_bank {}
set path_banks   {}
foreach inst [macros_of fakeregfile_64x64] {
    if {[string match $::env(CHANNEL_BANK) [$inst getName]]} {
        lappend channel_bank $inst
    } else {
        lappend path_banks $inst
    }
}
# At list size 2 the decoder band holds the west column alone, and DECODER_EAST_X is none.
if {[llength $channel_bank] != 1 || [llength $path_banks] ni {2 4}} {
    error "Floorplan: expected one channel bank ($::env(CHANNEL_BANK)) and two or four path banks"
}
if {([llength $path_banks] == 4) != [string is double -strict $::env(DECODER_EAST_X)]} {
    error "Floorplan: [llength $path_banks] path banks with DECODER_EAST_X = $::env(DECODER_EAST_X)"
}

set buffer_column  [macros_of fakeram_256x64]
set decoder_west   [list [lindex $path_banks 0] [lindex $channel_bank 0] [lindex $path_banks 1]]
set decoder_east   [lrange $path_banks 2 end]
set east_column    [concat [macros_of fakeram7_256x32] [macros_of fakeram7_128x64]]

place_column $buffer_column [expr {$core_x0 + $::env(BUFFER_COLUMN_X) * $core_width}] west MY
place_column $decoder_west  [expr {$core_x0 + $::env(DECODER_WEST_X)  * $core_width}] west MY
if {[llength $decoder_east]} {
    place_column $decoder_east [expr {$core_x0 + $::env(DECODER_EAST_X) * $core_width}] west R0
}
place_column $east_column   $core_x1 east R0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# Clock and reset sit in the middle of the north edge.
set layer  $::env(PIN_LAYER_V)
set middle [expr {$die_x1 / 2}]
place_pin -pin_name clk_core   -layer $layer -location [list [expr {$middle - 0.5}] $die_y1] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $layer -location [list [expr {$middle + 0.5}] $die_y1] -force_to_die_boundary

# Scan pins go south, each chain's pair under the strip of flip-flops that it will stitch.
set chains $::env(SCAN_CHAINS)
set strip  [expr {$core_width / $chains}]
for {set i 0} {$i < $chains} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $strip}]
    place_pin -pin_name "scan_in\[$i\]"  -layer $layer -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$i\]" -layer $layer -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $layer -location [list $middle 0] -force_to_die_boundary

# Signal pin groups
# A group runs north from its first pin at one pitch, with its ports in dictionary order
# of their names, so that every bus lies in bit order. The pin placer would move these
# pins with the netlist, so each one is placed and fixed here.
set pin_layer    [[ord::get_db_tech] findLayer $::env(PIN_LAYER_H)]
set track_grid   [[$block findTrackGrid $pin_layer] getGridPatternY 0]
set track_origin [lindex $track_grid 0]
set track_step   [lindex $track_grid 2]

# A length in um to database units, stopping where it is off the track grid from origin
proc track_units {name value origin} {
    if {![string is double -strict $value]} {
        error "Floorplan: $name = '$value' is not a length in um"
    }
    set units [expr {round($value * $::dbu)}]
    if {abs($units - $value * $::dbu) > 1e-6 || ($units - $origin) % $::track_step != 0} {
        error [format "Floorplan: %s = %s um is off the %s track grid (offset %.3f um, pitch %.3f um)" \
                   $name $value $::env(PIN_LAYER_H) [expr {$::track_origin / $::dbu}] [expr {$::track_step / $::dbu}]]
    }
    return $units
}

set pitch [track_units PIN_PITCH $::env(PIN_PITCH) 0]
foreach {pattern edge first} $::env(PIN_GROUPS) {
    if {$edge ni {west east}} {
        error "Floorplan: pin group $pattern has edge '$edge', not west or east"
    }
    set ports [lsort -dictionary [port_names $pattern]]
    if {[llength $ports] == 0} {
        error "Floorplan: pin group $pattern matches no port"
    }
    set x     [expr {$edge eq "west" ? 0 : $die_x1}]
    set start [track_units "first pin of $pattern" $first $track_origin]
    set y     $start
    foreach port $ports {
        place_pin -pin_name $port -layer $::env(PIN_LAYER_H) -location [list $x [expr {$y / $dbu}]] \
            -force_to_die_boundary
        incr y $pitch
    }
    puts [format "Floorplan: %d pins %s on the %s edge, y %.3f to %.3f um" [llength $ports] $pattern $edge \
              [expr {$start / $dbu}] [expr {($y - $pitch) / $dbu}]]
}

# A port that no group names would be left to the pin placer.
set unplanned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplanned [$bterm getName]
    }
}
if {[llength $unplanned]} {
    error "Floorplan: ports without a planned pin: [lrange $unplanned 0 9]"
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
    -row_min_width $::env(ROW_MIN_WIDTH)

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/power_grid.tcl

# -----------------------------------------------------------------------------
# Scan flip-flops
# -----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# A swapped master comes without supply connections, so they are made again.
global_connect

write_db  $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
