.. ===========================================================================
.. gates.rst : SRAM clock gates and scan order at global route
.. ===========================================================================

==================================================
Runs gates-1 to gates-6: SRAM gates and scan order
==================================================

Release 1.2 gates each SRAM's clock and reorders the scan chains after
the tree. Both were judged at global route before any layout was routed.
Each run below started from the same synthesis and placement of the gated
RTL, on six or eight threads, and stopped after global route, except
route-7, which went on to the GDS (route-7.rst). Hold cells are counted
by ``flow/report_timing.tcl`` by the pins that they delay, followed
through buffers and inverters. Release 1.1's own groute database (run
clean-2) was counted by the same script.

.. table:: Global route of the gate and scan runs

   ========  ===============================  ===========  ======  ======  =====  =====  =====  ======
   Run       Change                           Setup, hold  Hold    Scan    D      SRAM   Other  Area
                                              (ps)         cells   input   input  input         (um2)
   ========  ===============================  ===========  ======  ======  =====  =====  =====  ======
   clean-2   release 1.1                      +21.4 +13.0  3,228   1,421   607    1,180  20     10,338
   gates-1   gate behind the unit gate, at    +26.8 +13.6  2,945   954     563    1,409  19     10,284
             the parent of the nearest leaf,
             tree order, margins 15/10
   gates-2   as gates-1, gate climbing the    -16.6 +10.9  12,337  n/a    n/a    n/a    n/a    11,092
             unit's subtree for a lead
   gates-3   gate on clk_core with the unit   +22.8 +12.0  1,840   1,038   687    37     78     10,208
             enable, 50 ps lead, tree order,
             margins 15/10
   gates-4   as gates-3, leaf order of 1.1,   +27.5 +8.4   1,588   851     634    17     86     10,179
             margins 5/5
   route-7   as gates-3, margins 5/5          +44.5 +8.2   844     125     615    6      98     10,134
   gates-5   as route-7, nearest branch with  +25.4 +8.2   998     119     837    27     15     10,156
             a lead over 50 ps, buffer at
             the pins, repeater beyond 50 um
   gates-6   as gates-5, lead of 50 to 70 ps  +26.4 +7.7   783     115     625    0      43     10,119
   ========  ===============================  ===========  ======  ======  =====  =====  =====  ======

Setup and hold are func at SS and FF. Setup in mode shift stayed between
928 and 1,064 ps at the slow corner in every run (961 ps in clean-2), so
the new order costs nothing that matters at 10 ns. Area is the
flow's cell area with fillers left out. Every run but gates-2
ended global route with 3 to 5 gcell edges over, which the router clears,
as it cleared 1.1's 6.

SRAM inputs
===========

The macro inputs hold 50 ps past the clock edge (55 ps with the macro
derate). In gates-1 each gate sat at its macro, fed by the parent of the
nearest leaf, and before hold repair the tree left 256 macro input pins
under 1 ps of hold slack at the fast corner, the channel bank worst at
-57.5 ps. Those pins took 1,409 hold cells. The gate adds its own delay
to what the macro buffer of 1.1 gave, so gating alone made them worse.

gates-2 let each gate climb its unit's subtree until the macro clock led
the nearest leaf by 50 ps. The decoder's and map engine's subtrees are
too shallow for that, so five gates ended on the output of the decoder's
ICGx1 gate, whose load and slew then took the decoder's clock to 685 ps.
Repair answered with 11,148 hold cells. The run was stopped.

The fault was the cascade: behind a unit gate the macro clock can lead
its registers only by what that unit's subtree holds. The RTL now gates
``clk_core`` itself, with the access enable ANDed with the unit gate's
enable, which gives the macro the same edges (specification, section
5.1). In gates-3 every gate found a lead of 50 to 72 ps, five to seven
levels above its leaf, and the SRAM inputs kept 37 hold cells, 6 in
route-7.

Scan inputs
===========

gates-1 was also read before hold repair. None of the 11,405 scan hops
had negative hold slack at the fast corner, and 905 had less than 15 ps,
the margin of hold repair after the tree. Of the 1,222 hops between two
clock-gate subtrees on one leaf, 812 lay between 4 and 15 ps, with a
median of 12.7 ps; their clock arrivals differ by under 1 ps, so no order
can give them the lead that the margin asks. The cells on scan inputs
therefore come from the margin, not from a hold fault.

The margin is there for the drift from the tree's estimate to the routed
extraction. Release 1.1's tree and final databases, compared pin by pin,
show that drift at the fast corner.

.. table:: Hold slack drift from the tree to the routed extraction, release 1.1

   ==============  =======  =============  ======  ========  ======
   Endpoints       Count    1st percentile Worst   Median    99th
   ==============  =======  =============  ======  ========  ======
   Scan inputs     11,405   -2.5 ps        -11.2   +0.1      +12.6
   Other D pins    5,740    -3.7 ps        -15.9   +0.3      +17.3
   SRAM inputs     477      -26.9 ps       -35.0   +0.8      +35.0
   ==============  =======  =============  ======  ========  ======

The margins after the tree and after global route went from 15 and 10 ps
to 5 ps, above the 1st percentile of the register inputs. The SRAM
inputs, which drift most, now have the lead. The ECO stage still repairs
hold to 5 ps on the extracted routes, and in route-7 it found nothing to
repair (worst hold +7.8 ps).

gates-4 and route-7 differ only in the order. The order of 1.1 (by leaf,
leaves in the order in which the strip-stitched chain met them) left 851
cells on scan inputs, the tree order 125. The tree order also shortened
the flip-flop to flip-flop distance of the chains from 35.0 mm in 1.1 to
30.7 mm, with 1,471 hops between leaves against 1,678.

Clock slew of the gates
=======================

route-7 went on to the GDS (route-7.rst), and its extraction showed what
the tree stage had bought the lead with. Each gate took its clock from a
branch up to 159 um away, which brought 99 ps of slew to the gate's clock
pin at the slow corner, and an ICGx4 driving both clock pins of an LLR
bank gave them 121 ps, against 20 to 35 ps in release 1.1. No limit
covers those pins, but they are clock pins. In gates-5 each gate drives a
clock buffer at its macro's pins, and takes its clock from the nearest
branch that gives the lead, through a repeater halfway where that branch
lies over 50 um away. The nearest such branch often gave far more lead
than asked (up to 104 ps), which cost setup on the path banks' write
data. gates-6 takes the nearest branch with a lead of 50 to 70 ps, or
else the least lead over 50 ps. It was carried to the GDS on the same
placement: setup +30.8 ps, hold +8.0 ps, 783 hold cells, 0 router
markers, and at the slow corner at most 25 ps of slew on the gates' clock
pins (64.5 ps on the channel bank's, which shares its net with the
decoder's unit gate) and 50 ps on the macros' clock pins. Its settings
were taken for route-8.

What was not run
================

Lock-up latches were not tried, since no hop had negative hold slack.
The margins were not tried at other values. gates-1 to gates-5 were not
routed. The runs before gates-3 used the cascaded RTL, which was not
committed. gates-5 and gates-6 were synthesized and placed on six
threads, route-8 on eight, so their figures differ slightly. A lead
measured against the registers that drive each macro, rather than
against the nearest leaf, was not tried.
