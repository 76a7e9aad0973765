# =============================================================================
# eco.tcl : tready fix wired onto spare cells of the base
# =============================================================================

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   $::env(STAGE_DIR)

set register {u_ingress.s_axis_tready$_SDFF_PP0_}

# -----------------------------------------------------------------------------
# Gates of the fix
# -----------------------------------------------------------------------------
# The register's D pin moves from ready_next, the release 1.3 next state, to the last
# output. Inputs are signal names below or outputs above, in the order of the spare's
# input pins by name (A1 A2 B of an aoi21 give !(a*b+c)). The port pins enter at the
# head of the chain, because their paths have the least hold slack.
#
# The symbol compare mixes polarities. Bits 0 and 3 are read from the registers' QN, so
# their xor2 gives equality, and bits 1 and 2 from the true nets, so theirs gives a
# difference. Both pairs then reach the aoi21 as ANDs without an inverter. The register
# side goes to the xor2's A pin, the lighter load.
#
#   output                function inputs                                                value
set gates {
    eco_port_offer_n      nand2    {tvalid tuser_6}                                      {!(tvalid & tuser[6])}
    eco_port_offer        nor2     {eco_port_offer_n tuser_7}                            {tvalid & tuser[7:6] == 2'b01}
    eco_port_dmrs_n       nand2    {eco_port_offer tready}                               {!port_dmrs}
    eco_symbol_same_0     xor2     {symbol_0_n tuser_2}                                  {tuser[2] == dmrs_symbol[0]}
    eco_symbol_same_3     xor2     {symbol_3_n tuser_5}                                  {tuser[5] == dmrs_symbol[3]}
    eco_symbol_differs_1  xor2     {symbol_1 tuser_3}                                    {tuser[3] != dmrs_symbol[1]}
    eco_symbol_differs_2  xor2     {symbol_2 tuser_4}                                    {tuser[4] != dmrs_symbol[2]}
    eco_symbol_differs_03 nand2    {eco_symbol_same_0 eco_symbol_same_3}                 {bits 0 or 3 differ}
    eco_symbol_same_12    nor2     {eco_symbol_differs_1 eco_symbol_differs_2}           {bits 1 and 2 equal}
    eco_seen_same_03      nor2     {occ_dmrs_seen_n eco_symbol_differs_03}               {occ_dmrs_seen & bits 0 and 3 equal}
    eco_port_seed         aoi21    {eco_seen_same_03 eco_symbol_same_12 eco_port_dmrs_n} {port_dmrs & port_new_symbol}
    eco_user_7            inverter {user_7_n}                                            {west_user_q[7]}
    eco_beat_waits        nor2     {west_beat_n tready}                                  {west_beat & !tready}
    eco_beat_dmrs         nor2     {user_6_n eco_user_7}                                 {west_user_q[7:6] == 2'b01}
    eco_seed_ahead_n      aoi21    {eco_beat_waits eco_beat_dmrs eco_port_seed}          {!seed_ahead}
    eco_stall             nand2    {outlet_free eco_seed_ahead_n}                        {outlet_held | seed_ahead}
    eco_buffers_busy      nor2     {buf_busy_0_n buf_busy_1_n}                           {buf_busy[0] & buf_busy[1]}
    eco_buffers_free      nand2    {occ_open_n eco_buffers_busy}                         {!buffers_owned}
    eco_ready_blocked     nand2    {ready_next eco_buffers_free}                         {!ready_next | buffers_owned}
    eco_ready_next        nor2     {eco_ready_blocked eco_stall}                         {tready's next state}
}

# dmrs_symbol loads only from DMRS beats. Its clock gate, shared with two outlet data bits,
# still opens at every take, so each bit gains a hold mux in front of its D pin. The mux
# passes the old next state, symbol_load, where a DMRS beat is taken or reset is high,
# and the register's own value otherwise, read from QN through the oai21.
#
#   output                function inputs                                                value
set symbol_gates {
    eco_symbol_take       nand2    {dmrs_take_n reset_n}                                 {dmrs_take | rst}
    eco_symbol_keep_n_0   nand2    {eco_symbol_take symbol_load_0}                       {!(take & load[0])}
    eco_symbol_next_0     oai21    {eco_symbol_take symbol_0_n eco_symbol_keep_n_0}      {take ? load[0] : dmrs_symbol[0]}
    eco_symbol_keep_n_1   nand2    {eco_symbol_take symbol_load_1}                       {!(take & load[1])}
    eco_symbol_next_1     oai21    {eco_symbol_take symbol_1_n eco_symbol_keep_n_1}      {take ? load[1] : dmrs_symbol[1]}
    eco_symbol_keep_n_2   nand2    {eco_symbol_take symbol_load_2}                       {!(take & load[2])}
    eco_symbol_next_2     oai21    {eco_symbol_take symbol_2_n eco_symbol_keep_n_2}      {take ? load[2] : dmrs_symbol[2]}
    eco_symbol_keep_n_3   nand2    {eco_symbol_take symbol_load_3}                       {!(take & load[3])}
    eco_symbol_next_3     oai21    {eco_symbol_take symbol_3_n eco_symbol_keep_n_3}      {take ? load[3] : dmrs_symbol[3]}
}

# -----------------------------------------------------------------------------
# Net queries
# -----------------------------------------------------------------------------
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no cell $name in the base"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: $name/$pin is not connected"
    }
    return $net
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: [$inst getName] has no output"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: net [$net getName] has no driving cell"
}

# The net behind an input port's buffer
proc input_net {port} {
    set loads  [[[$::block findBTerm $port] getNet] getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "ECO: port $port has no port buffer of its own"
    }
    set net [[output_of $buffer] getNet]
    if {$net eq "NULL"} {
        error "ECO: the buffer of port $port drives nothing"
    }
    return $net
}

# The net ahead of an output port's buffer
proc output_net {port} {
    set buffer [driver_of [[$::block findBTerm $port] getNet]]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "ECO: port $port has no port buffer of its own"
    }
    return [[$buffer findITerm A] getNet]
}

