.. ===========================================================================
.. base-3.rst : Siaya-COT laid out with the map update writes marked
.. ===========================================================================

================================================================
Run base-3: Siaya-COT laid out with every write into a read slot
================================================================

Run base-3 is the layout of Siaya-COT from the RTL in which every write
into a slot that an occasion report has read gives that slot its slot
report, the map update's read-modify-writes as well as DRS writes
(review row M6, run record mends-2). The mend adds gates to the map
sequencer and no flip-flop. Since the flow is fast and repeats exactly at
eight threads, both products were laid out again rather than changed by
an ECO. ``make THREADS=8 all`` built the layout in the work tree from the
RTL of commit 4390b23, and one ``make THREADS=8 signoff`` at commit
93da13c found it up to date and signed off both grades with
``--record``, then Siaya-COT L2 (run l2-3), then the own checks of both
layouts. The outline, the pin plan, the bands, the spare grid and every
setting of the flow are base-2's.

.. image:: base-3.png
   :width: 480px

Flow
====

Synthesis gave 57,735 cells by the sign-off's count (base-2: 57,790),
11,437 of them registers, as in base-2. At the floorplan the cells took
9,239 um2 with their scan twins (54.7% with the macros). Scan insertion
swapped 11,433 flip-flops into eight chains of 1,429 and 1,430.

.. table:: Flow stages of base-3 (setup at 1 GHz, the flow's target)

   ==============  ===========  ==========  ======================================
   Stage           Setup (ps)   Hold (ps)   Note
   ==============  ===========  ==========  ======================================
   Placement       +33.0        n/a         ideal clocks (base-2: -11.3)
   Clock tree      +30.8        +6.3        placement parasitics
   Global route    +22.2        +8.0        overflow 3 tracks on 3 gcell edges
   Detailed route  n/a          n/a         0 violations
   Repair          +32.8        +8.4        extracted parasitics
   Final           +32.8        +8.4        69,344 cells, 10,330 um2, 59.5%
   ==============  ===========  ==========  ======================================

The layout took 10.4 minutes from synthesis to the hand-off views.

Sign-off, 900 MHz
=================

``signoff run signoff/siaya_cot.toml -j 8 --record`` took 80 minutes,
beside the hand-off checks and the DRC draws of Siaya-COT L2::

   PASS  slack        42 of 42 items passed, 1123 s
   PASS  gatesim      24 of 24 items passed, 3884 s
   OPEN  mutants      1 of 2 items passed, 4303 s
   PASS  faults       7 of 7 items passed, 350 s
   SIGNOFF OPEN siaya_cot (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path is again the reset path to the ready outputs,
bounded to 800 ps with the 430 ps output budget counted in::

   rst_core_n (in)                                           0.0127
   rebuffer9/Y (BUFx5_ASAP7_75t_SL)                          0.0472
   u_port_reset_sync.stage[1]$_DFF_PN1_/QN (DFFASRHQNx1)     0.1237
   _3440_/Y (INVx2_ASAP7_75t_SL)                             0.1532
   u_ingress._1326_/Y (NOR2x1_ASAP7_75t_SL)                  0.1981
   s_axis_tready (out)                                       0.2463
   max_delay 0.8000, output external delay -0.4300           0.3700   slack 0.1237 (MET)

.. table:: Figures of base-3 against base-2

   ==============================  ===================  ===================
   Figure                          base-2               base-3
   ==============================  ===================  ===================
   Setup at SS, 900 MHz            +82.8 ps (reset      +123.7 ps (reset
                                   path), +141.9 ps     path), +145.7 ps
                                   (registers)          (registers)
   Hold at FF                      +7.3 ps              +8.4 ps
   Shift setup at SS               +940.9 ps            +942.1 ps
   Power at the workload           15.26 mW             15.25 mW
   IR drop                         0.81% (5.7 mV)       0.59% (4.1 mV)
   Wire length                     463,268 um           464,459 um
   Cell area                       10,214 um2           10,222 um2
   Synthesized cells               57,790               57,735
   Placed cells                    65,732               65,636
   Port skew                       15.4 ps              12.6 ps
   Clock-pin slew at TT            25.0 ps              25.0 ps
   Coverage, lines and branches    98.3%, 95.9%         98.3%, 95.9%
   Mutants, all and control        24/30, 18/20         24/30, 18/20
   ==============================  ===================  ===================

The reset path to ``drs_tready`` keeps +131.7 ps. The register paths'
worst is the leaf loop, from ``leaf_llr[0][8]`` to ``leaf_rank[1][10]``.
The mutants check over all modules caught 24 of 30 with base-2's six
survivors (the bank's ``source``, ``cot_pos``, the interleaver's load
threshold, the map engine's datapath gate, the DMRS search gate and
buffer B's chip enable), and the control set 18 of 20, with
``start_ready`` and ``update_resume`` surviving. The faults check planted
the seven faults of ``tests/faults``, ``update_after_read`` among them,
and each made its test fail.

Sign-off, 1 GHz
===============

``signoff run signoff/siaya_cot_1ghz.toml -j 8 --record`` took 68
minutes, beside the DRC stand-in of both layouts::

   PASS  slack        42 of 42 items passed, 753 s
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN siaya_cot_1ghz (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Figures of base-3 at 1 GHz against base-2

   ==============================  ===================  ===================
   Figure                          base-2               base-3
   ==============================  ===================  ===================
   Setup at SS                     +30.9 ps             +32.9 ps
   Hold at FF                      +7.3 ps              +8.4 ps
   Power at the workload           16.81 mW             16.80 mW
   IR drop                         0.90% (6.3 mV)       0.65% (4.6 mV)
   Mutants, all and control        24/30, 18/20         24/30, 18/20
   ==============================  ===================  ===================

The worst path runs inside DMRS search's ring, from
``stage_head_re_b[1]`` to ``ring_re[23][21]``; the reset path keeps its
+123.7 ps, since its bound does not change with the grade.

DRC windows
===========

The 900 MHz sign-off judged 54 of the die's 266 windows. ``make
THREADS=8 DRC_JOBS=3 drc-layout`` ran the platform's deck on the other
212 in 2 hours 12 minutes, beside the sign-off, and passed; its spoiled
copy failed on M3.S.1::

   DRC_UNJUDGED PASS: 212 unjudged windows, 0 failing, 54 judged windows as the reference

Hand-off views
==============

``make THREADS=8 RUN_NAME=base-3 handoff-check handoff-figures`` (9.5
minutes, beside the sign-off) passed: the LEF equals release 1.1's
abstract pin by pin and shape by shape, every view names the cell
``siaya_cot``, and the largest port-slack gap between a Liberty view and
the layout is 0.71 ps (func, SS). Every spoiled copy failed.

Own checks
==========

The own checks of ``make signoff`` on the final layout passed, and each
spoiled copy failed: reset (four-state, RTL and netlist: every clock gate
open or known in reset, ready 259 cycles after release), scan shift
through 8 chains of 1,429 to 1,430 flip-flops, leaf loop setup +145.3 ps
at SS at 900 MHz and +34.3 ps at 1 GHz with hold +32.4 ps at SS and
+10.4 ps at FF, SLVT 6.5% (4,253 of 65,636 cells), 738 hold cells,
utilization 59.5% on the frozen core, and 115 spare clusters (1,380
gates, 117.4 um2, 1.15%) with every cell within 12.74 um of a full
cluster. The whole ``make signoff`` took 3 hours 19 minutes.

Not run
=======

No fresh clone rebuilt this layout, and ``--release`` was not run.
