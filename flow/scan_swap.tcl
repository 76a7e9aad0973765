# =============================================================================
# scan_swap.tcl : flip-flops to SDFH scan flip-flops, test enables to scan_en
# =============================================================================

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Flip-flops
# -----------------------------------------------------------------------------
# SDFH has only QN, like the DFFHQN cells it replaces, so the data side is unchanged.
# The reset synchronizer's stages have an asynchronous reset and no scan twin, and stay.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Gates that synthesis inferred come with the test pin tied low. Every gate must open in
# shift, so each test pin moves to scan_en and ties left without loads are removed.
set retied 0
set ties   {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net      [$test_pin getNet]
    if {$net eq $scan_en} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_en
    incr retied
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        foreach iterm [$net getITerms] {
            lappend ties [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}
foreach tie [lsort -unique $ties] {
    odb::dbInst_destroy $tie
}

puts "Scan: $swapped flip-flops swapped, $retied clock gate test pins moved to scan_en, [llength $ties] ties removed"