# Nets at the inputs of the cells that read a net
proc read_by {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [[$input getNet] getName]
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# Nets driven by the cells that read a net
proc driven_by {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set output [[output_of [$iterm getInst]] getNet]
            if {$output ne "NULL"} {
                lappend nets [$output getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# The output of the only inverter that reads a net
proc inverse_of {net} {
    set inverters {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            lappend inverters [$iterm getInst]
        }
    }
    if {[llength $inverters] != 1} {
        error "ECO: [$net getName] has [llength $inverters] inverters, not one"
    }
    return [[output_of [lindex $inverters 0]] getNet]
}

# Cells that read both nets
proc joined_by {first second} {
    set cells {}
    foreach iterm [$first getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq $second} {
                lappend cells [$iterm getInst]
            }
        }
    }
    return [lsort -unique $cells]
}

# -----------------------------------------------------------------------------
# Signals of the fix
# -----------------------------------------------------------------------------
set signals [dict create]
dict set signals ready_next      [pin_net $register D]
dict set signals tready          [output_net s_axis_tready]
dict set signals tvalid          [input_net s_axis_tvalid]
foreach bit {2 3 4 5 6 7} {
    dict set signals tuser_$bit  [input_net "s_axis_tuser\[$bit\]"]
}
dict set signals buf_busy_0_n    [pin_net {u_ingress.buf_busy[0]$_SDFFE_PP0P_} QN]
dict set signals buf_busy_1_n    [pin_net {u_ingress.buf_busy[1]$_SDFFE_PP0P_} QN]
dict set signals occ_open_n      [pin_net {u_ingress.occ_open$_SDFF_PP0_} QN]
dict set signals occ_dmrs_seen_n [pin_net {u_ingress.occ_dmrs_seen$_SDFF_PP0_} QN]
foreach bit {0 1 2 3} {
    set symbol_register($bit) "u_ingress.dmrs_symbol\[$bit\]\$_SDFFE_PP0P_"
    dict set signals symbol_${bit}_n  [pin_net $symbol_register($bit) QN]
    dict set signals symbol_load_$bit [pin_net $symbol_register($bit) D]
}
dict set signals symbol_1        [inverse_of [dict get $signals symbol_1_n]]
dict set signals symbol_2        [inverse_of [dict get $signals symbol_2_n]]
dict set signals user_6_n        [pin_net {u_ingress.west_user_q[6]$_DFF_P_} QN]
dict set signals user_7_n        [pin_net {u_ingress.west_user_q[7]$_DFF_P_} QN]

# west_beat is read inverted, from the OR2 of the two registers' QN.
set joined [joined_by [pin_net u_ingress.west_valid_q\$_DFF_P_ QN] \
                [pin_net u_ingress.west_ready_q\$_SDFF_PP0_ QN]]
if {[llength $joined] != 1 || ![string match OR2* [[[lindex $joined 0] getMaster] getName]]} {
    error "ECO: no single OR2 gate joins west_valid_q and west_ready_q"
}
dict set signals west_beat_n     [[output_of [lindex $joined 0]] getNet]

# dmrs_ready (beat_in_symbol | stale_beat) is the net that joins the gate reading
# stale_beat to the gate reading dmrs_valid. That gate's output, outlet_free
# (!dmrs_valid | dmrs_ready), is read instead, as the inverse of outlet_held, because
# dmrs_ready's own driver is a small gate beside the DMRS search and outlet_free's
# already reaches the ingress.
set valid_n [pin_net {u_ingress.dmrs_valid$_SDFFE_PP0P_} QN]
set stale_n [pin_net {u_dmrs_search.stale_beat$_SDFF_PP0_} QN]
set meet    {}
foreach name [driven_by $stale_n] {
    if {$name in [read_by $valid_n]} {
        lappend meet $name
    }
}
if {[llength $meet] != 1} {
    error "ECO: dmrs_ready not found, candidates: $meet"
}
set dmrs_ready [$block findNet [lindex $meet 0]]

set outlet {}
foreach iterm [$dmrs_ready getITerms] {
    foreach input [[$iterm getInst] getITerms] {
        if {[$iterm isInputSignal] && [$input isInputSignal] && [$input getNet] eq $valid_n} {
            lappend outlet [$iterm getInst]
        }
    }
}
if {[llength $outlet] != 1 || ![string match OR2* [[[lindex $outlet 0] getMaster] getName]]} {
    error "ECO: no single OR2 gate joins dmrs_ready and dmrs_valid"
}
dict set signals outlet_free [[output_of [lindex $outlet 0]] getNet]

# dmrs_take and reset are read where dmrs_valid's next state reads them. That aoi21 gives
# !(outlet_free & !dmrs_take | rst), with !dmrs_take from an inverter and rst from an
# inverter of the reset tree, whose input is read as reset_n.
set valid_next [driver_of [pin_net {u_ingress.dmrs_valid$_SDFFE_PP0P_} D]]
if {![string match AOI21* [[$valid_next getMaster] getName]]
    || [[$valid_next findITerm A1] getNet] ne [dict get $signals outlet_free]} {
    error "ECO: dmrs_valid's next state is not the aoi21 of outlet_free, dmrs_take and rst"
}
set take_n [[$valid_next findITerm A2] getNet]
set reset  [[$valid_next findITerm B] getNet]
foreach net [list $take_n $reset] {
    if {![string match INV* [[[driver_of $net] getMaster] getName]]} {
        error "ECO: [$net getName] at dmrs_valid's next state has no inverter as driver"
    }
}
dict set signals dmrs_take_n     $take_n
dict set signals reset_n         [[[driver_of $reset] findITerm A] getNet]

# The true tready must be the inverse of the register's QN.
set inverter [driver_of [dict get $signals tready]]
if {![string match INV* [[$inverter getMaster] getName]]
    || [[$inverter findITerm A] getNet] ne [pin_net $register QN]} {
    error "ECO: [[dict get $signals tready] getName] is not the inverse of tready's QN"
}

dict for {signal net} $signals {
    puts [format "ECO: signal %-16s net %s" $signal [$net getName]]
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}]
}

