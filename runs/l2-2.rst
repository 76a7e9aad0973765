.. ===========================================================================
.. l2-2.rst : new layout of Siaya-COT L2 with the mended RTL
.. ===========================================================================

==========================================================
Run l2-2: Siaya-COT L2 laid out again with the mended RTL
==========================================================

Run l2-2 is the layout of Siaya-COT L2 from the mended RTL (run record
mends-1) at ``LIST_SIZE`` = 2. Its sources are now the tree's RTL with
``l2/list_size.patch``, and ``l2/cases.patch`` on the case generator,
made into ``build/l2/src`` by ``make l2-src``; every case but
``list_clones`` keeps the stimulus of the block's case and gets its
records from the model at L = 2, and ``list_clones`` is drawn at L = 2
as before. The layout was built in the work tree by ``make THREADS=8 l2``
and signed off with ``--record`` by the same ``make signoff`` as run
base-2, at commit 1276441. The outline, bands, pins and settings are
release 1.5's (``flow/config_l2.mk``).

.. image:: l2-2.png
   :width: 480px

Flow
====

Synthesis gave 40,421 cells by the flow's count, 9,409 of them
registers (release 1.5: 40,480 and 9,387). The standard cells took
6,684 um2 with their scan twins at the floorplan (53.0% with the
macros), and 9,405 flip-flops went into eight chains of 1,175 and 1,176.

.. table:: Flow stages of l2-2 (setup at 1 GHz, the flow's target)

   ==============  ===========  ==========  ======================================
   Stage           Setup (ps)   Hold (ps)   Note
   ==============  ===========  ==========  ======================================
   Placement       -3.0         n/a         ideal clocks
   Clock tree      +27.3        +6.5        placement parasitics
   Global route    n/a          n/a         no overflow after the extra rounds
                                            (3,719 tracks on the first routes)
   Detailed route  n/a          n/a         0 violations
   Repair          +45.5        +8.0        extracted parasitics
   Final           +45.5        +8.0        7,506 um2, 57.6%
   ==============  ===========  ==========  ======================================

Sign-off
========

``signoff run signoff/siaya_cot_l2.toml -j 8 --record`` took about 42
minutes::

   PASS  gatesim      24 of 24 items passed, 2146 s
   OPEN  mutants      1 of 2 items passed, 2345 s
   SIGNOFF OPEN siaya_cot_l2 (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Figures of l2-2 against release 1.5 (run clean-7)

   ==============================  ===================  ===================
   Figure                          clean-7              l2-2
   ==============================  ===================  ===================
   Setup at SS, 900 MHz            +147.6 ps            +105.6 ps (reset path),
                                                        +156.6 ps (registers)
   Hold at FF                      +7.3 ps              +8.0 ps
   Power at the workload           12.29 mW             12.35 mW
   IR drop                         0.81%                0.89% (6.3 mV)
   Wire length                     268,274 um           271,209 um
   Cell area                       7,437 um2            7,423 um2
   Synthesized cells               40,473               40,414
   Placed cells                    46,044               45,962
   Mutants, all and control        25/30, 17/20         25/30, 17/20
   ==============================  ===================  ===================

The worst setup path is the reset path from ``rst_core_n`` to
``s_axis_tready``, +105.6 ps against its 800 ps bound. The mutants over
all modules caught 25 of 30; the five survivors are the block's listed
ones (``cot_pos``, the interleaver's load threshold, the map engine's
datapath gate, the DMRS search gate and buffer B's chip enable). In the
control set, which meets its bar at 17 of 20, the survivors are
``start_ready``, ``update_resume`` and a constant of the path state's
loop over the list in ``cot_dec_state.sv`` (line 69), which the check's
proof left undecided.

Hand-off views
==============

``make THREADS=8 RUN_NAME=l2-2 l2-handoff l2-handoff-check
l2-handoff-figures`` (6.8 minutes) passed: every view names the cell
``siaya_cot_l2``, the LEF equals release 1.5's abstract pin by pin
(``flow/abstract_l2.tsv``) with release 1.1's pin order, and the largest
port-slack gap between a Liberty view and the layout is 0.61 ps. Every
spoiled copy failed.

Own checks
==========

``make l2-checks`` (run by ``make signoff``) passed, and each spoiled copy
failed: reset at RTL and on the netlist, scan shift through 8 chains of
1,175 to 1,176 flip-flops, leaf loop setup +163.1 ps at SS and hold
+12.9 ps at FF, SLVT 3.6% (1,665 of 45,962 cells), 757 hold cells,
utilization 57.6%, and 85 spare clusters (1,020 gates, 86.8 um2) with
every cell within 13.69 um of a full cluster.
