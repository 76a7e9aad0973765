.. ===========================================================================
.. README.rst : layout runs of siaya_cot and their figures
.. ===========================================================================

===========
Layout runs
===========

Each run was made with the top-level Makefile on the machine's eight
pinned threads. Setup and hold are the worst slack in ps over modes
``func`` and ``shift`` at the slow and the fast corner, from the sign-off
command where it ran and from the flow's own reports otherwise. Overflow
is the global route's after its extra rounds, in gcell edges, and DRC is
the router's marker count after detailed routing. Area is the standard
cell area with taps and without fillers, and the utilization counts the
macros against the core of 22,882 um2.

.. table:: Runs

   ========  =======================  ===============  =======  =====  =======  ========  ===  ==================
   Run       State                    Stage reached    WNS      TNS    Hold     Overflow  DRC  Area
   ========  =======================  ===============  =======  =====  =======  ========  ===  ==================
   place-1   f94abc8                  placement        +21.7    0      n/a      n/a       n/a  9,257 um2, 54.8%
   cts-1     f94abc8, layout stages   clock tree       stopped  n/a    n/a      n/a       n/a  n/a
   route-1   f94abc8, layout stages   whole sign-off   +43.8    0      +11.6    0         0    10,507 um2, 60.3%
   route-2   route-1 with three       sign-off,        +37.5    0      +12.3    0         0    9,936 um2, 57.8%
             fixes                    stopped
   route-3   54e897d                  whole sign-off   +64.0    0      +11.1    0         0    9,948 um2, 57.8%
   route-4   45eb6cb, west hold,      whole sign-off   +51.8    0      +12.5    0         0    9,935 um2, 57.8%
             fixed outline
   route-5   6db0a27, no-budget walk  sign-off timing  +49.5    0      +10.8    0         0    9,972 um2, 57.9%
   clean-1   826b776, clean checkout  whole sign-off   +49.5    0      +10.8    0         0    9,972 um2, 57.9%
   pins-0    23e3832, pins left to    global route     +32.1    0      +13.3    0         n/a  n/a, 59.4%
             the pin placer
   pins-1    planned pins             global route     +21.4    0      +13.0    0         n/a  n/a, 59.5%
   route-6   23e3832 + ab11e07,       whole sign-off   +31.5    0      +12.5    0         0    10,230 um2, 59.5%
             interleaver and pins
   clean-2a  5f59c2c, clean clone     whole sign-off   +31.5    0      +12.5    0         0    10,230 um2, 59.5%
             away from the limits
   clean-2   5f59c2c, clean checkout  whole sign-off   +31.5    0      +12.5    0         0    10,230 um2, 59.5%
   gates-1   SRAM gates behind unit   global route     +26.8    0      +13.6    4         n/a  10,284 um2, 59.3%
             gates, tree scan order
   gates-2   gates climbing their     global route     -16.6    -51.6  +10.9    n/a       n/a  11,092 um2, 62.8%
             unit's subtree
   gates-3   3a68fa2, gates on        global route     +22.8    0      +12.0    5         n/a  10,208 um2, 59.0%
             clk_core, 50 ps lead
   gates-4   gates-3 with the leaf    global route     +27.5    0      +8.4     5         n/a  10,179 um2, 58.8%
             order, 5 ps margins
   route-7   e2ac850                  whole sign-off   +57.6    0      +7.7     3         0    10,026 um2, 58.7%
   gates-5   nearest branch, buffer   global route     +25.4    0      +8.2     n/a       n/a  10,156 um2, 58.7%
             at the pins, repeater
   gates-6   lead of 50 to 70 ps      GDS              +30.8    0      +8.0     n/a       0    10,119 um2, 58.6%
   route-8   218560f, buffered gates  whole sign-off   +42.0    0      +7.7     3         0    10,011 um2, 58.6%
   clean-3   b771308, clean checkout  whole sign-off   +42.0    0      +7.7     3         0    10,011 um2, 58.6%
   grade-0   route-8 under the 1.3    sign-off timing  -69.0    -13.7  +7.7     n/a       n/a  10,011 um2, 58.6%
             constraints                               (1 GHz)  ns
   grade-1   synthesis and repair at  sign-off timing  +38.2    0      +7.9     6         0    10,134 um2, 59.1%
             1 GHz                    and power
   grade-2   grade-1, repair margins  global route     +24.3    0      +7.9     n/a       n/a  10,228 um2, 59.0%
             0 ps
   grade-3   synthesis for 900 MHz    GDS              +30.4    0      +7.6     1         0    10,158 um2, 58.8%
   route-9   grade-1 in the work      whole sign-off,  +38.2    0      +7.9     6         0    10,134 um2, 59.1%
             tree                     stopped
   route-10  c29a134, macro setup     global route     +31.9    0      +8.2     1         n/a  10,242 um2, 59.1%
             checks derated
   grade-4   route-10 placed to the   global route     +25.9    0      +8.2     n/a       n/a  n/a
             900 MHz constraints
   grade-5   route-10, density 0.66   GDS              +27.9    0      +8.2     1         0    10,172 um2, 58.8%
   route-11  41b2ddf                  whole sign-off   +29.6    0      +8.2     1         0    10,064 um2, 58.8%
   clean-4   ea7e9c3, clean checkout  whole sign-off   +29.6    0      +8.2     1         0    10,064 um2, 58.8%
   base-1    93d0220, spare cells,    whole sign-off   +28.6    0      +7.4     2         0    10,195 um2, 59.4%
             exit from shift timed
   eco-1     b10ff7f, metal-only ECO  whole sign-off   +28.5    0      +7.4     n/a       0    10,195 um2, 59.4%
             on base-1
   clean-5   f8433f8, clean clone,    whole sign-off   +28.5    0      +7.4     2         0    10,195 um2, 59.4%
             base and ECO
   eco-2     9804d95, ECO with the    whole sign-off   +139.5   0      +7.4     n/a       0    10,195 um2, 59.4%
             symbol register          (900 MHz)
   clean-6   998d52c, clean clone,    whole sign-off   +28.5    0      +7.4     2         0    10,195 um2, 59.4%
             base and eco-2
   l2-1      fee45a1, Siaya-COT L2    whole sign-off   +147.6   0      +7.3     5         0    7,437 um2, 57.7%
   clean-7   2e8e1d2, clean clone,    whole sign-off   +147.6   0      +7.3     5         0    7,437 um2, 57.7%
             Siaya-COT L2
   mends-1   90cb9dc against 30201e4  RTL tests        n/a      n/a    n/a      n/a       n/a  n/a
   base-2    1276441, mended RTL      whole sign-off   +82.8    0      +7.3     2         0    10,214 um2, 59.5%
                                      (900 MHz)
   l2-2      1276441, mended RTL      whole sign-off   +105.6   0      +8.0     0         0    7,423 um2, 57.6%
   clean-8   a95ead8, clean clone,    whole sign-off   +82.8    0      +7.3     2         0    10,214 um2, 59.5%
             base-2 and l2-2          (900 MHz)
   mends-2   fe63cc3 against 4390b23  RTL tests        n/a      n/a    n/a      n/a       n/a  n/a
   base-3    93da13c, update writes   whole sign-off   +123.7   0      +8.4     3         0    10,222 um2, 59.5%
             marked                   (900 MHz)
   l2-3      93da13c, update writes   whole sign-off   +102.2   0      +8.2     0         0    7,406 um2, 57.5%
             marked
   ========  =======================  ===============  =======  =====  =======  ========  ===  ==================

