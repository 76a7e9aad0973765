.. ===========================================================================
.. base-1.rst : base layout of release 1.4, whole sign-off of both grades
.. ===========================================================================

=============================================================
Run base-1: the base layout with spare cells, both grades
=============================================================

Run base-1 is the base layout of release 1.4, built in the work tree at
commit 93d0220 (``make gds`` from an empty build folder, 6.0 minutes on
eight threads) from release 1.3's RTL, with the spare clusters added after
global placement and ``scan_en`` free in mode shift. ``make signoff`` then
ran the whole sign-off of the 900 MHz grade and of the 1 GHz grade, each
with ``--record``, and the project's own checks, with exit 0 after 113
minutes.

.. image:: base-1.png
   :width: 480px

Sign-off
========

Both verdicts were SIGNOFF OPEN on the mutants row alone::

   PASS  slack        42 of 42 items passed, 481 s
   PASS  power        3 of 3 items passed, 1400 s
   PASS  sdc          20 of 20 items passed, 1653 s
   PASS  ir           2 of 2 items passed, 2082 s
   PASS  gatesim      24 of 24 items passed, 3077 s
   OPEN  mutants      1 of 2 items passed, 3333 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF OPEN siaya_cot (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

   PASS  gatesim      24 of 24 items passed, 3023 s
   OPEN  mutants      1 of 2 items passed, 3340 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF OPEN siaya_cot_1ghz (not signed off): 27 passed; open: mutants; not applicable:
       frozen, antenna, rebuilt, levels, faults, record

The mutants drawn and their survivors are release 1.3's. ``runs/signoff.csv``
holds this run's figures of both grades.

.. table:: Figures of base-1 against route-11 (release 1.3)

   ===============================  ================  ================  ================  ================
   Figure                           route-11,         base-1,           route-11,         base-1,
                                    900 MHz           900 MHz           1 GHz             1 GHz
   ===============================  ================  ================  ================  ================
   Setup slack, func at SS          +140.6 ps         +139.6 ps         +29.6 ps          +28.6 ps
   Hold slack, func at FF           +8.2 ps           +7.4 ps           +8.2 ps           +7.4 ps
   Hold slack, func at SS           +26.8 ps          +23.6 ps          +26.8 ps          +23.6 ps
   leaf_loop setup, SS / FF         +156.3 / +565.3   +145.5 / +566.1   +45.3 / +454.3    +34.5 / +455.1
   leaf_loop hold, SS / FF          +29.3 / +9.7      +33.6 / +12.3     +29.3 / +9.7      +33.6 / +12.3
   Setup slack, shift at SS         +909.2 ps         +878.9 ps         +909.2 ps         +878.9 ps
   Timed endpoints                  50,106            62,851            50,106            62,851
   Clock-pin slew at TT             23.2 ps           25.2 ps           23.2 ps           25.2 ps
   Port skew                        12.7 ps           12.3 ps           12.7 ps           12.3 ps
   Static IR drop                   0.63% (4.4 mV)    0.68% (4.8 mV)    0.70% (4.9 mV)    0.76% (5.3 mV)
   Power at the workload            15.44 mW          15.42 mW          17.01 mW          16.99 mW
   Above the macro figures          4.94 mW           4.92 mW           5.34 mW           5.32 mW
   Cell area                        10,064 um2        10,195 um2        the same          the same
   Routed wire                      459,541 um        461,431 um        the same          the same
   Utilization (own check)          58.8%             59.4%             the same          the same
   Hold cells (own check)           609               918               the same          the same
   SLVT cells (own check)           8.4%              7.3% (4,765 of    the same          the same
                                                      65,284)
   ===============================  ================  ================  ================  ================

The worst setup path of both grades is in the leaf loop
(``leaf_llr[1][8]`` to ``leaf_rank[2][10]``), and the worst hold path at
FF too (``leaf_rank[1][11]`` to ``leaf_rank[3][11]``). The leaf loop
figures are the own check's, whose path group is the leaf loop's own.

Every target of release 1.3 holds in both grades: power at most 15.67 and
17.26 mW, cell area at most 10,500 um2 (spares included), routed wire at
most 484,277 um, at most 1,000 hold cells, SLVT at most 32% and static
drop at most 2%. The abstract was not rebuilt in this run (see below).

Spare cells
===========

The placement stage put 115 clusters on the diagonal grid of 11.5 um and
beside the macros: 1,380 gates and 115 tie cells, 117.4 um2, 1.15% of the
standard-cell area. The own spare check read the final database::

   SPARE_CELLS PASS: 1380 spare cells in 115 clusters, 115 of them full
   SPARE_AREA PASS: 117.4 um2 of 10195.3 um2 standard cells (1.15 %), bounds 0.5 to 2.0 %
   SPARE_DISTANCE PASS: every full cluster within 13.10 um of 63904 standard cells,
       Manhattan to its farthest member, limit 15.0 um
   SPARE_HOLD PASS: 0 spare cells among the 918 hold* instances that the structure check counts

Its spoiled copy, without the cluster nearest the middle of the core and
with one spare input off its tie net, failed on ``SPARE_DISTANCE`` (20.25
um, 563 cells beyond the bound) and ``SPARE_INPUTS``. Later stages moved
no spare cell by more than 2.6 um and removed or resized none.

Hold cells
==========

The layout holds 918 hold cells against route-11's 609. The same flow
without the spares, at the same settings, gave 609 at global route, and a
trial with a grid of 12 um gave 634, so the count moves with the
placement rather than with the spares' area. By the pins that they delay,
the map engine's registers took 281 (route-11: 48) and the west stream's
input registers 440 (332); release 1.2's route-8 had 287 on the map
engine. The hold slack at FF is unchanged at +7.4 ps against +8.2 ps, and
the count stays within the bound of 1,000.

Exit from shift
===============

Mode shift now times ``scan_en`` against the scan ports' budget: 12,745
enable pins (11,413 scan flip-flops and 1,332 clock gates), with setup
slack of at least +6,636.5 ps at SS and hold slack of at least +41.1 ps at
FF, the first at the test pin of path bank 2's SRAM gate and the second
at a frozen-mask register's scan enable. The timed endpoints rose from
50,106 to 62,851, and the exceptions from 14 to 13, since the case
analysis is gone. The functional inputs now reach their registers in mode
shift, where they carry no data, and a crossing entry of that mode says
so.

Not run
=======

The hand-off views and their check, the abstract comparison with release
1.1 among them, were not rebuilt on this layout; the die, the pins and
the floorplan check are unchanged (the floorplan check passed in this
run). ``make drc-unjudged`` was not rerun.