proc input_pins {inst} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

# Unused spares by function: every input on the cluster's tie net, no output net
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster function]} {
        continue
    }
    if {[[output_of $inst] getNet] ne "NULL"} {
        continue
    }
    set tied 1
    foreach pin [input_pins $inst] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie"} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free $function $inst
    }
}

# A branch can join an existing net at any of its cells. An ECO net starts at its spare.
set points [dict create]
dict for {signal net} $signals {
    dict set points $signal [lmap iterm [$net getITerms] {centre [$iterm getInst]}]
}

proc nearest {point targets} {
    set best inf
    foreach target $targets {
        set best [expr {min($best, [distance $point $target])}]
    }
    return $best
}

# A branch of an existing net slows every path through its driver. It counts twice, and
# four times on a flop's QN, whose small driver feeds paths of its own.
set weights [dict create]
dict for {signal net} $signals {
    dict set weights $signal [expr {[[[driver_of $net] getMaster] isSequential] ? 4.0 : 2.0}]
}

# Wire to the gate's inputs and loads, weighted, from the gates placed so far. A quarter
# of the distance to the fix's registers is added, so that a gate whose cost is the same
# over a stretch sits at the registers' end of it.
proc wire_cost {inst output} {
    set here  [centre $inst]
    set total [expr {0.25 * [distance $here $::home]}]
    foreach input [dict get $::gate_inputs $output] {
        if {[dict exists $::points $input]} {
            set total [expr {$total + [dict get $::weights $input] * [nearest $here [dict get $::points $input]]}]
        } elseif {[dict exists $::drivers $input]} {
            set total [expr {$total + [distance $here [centre [dict get $::drivers $input]]]}]
        }
    }
    foreach load [dict get $::loads $output] {
        if {[dict exists $::drivers $load]} {
            set total [expr {$total + [distance $here [centre [dict get $::drivers $load]]]}]
        }
    }
    if {[dict exists $::registers $output]} {
        set total [expr {$total + [distance $here [centre [find_inst [dict get $::registers $output]]]]}]
    }
    return $total
}