place-1 is timed with ideal clocks at the slow corner alone. cts-1 was
stopped after the tree, when its report showed the SRAMs clocked 200 ps
ahead of their registers, and is described in route-1.rst. route-2 was
stopped in its whole sign-off on a broken scan chain, and its figures
are the flow's own. It is described in route-3.rst. The layout stages
were not yet committed when the runs before route-3 were made.

The whole sign-off of route-1 failed drc, clocks and mutants. Those of
route-3, route-4, clean-1, route-6, clean-2a and clean-2 failed mutants
alone, a check of the testbench, and passed every other check that
applies; the row for the mutants in the pending list makes the verdicts
from route-4 on SIGNOFF OPEN. route-5 was built in the working tree from
the same inputs as clean-1, and its DEF is the same file, as route-6's is
clean-2's. clean-1 is the release run of release 1.0 and clean-2 that of
release 1.1, each made with ``make signoff`` in a fresh clone with an
empty build folder. clean-2a was a first attempt at clean-2 whose
``lock`` check had nothing to compare; both are described in
clean-2.rst.

The gates and scan-order runs of release 1.2 are described in gates.rst,
with their hold cells by kind. Their area is the flow's own cell area,
fillers left out, and the figures of gates-1 to gates-6 are the flow's.
gates-2 was stopped after global route. The whole sign-offs of route-7,
route-8 and clean-3 failed ``mutants`` and the power goal, both on their
pending rows, and passed every other check that applies. clean-3 is the
release run of release 1.2; its DEF is route-8's.

