.. ===========================================================================
.. l2-1.rst : first layout and whole sign-off of Siaya-COT L2
.. ===========================================================================

=========================================================
Run l2-1: Siaya-COT L2, first layout and whole sign-off
=========================================================

Run l2-1 is the first layout of Siaya-COT L2, the block at list size 2,
built in the work tree by ``make l2`` from commit fee45a1 and signed off
with ``--record`` (``signoff run signoff/siaya_cot_l2.toml -j 8 --record``,
44 minutes). The sources are the locked tree with the ECO's patches and
``LIST_SIZE`` = 2, made into ``build/l2/src``; the twelve bench runs take
the derivative's cases from there.

A trial of the same RTL, copied and patched by hand, went through
synthesis, floorplan and placement first, to derive the outline and to
judge the bands and pins at placement, and then to the GDS; ``make l2``
later rebuilt it from committed files, with the same synthesized netlist
and DEF byte for byte.

.. image:: l2-1.png
   :width: 480px

From west to east: soft-bit buffers A and B in one column, path bank 0,
the channel bank and path bank 1 in the decoder column, and the occupancy
map and SFC table against the east edge.

Release 1.4 rebuilt
===================

Before this run, with the flow parameterized (the floorplan's two or
four path banks, the derivative's settings file, the floorplan check's
targets), the work tree rebuilt the base and the ECO into an empty build
folder (``make gds eco``, 13 minutes), and ``make rebuild-check`` found
every file equal to release 1.4's release run clean-6::

   7 of 7 files equal the reference
   rebuild-check spoiled: failed as it must, on the base's GDS and the ECO's DEF

Outline and placement
=====================

Synthesis gave 40,480 cells with the macros (40,473 by the sign-off's
count), 9,387 of them registers. At the floorplan the standard cells
took 6,683 um2 with their scan twins and the seven macros 2,819 um2,
which sized the core at 158.112 x 113.4 um (block specification, section
17.3). At placement (1 GHz constraints, ideal clocks) the worst setup
slack was -11.3 ps on one path from ``u_config.energy_threshold`` into
DMRS search's energy divider, which synthesis had reported with 5 ps to
spare; the tree stage left +27.8 ps. The floorplan check passed 99 items,
and its spoiled copy failed on every planted fault.

.. table:: Band density at placement (run l2-1)

   ========  ==============  ==========  =========
   Band      x (um, die)     Cells um2   Density
   ========  ==============  ==========  =========
   West      1.1 to 65.9     2,731       49.6%
   Decoder   65.9 to 125.4   2,959       53.0%
   East      125.4 to 159.2  1,354       46.2%
   ========  ==============  ==========  =========

Flow timing
===========

.. table:: Worst slack by stage, 1 GHz constraints at SS and FF (ps)

   ================  ======  ======  ==========
   Stage             Setup   Hold    Hold cells
   ================  ======  ======  ==========
   Clock tree        +27.8   +6.2    317
   Global route      +22.3   +7.9    608
   Routed, repaired  +37.1   +7.3    608
   ================  ======  ======  ==========

Detailed routing left no marker. The repair stage changed nothing.

Sign-off
========

``SIGNOFF FAIL`` on the mutants row alone, before its pending row was
written: 27 checks passed.

::

   PASS  slack        42 of 42 items passed, 176 s
   PASS  power        3 of 3 items passed, 1427 s
   PASS  ir           2 of 2 items passed, 1727 s
   PASS  drc          3 of 3 items passed, 1280 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2443 s
   FAIL  mutants      1 of 2 items passed, 2604 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   figures: synth_cells=40473 die_area_um2=18521 power_mw=12.294 setup_slack_ns=0.14755 hold_slack_ns=0.007284

.. table:: Figures of run l2-1

   ==========================  ======================================
   Figure                      Value
   ==========================  ======================================
   Setup, func SS              +147.6 ps (shift +962.0 ps)
   Hold, func FF / SS          +7.3 / +26.6 ps
   Power at the workload       12.29 mW, 3.79 mW above the 8.50 mW of
                               macro figures
   Static drop                 0.81% (5.7 mV)
   Synthesized cells           40,473
   Placed cells                46,044
   Cell area                   7,437 um2, utilization 57.7%
   Wire                        268,274 um
   Port skew, clock-pin slew   11.6 ps, 22.6 ps
   Coverage                    98.4% lines, 95.9% branches
   Workload                    48,000 cycles, decode at most 2,123
   Mutants                     25 of 30, control 17 of 20
   DRC                         0 markers in 41 of 204 windows
   ==========================  ======================================

The five survivors of the whole set are the base's listed survivors
(``cot_pos`` reset value, the interleaver's load threshold, the map
engine's datapath gate, the DMRS search gate and soft-bit buffer B's
chip enable); the row ``siaya_cot_l2:mutants:all`` of
``signoff/pending`` now lists them. The control set met its bar with a
survivor that the base never had: mutant 92, ``state_first[0]`` of the
decoder's path state left out of the reset.

Own checks
==========

``make l2-checks`` passed on this layout: reset in four states at RTL
and on the netlist, scan shift through all eight chains of 1,173 and
1,174 flip-flops, the leaf loop at +166.9 ps setup and +31.5 ps hold at
SS and +10.7 ps hold at FF, SLVT 3.9% (1,773 of 46,044), 608 hold cells,
85 spare clusters of 1,020 gates (86.8 um2, 1.17%) with every cell
within 13.88 um of a full cluster, and utilization 57.7% on the frozen
core. Every spoiled copy failed as it must.

``make l2-handoff l2-handoff-check l2-handoff-figures`` built the views
under the name ``siaya_cot_l2`` and passed, the largest port-slack gap
being 0.94 ps (func, SS); every spoiled copy failed, the wrong cell name
among them.

DRC stand-in
============

The sign-off's DRC judged 41 of the die's 204 windows. The own stand-in
then ran on the other 163 against those 41 and failed on window 8,4,
whose 22 GATE.S.1 markers lie at the abutments of three mirrored AO332x1
cells, a rule that none of the 41 windows held. A second draw of the
sign-off's DRC (seed 3) judged window 8,4 and passed it, counting those
markers as stock, and the stand-in passed on the 134 windows that
neither draw judged (runs record drc).
