.. ===========================================================================
.. clean-8.rst : both current layouts rebuilt and signed off in a fresh clone
.. ===========================================================================

=====================================================================
Run clean-8: the current layouts rebuilt in a fresh clone
=====================================================================

Run clean-8 rebuilt both current layouts (runs base-2 and l2-2) from
committed files and signed them off again, in a fresh clone of commit
a95ead8 beside the repository, so that the lock was compared, with
``build/`` linked to a new, empty cache folder, on eight threads. The
commits between 1276441 (base-2 and l2-2) and a95ead8 change only
documents, records and the comments of two make files. The run was made
by four commands in turn, each with ``THREADS=8 RUN_NAME=clean-8``::

   make all                       # 10:08 to 10:21 UTC, base to its views
   make l2 l2-handoff             # 10:21 to 10:32, Siaya-COT L2 to its views
   make signoff                   # 10:32 to 13:43, three configurations and the own checks
   make handoff-check; make l2-handoff-check    # 13:43 to 13:49

Each ended with exit 0. The DRC stand-ins of the Siaya-COT L2 layout and
of the base (runs record drc) ran in the work tree beside it, on four and
six jobs, so the sign-off times below are longer than on an idle machine.

.. image:: clean-8.png
   :width: 480px

Rebuilt layouts
===============

Every file compared equals the work tree's file of base-2 or l2-2,
netlists, DEFs and views byte for byte and the GDS files record for
record once the dates of their headers are cleared (the digests of
``scripts/release_digests.py``; the first 16 hex digits are shown)::

   SAME 7302ce24552b4a18 flow/synth/siaya_cot.v
   SAME d0b1980f1a73a36a flow/final/siaya_cot.def
   SAME 8fa92f67223727a5 flow/final/siaya_cot.gds
   SAME 8fa92f67223727a5 flow/handoff/siaya_cot.gds
   SAME 88eb7e2fadc36edf flow/handoff/siaya_cot.lef
   SAME 7856d7c829225a6e flow/handoff/siaya_cot.v
   SAME 0194af28f920d182 l2/flow/synth/siaya_cot.v
   SAME f9af181433e55b29 l2/flow/final/siaya_cot.def
   SAME 88a839c8114cd3f4 l2/flow/final/siaya_cot.gds
   SAME 7b31a243535d0561 l2/handoff/siaya_cot_l2.gds
   SAME 8bbe6bc905071ee9 l2/handoff/siaya_cot_l2.lef
   SAME df0c4d407f0f3150 l2/handoff/siaya_cot_l2.v
   12 of 12 equal

The final databases and every Liberty and SDC view were equal byte for
byte as well; the SPEF views differ only in their ``*DATE`` line.

Sign-off
========

One ``make signoff`` ran the whole sign-off of the three configurations
with ``--record`` (72, 64 and 52 minutes) and the own checks of both
layouts::

   PASS  slack        42 of 42 items passed, 853 s
   PASS  drc          3 of 3 items passed, 3361 s
   PASS  gatesim      24 of 24 items passed, 3717 s
   OPEN  mutants      1 of 2 items passed, 4026 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  faults       6 of 6 items passed, 302 s
   SIGNOFF OPEN siaya_cot (not signed off): 28 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, record
   SIGNOFF OPEN siaya_cot_1ghz (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF OPEN siaya_cot_l2 (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

In each configuration every figure of the report equals that of base-2
or l2-2 but the RTL simulation time, and the mutation check drew the same
mutants with the same verdicts; in Siaya-COT L2 the control draw's
mutant 90 was first caught by the run ``reset`` rather than ``map_ring``.
The ``runs/signoff.csv`` that ``--record`` wrote is byte for byte the
committed one. The check ``record`` was not applicable, as in base-2 and
l2-2. The figures of the targets tables of the README are therefore
those of this run as well.

Own checks and views
====================

The own checks of both layouts passed, and every spoiled copy failed::

   reset-x netlist: RESET_X PASS: 1337 clock gates open or, before an SRAM, known in reset, ...
   SCAN_SHIFT PASS: 8 chains of 1429 to 1430 flip-flops, every bit out after exactly its chain's length
   DATABASE CHECKS PASS: 11 runs
   reset-x netlist: RESET_X PASS: 1193 clock gates open or, before an SRAM, known in reset, ...
   SCAN_SHIFT PASS: 8 chains of 1175 to 1176 flip-flops, every bit out after exactly its chain's length
   DATABASE CHECKS PASS: 8 runs
   database-checks spoiled: every check failed as it must

The first three lines are the base's (SLVT 5.4%, 658 hold cells, every
spare cluster within 13.07 um), the next three Siaya-COT L2's (SLVT 3.6%,
757 hold cells, 13.69 um). The hand-off views' manifests name commit
a95ead8 and run clean-8, and both view checks passed::

   PASS siaya_cot_func_ss.lib: port slacks within 2 ps of the layout, largest gap -0.70 ps
   PASS siaya_cot_shift_ss.lib: port slacks within 2 ps of the layout, largest gap -0.70 ps
   hand-off views of run clean-8: every check passed
   LEF abstract: 18 passed, 0 failed
   names of siaya_cot_l2: 6 passed, 0 failed
   PASS siaya_cot_l2_func_ss.lib: port slacks within 2 ps of the layout, largest gap -0.56 ps
   hand-off views of run clean-8: every check passed

Not run
=======

``--release`` was run for no configuration, since the mutants row is
open in each. CI (``.ci/run``) was not run in this clone.