The runs of release 1.3 give setup at 1 GHz, the tighter grade, and are
described in grade.rst (grade-0 to grade-5, route-9 and route-10),
correlation.rst, route-11.rst and clean-4.rst. The area of grade-0,
grade-1 and route-9 is the sign-off's; that of the other trials the
flow's. route-11 and clean-4 signed off both grades; their DEF is grade-5's.

The runs of release 1.4 are described in base-1.rst (the base layout with
spare cells, both grades signed off), defect-1.rst (the new occasions on
the base's RTL and netlists) and eco-1.rst (the ECO on base-1). The area
of base-1 and eco-1 is the sign-off's, spares included. eco-1 routed
only its own 48 nets, in a session of its own, so it has no global-route
overflow of the whole die.

clean-5 is the release run of release 1.4 (clean-5.rst): a fresh clone
of f8433f8 rebuilt base-1's and eco-1's layouts byte for byte and signed
off all four configurations. Its slack and hold are the ECO's at 1 GHz,
its overflow the rebuilt base's; every figure equals base-1's or eco-1's.

miss-1 (miss-1.rst) shows the first ECO's listed miss, the reserved-beat
case of review row T4, failing the sign-off's bench on the patched RTL.
eco-2 (eco-2.rst) is the ECO's second form, which closes that case by
loading the symbol register on DMRS takes alone; it was signed off in
the 900 MHz grade, so its slack is that grade's, and its record also
gives the new occasion S failing on the base.

clean-6 is the release run of release 1.4 with the ECO's second form
(clean-6.rst): a fresh clone of 998d52c rebuilt base-1's and eco-2's
layouts byte for byte and signed off all four configurations. Its slack
and hold are the ECO's at 1 GHz, its overflow the rebuilt base's.

l2-1 is the first layout of Siaya-COT L2, the block at list size 2 on
its own core of 17,930 um2 (l2-1.rst). Its slack is the 900 MHz grade's
from the sign-off, and its utilization counts its seven macros against
that core.

clean-7 is the release run of release 1.5 (clean-7.rst): a fresh clone
of 2e8e1d2 rebuilt all three layouts, release 1.4's byte for byte as
clean-6's and Siaya-COT L2's as l2-1's, and signed off Siaya-COT L2.

mends-1 (mends-1.rst) gives the tests of the map engine and reset mends
on the RTL before and after them. base-2 (base-2.rst) and l2-2
(l2-2.rst) are the new layouts of both products from the mended RTL,
signed off in the work tree by one ``make signoff``; base-2's slack is
the 900 MHz grade's, on the reset path to ``drs_tready`` (the register
paths keep +141.9 ps), and its figures at 1 GHz are in its record.

clean-8 (clean-8.rst) rebuilt base-2's and l2-2's layouts byte for byte
in a fresh clone of a95ead8 and signed off all three configurations;
every figure equals base-2's or l2-2's. Its row gives the base at
900 MHz.

mends-2 (mends-2.rst) gives the tests of the mend of review row M6 on the
RTL before and after it. base-3 (base-3.rst) and l2-3 (l2-3.rst) are the
layouts of both products from that RTL, signed off in the work tree by
one ``make signoff``; base-3's slack is the 900 MHz grade's, on the reset
path to ``s_axis_tready`` (the register paths keep +145.7 ps), and its
figures at 1 GHz are in its record.

pins-0 and pins-1 compare the pin placer with the planned signal pins at
placement and global route, on the netlist of release 1.1; they are
described in pins.rst. Their slack is the flow's own at global route.

The DRC runs with further seeds on the release 1.1 layout, and the own
check on the windows that none of them judged, are recorded in drc.rst.

The mutants-only runs mut-a1 and mut-a3 and the attempts at the mutants
bar are recorded in mutants-attempts.rst.

Each deciding run has a record (``NAME.rst``) and a picture of its
layout (``NAME.png``), drawn by the flow's image target from the run's
DEF, scaled to 1,200 pixels and titled with ImageMagick::

   convert IMAGE -resize 1200x -background white -gravity North -splice 0x36 \
       -font DejaVu-Sans -pointsize 20 -fill black -annotate +0+6 "Run NAME: ..." runs/NAME.png

The trial synthesis that chose ``LIST_SIZE`` is recorded in
list_size.rst, and ``signoff.csv`` holds the figures of the last whole
sign-off of each grade, written by its ``--record`` for the next run's
check ``record``.