# Each gate takes the free spare of its function with the least cost. The first pass
# goes from the registers back to the ports, so that every gate sees its load, and later
# passes move a gate while that lowers its cost. The fixes are mapped one after the
# other, each on the spares that the earlier ones left.
proc map_fix {gates} {
    global gate_inputs loads drivers free used chosen signals

    set gate_inputs [dict create]
    set loads       [dict create]
    foreach {output function inputs value} $gates {
        foreach input $inputs {
            if {![dict exists $signals $input] && ![dict exists $gate_inputs $input]} {
                error "ECO: input $input of $output is no signal and no earlier output"
            }
            if {[dict exists $gate_inputs $input]} {
                dict lappend loads $input $output
            }
        }
        dict set gate_inputs $output $inputs
        dict set loads $output {}
    }
    set ::all_loads [dict merge $::all_loads $loads]

    set forward  {}
    set backward {}
    foreach {output function inputs value} $gates {
        lappend forward $output $function
        set backward [linsert $backward 0 $output $function]
    }
    set drivers [dict create]
    for {set pass 1} {$pass <= 10} {incr pass} {
        set moved 0
        foreach {output function} [expr {$pass == 1 ? $backward : $forward}] {
            set best [expr {[dict exists $drivers $output] ? [dict get $drivers $output] : {}}]
            set best_cost [expr {$best eq "" ? inf : [wire_cost $best $output]}]
            set taken [concat [dict values $drivers] $used]
            foreach inst [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] {
                if {$inst in $taken} {
                    continue
                }
                set cost [wire_cost $inst $output]
                if {$cost < $best_cost - 0.01} {
                    set best $inst
                    set best_cost $cost
                }
            }
            if {$best eq ""} {
                error "ECO: no free $function spare left for $output"
            }
            if {![dict exists $drivers $output] || [dict get $drivers $output] ne $best} {
                dict set drivers $output $best
                incr moved
            }
        }

        # Two gates of one function trade spares where that lowers their sum.
        foreach {first function} $forward {
            foreach {second other} $forward {
                if {$other ne $function || [string compare $first $second] >= 0} {
                    continue
                }
                set here  [dict get $drivers $first]
                set there [dict get $drivers $second]
                set before [expr {[wire_cost $here $first] + [wire_cost $there $second]}]
                dict set drivers $first $there
                dict set drivers $second $here
                if {[wire_cost $there $first] + [wire_cost $here $second] < $before - 0.01} {
                    incr moved
                } else {
                    dict set drivers $first $here
                    dict set drivers $second $there
                }
            }
        }
        if {$moved == 0} {
            break
        }
    }
    if {$moved > 0} {
        error "ECO: the spare choice still moved $moved gates after 10 passes"
    }
    puts "ECO: spare choice of [dict size $drivers] gates settled after $pass passes"

    foreach {output function inputs value} $gates {
        set inst [dict get $drivers $output]
        if {[llength [input_pins $inst]] != [llength $inputs]} {
            error "ECO: [$inst getName] has [llength [input_pins $inst]] inputs, $output needs [llength $inputs]"
        }
        dict set chosen $output [list $inst $function $inputs]
        lappend used $inst
    }
}

