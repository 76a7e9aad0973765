.. ===========================================================================
.. correlation.rst : the flow's final timing against the sign-off's
.. ===========================================================================

==========================================
Run correlation: flow against sign-off
==========================================

In release 1.2 the flow's final report put path bank 3's write data first
at +30.8 ps at SS, while the sign-off put the DMRS carry chain first at
+42.0 ps. Run correlation found why, on route-8's ECO database and with
the release 1.3 constraints (35% macro derate) at both grades. The causes
were taken one at a time, in the order of the table below, from the
flow's session towards the sign-off's. A one-corner OpenSTA session
(``scripts/correlate_timing.tcl``) on the sign-off's database, SPEF and
Liberty reproduced the sign-off's endpoint table to 0.1 ps in every class
at SS and FF, and served as the reference. The classes are those of
``scripts/grade_paths.tcl``. Both grades gave the same size for every
cause to 0.1 ps, because their SDCs differ only in the period.

Causes
======

The table gives the setup slack at SS that each cause adds on the worst
path of each class, in ps.

.. table:: Setup at SS, gap by cause (route-8, both grades)

   ==================================  =====  =====  =====  =====  =====  ======  =====  ======  =====
   Cause                               WNS    Leaf   SRAM   SRAM   DMRS   East    Ports  Gate    Rest
                                              loop   read   write  carry  tready         enable
   ==================================  =====  =====  =====  =====  =====  ======  =====  ======  =====
   Router's extraction, 9% more cap    +8.9   +7.0   +2.8   +8.9   +5.8   +3.7    +8.1   +10.2   +5.3
   Gate inputs on one net timed as     +2.2   +0.3   +4.8   +3.1   0.0    0.0     0.0    0.0     0.0
   switching together
   SDC read before routed parasitics   0.0    0.0    0.0    0.0    0.0    +3.9    +3.9   0.0     0.0
   Mean clock arrival over four        0.0    0.0    0.0    0.0    0.0    -1.0    -0.9   0.0     0.0
   scenes
   Effective capacitance (left)        +0.1   +0.2   0.0    +2.1   +0.1   +0.1    -0.1   +0.1    +0.1
   Sign-off less flow                  +11.2  +7.5   +7.6   +14.1  +5.9   +6.7    +11.0  +10.3   +5.4
   ==================================  =====  =====  =====  =====  =====  ======  =====  ======  =====

At FF the router's extraction cost 0.3 to 1.5 ps of hold, and the port
classes were 4.0 to 4.5 ps optimistic from the order of SDC and
parasitics. The router's extraction gives route-8's wires 81.7 pF against
the sign-off's 74.7 pF, and 2% less resistance. No option of it came
nearer than 77.1 pF. The derates, the reconvergence credit and analysis
type (on-chip variation with credit in both), the gated-clock checks, the
SRAM views, the sign-off's Liberty copies and a SPEF read once without a
corner each moved nothing.

Change
======

The ECO and final stages now write the routed DEF and have OpenROAD
extract it with the platform's via resistances, as the sign-off does,
take the timer settings of the hook (gate inputs timed one by one), and
read the modes again on those wires. On route-8 the extracted SPEF is the
sign-off's byte for byte. The repair stages before them are unchanged: the
same settings there moved the tree stage from +38.9 to +30.8 ps and the
global route from +26.8 to +37.9 ps on route-8's inputs, which would have
made a new layout for no need, since the layout of run grade-1 closes both
grades.

.. table:: Worst slack by class, flow against sign-off (route-8, ps)

   ==================  =========  ========  ========  =========  ========  ========
   Class               900 MHz                        1 GHz
   ------------------  -----------------------------  -----------------------------
   \                   Sign-off   Before    After     Sign-off   Before    After
   ==================  =========  ========  ========  =========  ========  ========
   Setup WNS at SS     +42.0      +30.8     +41.9     -69.0      -80.2     -69.1
   Leaf loop           +49.2      +41.7     +49.0     -61.8      -69.3     -62.0
   SRAM reads          +519.1     +511.5    +519.1    +408.1     +400.5    +408.1
   SRAM writes         +44.9      +30.8     +42.8     -66.1      -80.2     -68.2
   DMRS carry chain    +42.0      +36.1     +41.9     -69.0      -74.9     -69.1
   ``m_axis_tready``   +124.7     +118.0    +125.6    +13.7      +7.0      +14.6
   Other ports         +227.5     +216.5    +228.5    +116.5     +105.5    +117.5
   Gate enables        +226.0     +215.7    +225.9    +115.0     +104.7    +114.9
   Rest                +43.8      +38.4     +43.7     -67.2      -72.6     -67.3
   Hold WNS at FF      +7.7       +8.0      +7.7      +7.7       +8.0      +7.7
   ==================  =========  ========  ========  =========  ========  ========

At 1 GHz the patched final stage counted 613 failing setup ends and
-13.89 ns in all, against the sign-off's 608 and -13.71 ns, where the
unpatched one counted 872 and -21.88 ns. Within the flow the SRAM write
data stay 2.1 ps pessimistic (the router's effective capacitance on the
heavily loaded SRAM clock nets, which no setting changes), and the port
classes about 1 ps optimistic at SS and 0.9 ps pessimistic at FF.

Not run here: the ECO stage's repair at 1 GHz (at 900 MHz it repaired
nothing). The new final stage was then run on the layout of grade-1 as
part of run route-9.
