.. ===========================================================================
.. route-3.rst : scan order by clock leaf, SRAM clock buffers, V6 pitch
.. ===========================================================================

=========================================================
Run route-3: scan order, SRAM clock buffers and V6 pitch
=========================================================

Run route-3 takes three fixes into the flow, each from a finding of
route-1, and was rebuilt from the floorplan (``make gds views images``).

Scan hops. Most hold cells of route-1 stood before scan inputs, because
the chains had been stitched by location before the tree existed and a
hop between two leaves sees their skew. After the tree, each chain now
takes the flip-flops of one leaf in a row, in the order in which the
chain first meets the leaf. Every chain keeps its flip-flops and both its
ends, and only the hops between leaves remain exposed::

   Scan: 8181 scan inputs moved, 1674 hops between leaves, 2 buffers removed

SRAM clocks. The whole sign-off of route-1 failed the clock slew limit
of 60 ps at the typical corner on 13 register clock pins, the worst at
73.8 ps. Every one of them sat on a leaf on which an SRAM clock pin had
been hung, some with 80 um of wire. Each SRAM now gets a BUFx12 of its
own beside its clock pins, fed by the parent of the nearest leaf, so its
latency stays that of a leaf.

V6 spacing. The DRC of route-1 found 1,603 markers of rule V6.S.1-2-3
(45 nm between V6 cuts) in the via stacks that join the M2 rails to the
M9 straps. The stack's default V6 array had a pitch of 66 nm, with 34 nm
between cuts. The stacks now have a cut pitch of 80 nm
(``via6_7_1200_54_1_2_80_80`` in the DEF, before ``..._66_66``).

Run route-2 had the same three fixes, but its whole sign-off was stopped
after five minutes, when the check ``structure`` failed::

   FAIL  structure    6 of 7 items passed, 90 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_in[5]

In chain 5 the first and the last flip-flop shared a leaf, and the first
version of the new order moved that whole leaf to the end. The first
flip-flop then left ``scan_in[5]``, and the new first one kept the link
from its old neighbour, so the chain forked. A trace of its clock
tree database from each scan input found 0 flip-flops on chain 5 against
1,398. The chain's two ends now stay in place whatever their leaves, and
the stage traces every chain again after the new order and stops unless
it finds the same flip-flops in the same order. No picture of route-2
was kept.

.. table:: route-1 against route-3 (worst over both modes, ps)

   ===========================  ===========  ===========
   Figure                       route-1      route-3
   ===========================  ===========  ===========
   Hold cells, tree stage       9,049        2,709
   Hold cells, routed           9,881        3,115
   Cells (no fillers)           73,732       66,763
   Cell area                    10,507 um2   9,948 um2
   Utilization with macros      60.3%        57.8%
   Setup, routed (flow)         +34.1        +59.0
   Hold, routed (flow)          +11.5        +11.6
   Router markers               0            0
   ===========================  ===========  ===========

Of the 3,115 hold cells left, 1,229 drive a scan input and 1,279 more
drive another hold cell on the way to one, 213 stand before functional D
pins and 165 before SRAM inputs. The global route had 4 tracks short
after its first routes and none after its extra rounds, and the ECO stage
again found nothing to repair.

The ECO stage was tried once with a hold margin of 15 ps, to see it
work, on a scratch layout that had the new scan order but neither of the
other two fixes. It found 41 ends under the margin, inserted 1,102 hold
cells, rerouted 2,326 nets with no marker left, and raised the worst
hold from 12.5 to 15.6 ps. That was not worth the cells, and the flow
keeps a margin of 5 ps there.

The whole sign-off of route-3 ran for 78 minutes and ended in SIGNOFF
FAIL on the check ``mutants`` alone, which judges the testbench. Every
layout, timing and logic check passed, among them the two that route-1
had failed::

   PASS  slack        42 of 42 items passed, 522 s
   PASS  clocks       10 of 10 items passed, 2489 s
   PASS  drc          3 of 3 items passed, 3454 s
   FAIL  mutants      1 of 2 items passed, 4687 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   figures: ... cell_area_um2=9839.8 wire_length_um=4.3881e+05 power_mw=22.214 period_ns=1.111
            setup_slack_ns=0.064042 hold_slack_ns=0.01114 ...

.. table:: Sign-off of route-1 against route-3

   ===========================  ===========  ===========
   Figure                       route-1      route-3
   ===========================  ===========  ===========
   Setup slack (SS)             +43.8 ps     +64.0 ps
   Hold slack (FF)              +11.6 ps     +11.1 ps
   Worst clock pin slew (TT)    78.7 ps      35.4 ps
   V6 spacing markers           1,603        0
   Cell area (no taps)          10,399 um2   9,840 um2
   Wire length                  443,858 um   438,810 um
   Power                        22.18 mW     22.21 mW
   ===========================  ===========  ===========

The row for the mutants in the pending list was written while this run
went on, and the run did not read it. The DRC deck ran on 54 of the
die's 266 windows, so most of the die was not checked by it, and the
25,583 markers in rules that stock blocks break too were not judged.