# ECO outputs that drive a register's D pin
set registers [dict create eco_ready_next $register]
foreach bit {0 1 2 3} {
    dict set registers eco_symbol_next_$bit $symbol_register($bit)
}

set chosen    [dict create]
set used      {}
set all_loads [dict create]

set home [centre [find_inst $register]]
map_fix $gates

set sum_x 0.0
set sum_y 0.0
foreach bit {0 1 2 3} {
    lassign [centre [find_inst $symbol_register($bit)]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set home [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
map_fix $symbol_gates

# -----------------------------------------------------------------------------
# Reconnection
# -----------------------------------------------------------------------------
set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

dict for {output entry} $chosen {
    lassign $entry inst function inputs
    set tie [[$inst findITerm [lindex [input_pins $inst] 0]] getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    touch $tie

    set net [odb::dbNet_create $block $output]
    [output_of $inst] connect $net
    touch $net

    if {[dict exists $registers $output]} {
        set load     [dict get $registers $output]
        set to_load  [distance [centre $inst] [centre [find_inst $load]]]
    } else {
        set load     [lindex [dict get $all_loads $output] 0]
        set to_load  [distance [centre $inst] [centre [lindex [dict get $chosen $load] 0]]]
        set load     [[lindex [dict get $chosen $load] 0] getName]
    }
    lassign [$inst getLocation] x y
    puts [format "ECO: spare %s %s at (%.3f %.3f) drives %s, %.2f um to its load %s" \
              [$inst getName] $function [expr {$x / $dbu}] [expr {$y / $dbu}] $output \
              $to_load $load]
}

dict for {output entry} $chosen {
    lassign $entry inst function inputs
    foreach pin [input_pins $inst] input $inputs {
        if {[dict exists $signals $input]} {
            set net [dict get $signals $input]
        } else {
            set net [$block findNet $input]
        }
        set iterm [$inst findITerm $pin]
        set tie   [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
        puts "ECO: [$inst getName]/$pin from [$tie getName] to [$net getName] ($input)"
    }
}

dict for {output name} $registers {
    set d_pin [[find_inst $name] findITerm D]
    set old   [$d_pin getNet]
    $d_pin disconnect
    $d_pin connect [$block findNet $output]
    touch $old
    puts "ECO: $name/D from [$old getName] to $output"
}

# The used spares and their nets are marked again, as the flow marks spares.
dict for {output entry} $chosen {
    [lindex $entry 0] setDoNotTouch 1
}
dict for {name net} $touched {
    if {[string match spare_* $name] || [string match eco_* $name]} {
        $net setDoNotTouch 1
    }
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
# The touched nets lose their old wiring, which the routing step replaces.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set list [open $out/nets.txt w]
puts $list "# nets whose pins changed"
foreach name [lsort [dict keys $touched]] {
    puts $list $name
}
close $list

write_def $out/patched.def
write_db  $out/patched.odb
puts "ECO: [dict size $chosen] spares used, [dict size $touched] nets touched"
