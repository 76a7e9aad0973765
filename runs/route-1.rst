.. ===========================================================================
.. route-1.rst : first routed layout and whole sign-off
.. ===========================================================================

=====================================
Run route-1: first layout to the GDS
=====================================

The placement of place-1 was taken through the clock tree, global and
detailed routing, the ECO stage and the final database with the stage
scripts as first written (``make gds``). The tree runs from ``clk_core``
on the north edge in BUFx12-class LVT cells on M5 and above, with a skew
bound of 30 ps and a sink slew limit of 60 ps at the slow corner. Repair
times both modes at the slow and the fast corner.

A first attempt (cts-1) was stopped after the tree. Its report gave the
soft-bit buffers a clock latency of 100 ps against 305 to 323 ps at the
registers, because the SRAM clock pins had been hung on the nearest net
that fed any sink, and the nets near the root feed the unit clock gates.
Nets that feed only clock gates are no leaves now, and every SRAM clock
pin sits on a register leaf.

The tree came out at::

   [INFO CTS-0901]  Latency 305.4 - 322.6 ps, skew 17.2 ps, largest slew at a register 37.3 ps, wire 26109 um
   [INFO CTS-0018]     Created 1679 clock buffers.

Hold repair at the tree stage then inserted 9,049 cells, and the cell
count rose from 62,020 to 72,979. Of the 9,881 hold cells in the routed
database, 6,695 drive a scan input and 2,549 more drive another hold
cell on the way to one. Only 206 stand before SRAM inputs and 192 before
functional D pins. A scan hop between two flip-flops on different
leaves sees the skew of the tree with 5% derates on both branches,
against a clock-to-QN of about 29 ps at FF, and the chains had been
stitched by location without regard to the leaves. That was taken up in
route-2.

The global route had no overflow once its extra rounds had cleared the
5 tracks short after the first routes, and detailed routing ended with
no marker. The ECO stage found nothing to repair.

.. table:: route-1 by stage (worst over both modes, ps)

   ======================  =========  =========  =========  ==========
   Stage                   Setup      Hold       Cells      Cell area
   ======================  =========  =========  =========  ==========
   Placement (ideal)       +21.7      not timed  62,020     9,257 um2
   Clock tree, repaired    +28.7      +15.0      72,979     10,438 um2
   Global route            +28.6      +12.6      73,732     10,507 um2
   Routed, extracted       +34.1      +11.5      73,732     10,507 um2
   Sign-off                +43.8      +11.6
   ======================  =========  =========  =========  ==========

The sign-off row is from ``signoff run --only slack,electrical``, in
which both checks passed, setup at SS and hold at FF. The whole sign-off
on this layout then ended in SIGNOFF FAIL after 73 minutes, with 25
checks passed and three failed::

   FAIL  mutants      1 of 2 items passed, 4396 s
           fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 2999 s
           fail rule/V6.S.1-2-3: 1603 of 'Min. spacing between V6 : 45nm' at (93.58, 38.07) ...
   FAIL  clocks       8 of 10 items passed, 2161 s
           fail slew/func/TT: 73.817 ps (at most 60), u_polar_decoder.u_schedule.pair_frozen[0]$_SDFF_PP0_/CLK; 13 of 11191 pins over

The mutants check judges the testbench, not the layout. The other two
are taken up in route-2, and the routed checks (placement, routing, lvs,
grid, ir, power, slack, electrical, equiv, rtl and gatesim) passed.
