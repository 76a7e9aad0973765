.. ===========================================================================
.. base-2.rst : new layout of Siaya-COT with the mended RTL, both grades
.. ===========================================================================

================================================================
Run base-2: Siaya-COT laid out again with the mended RTL
================================================================

Run base-2 is the layout of Siaya-COT from the RTL that carries the
early-tlast fix and the mends of review rows M1 to M5 (run record
mends-1), built in the work tree from an empty build folder and signed
off in both grades by one ``make THREADS=8 signoff`` at commit 1276441,
with ``--record``. The outline, the pin plan, the bands, the spare grid
and every setting of the flow are release 1.4's; only the RTL and the
functional SDC's reset bound changed. The same ``make signoff`` then
signed off Siaya-COT L2 (run l2-2) and ran the own checks of both
layouts.

.. image:: base-2.png
   :width: 480px

Flow
====

Synthesis gave 57,790 cells (the sign-off's count), 11,437 of them
registers, against 57,187 in release 1.4: the age counters, the held DRS
slot and the second reset synchronizer add 10 flip-flops in the occasion
table, 10 in the sequencer and 2 in the synchronizer, and the early-tlast
gates of release 1.4's ECO are now synthesized with the rest. At the
floorplan the cells took 9,233 um2 with their scan twins (54.7% of the
core with the macros). Scan insertion swapped 11,433 flip-flops into
eight chains of 1,429 and 1,430; the four synchronizer stages stay out.

.. table:: Flow stages of base-2 (setup at 1 GHz, the flow's target)

   ==============  ===========  ==========  ======================================
   Stage           Setup (ps)   Hold (ps)   Note
   ==============  ===========  ==========  ======================================
   Placement       -11.3        n/a         ideal clocks, one path into DMRS search
   Clock tree      +30.5        +6.1        placement parasitics
   Global route    n/a          n/a         overflow 2 tracks on 2 gcell edges
   Detailed route  n/a          n/a         0 violations
   Repair          +30.8        +7.3        extracted parasitics
   Final           +30.8        +7.3        69,440 cells, 10,322 um2, 59.5%
   ==============  ===========  ==========  ======================================

The reset path to the ready outputs (run record mends-1) took 355 ps at
placement against its 370 ps, and the flow's repair, which sees it once
the SDC enables preset and clear arcs, left it at 287 ps.

Sign-off, 900 MHz
=================

``signoff run signoff/siaya_cot.toml -j 8 --record`` took about 77
minutes, beside CI and the hand-off checks::

   PASS  slack        42 of 42 items passed, 592 s
   PASS  gatesim      24 of 24 items passed, 3917 s
   OPEN  mutants      1 of 2 items passed, 4326 s
   PASS  faults       6 of 6 items passed, 292 s
   SIGNOFF OPEN siaya_cot (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path is the new reset path, bounded to 800 ps with the
430 ps output budget counted in::

   rst_core_n (in)                                           0.0158
   u_port_reset_sync.stage[1]$_DFF_PN1_/QN (DFFASRHQNx1)     0.1182
   u_ingress._1350_/Y (INVx1_ASAP7_75t_L)                    0.2235
   drs_tready (out)                                          0.2872
   max_delay 0.8000, output external delay -0.4300           0.3700   slack 0.0828 (MET)

.. table:: Figures of base-2 against release 1.4 (run clean-6)

   ==============================  ===================  ===================
   Figure                          clean-6              base-2
   ==============================  ===================  ===================
   Setup at SS, 900 MHz            +139.6 ps            +82.8 ps (reset path),
                                                        +141.9 ps (registers)
   Hold at FF                      +7.4 ps              +7.3 ps
   Shift setup at SS               +878.9 ps            +940.9 ps
   Power at the workload           15.42 mW             15.26 mW
   IR drop                         0.68%                0.81% (5.7 mV)
   Wire length                     461,431 um           463,268 um
   Cell area                       10,195 um2           10,214 um2
   Synthesized cells               57,187               57,790
   Placed cells                    65,284               65,732
   Port skew                       12.3 ps              15.4 ps
   Clock-pin slew at TT            25.2 ps              25.0 ps
   Coverage, lines and branches    98.4%, 95.9%         98.3%, 95.9%
   Mutants, all and control        24/30, 16/20         24/30, 18/20
   ==============================  ===================  ===================

The mutants check over all modules caught 24 of 30, as in every whole
sign-off since release 1.1, with the same six survivors (the bank's
``source``, ``cot_pos``, the interleaver's load threshold, the map
engine's datapath gate, the DMRS search gate and buffer B's chip enable);
the control set caught 18 of 20, with ``start_ready`` and
``update_resume`` surviving. The faults check planted the six faults of
``tests/faults`` and each made its test fail.

Sign-off, 1 GHz
===============

``signoff run signoff/siaya_cot_1ghz.toml -j 8 --record`` took 53
minutes, beside the DRC stand-in::

   OPEN  mutants      1 of 2 items passed, 4342 s
   SIGNOFF OPEN siaya_cot_1ghz (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Figures of base-2 at 1 GHz against release 1.4 (run clean-6)

   ==============================  ===================  ===================
   Figure                          clean-6              base-2
   ==============================  ===================  ===================
   Setup at SS                     +28.6 ps             +30.9 ps
   Hold at FF                      +7.4 ps              +7.3 ps
   Power at the workload           16.99 mW             16.81 mW
   IR drop                         0.76%                0.90% (6.3 mV)
   Mutants, all and control        24/30, 17/20         24/30, 18/20
   ==============================  ===================  ===================

The worst path runs inside DMRS search's ring, from ``ring_im[0][1]`` to
``ring_im[23][21]``; the reset path keeps its +82.8 ps, since its bound
does not change with the grade.

DRC windows
===========

``make THREADS=8 DRC_JOBS=4 drc-unjudged`` ran the platform's deck on the
24 windows that no sign-off draw reaches, against the 54 windows that the
900 MHz sign-off judged::

   DRC_UNJUDGED PASS: 24 unjudged windows, 0 failing, 54 judged windows as the reference
   drc-unjudged spoiled: failed as it must, on M3.S.1


Hand-off views
==============

``make THREADS=8 RUN_NAME=base-2 handoff-check handoff-figures`` (7.8
minutes) passed: the LEF equals release 1.1's abstract pin by pin and
shape by shape (7,208 shapes, 202 pins in order), every view names the
cell ``siaya_cot``, and the largest port-slack gap between a Liberty view
and the layout is 0.70 ps. Every spoiled copy failed.

Own checks
==========

The own checks of ``make signoff`` on the final layout passed, and each
spoiled copy failed: reset (four-state, RTL and netlist: every clock gate
open or known in reset, ready 259 cycles after release), scan shift
through 8 chains of 1,429 to 1,430 flip-flops, leaf loop setup +149.2 ps
at SS at 900 MHz and +38.2 ps at 1 GHz with hold +7.3 ps at FF, SLVT
5.4% (3,524 of 65,732 cells), 658 hold cells, utilization 59.5% on the
frozen core, and 115 spare clusters (1,380 gates, 117.4 um2, 1.15%) with
every cell within 13.07 um of a full cluster.
