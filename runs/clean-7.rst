.. ===========================================================================
.. clean-7.rst : release run of release 1.5
.. ===========================================================================

====================================================
Run clean-7: release 1.5, clean clone, Siaya-COT L2
====================================================

Run clean-7 is the release run of release 1.5, made in a fresh clone of
commit 2e8e1d2 beside the repository, so that the lock was compared, with
``build/`` linked to a new, empty cache folder, on eight threads. One
``make signoff SIGNOFF_CONFIGS=siaya_cot_l2`` rebuilt all three layouts
from committed files (the base, the ECO on it and Siaya-COT L2) in about
16 minutes, checked release 1.4's against the digests of its release run
clean-6 (``make rebuild-check``), ran the whole sign-off of Siaya-COT L2
with ``--record`` (about 42 minutes) and the derivative's own checks, and
ended with exit 0 after 57 minutes. The derivative's hand-off views were
then built and checked in the same clone. Release 1.4's four
configurations were not signed off again; their verdicts are clean-6's,
on layouts that this run rebuilt byte for byte.

.. image:: clean-7.png
   :width: 480px

Rebuilt layouts
===============

Release 1.4's files equal clean-6's, the GDS files once the dates of
their headers are cleared, and the spoiled copy failed::

   PASS base synthesized netlist   flow/synth/siaya_cot.v
   PASS base final DEF             flow/final/siaya_cot.def
   PASS base GDS                   flow/final/siaya_cot.gds
   PASS ECO synthesized netlist    eco/flow/synth/siaya_cot.v
   PASS ECO DEF                    eco/layout/siaya_cot.def
   PASS ECO netlist                eco/layout/siaya_cot.v
   PASS ECO GDS                    eco/layout/siaya_cot.gds
   7 of 7 files equal the reference
   rebuild-check spoiled: failed as it must, on the base's GDS and the ECO's DEF

The derivative's synthesized netlist and final DEF are byte for byte run
l2-1's, and its GDS is l2-1's record for record once the dates are
cleared. The work tree had passed the same rebuild check after the flow
was parameterized, before run l2-1.

Sign-off
========

SIGNOFF OPEN on the mutants row alone, 27 checks passing::

   PASS  slack        42 of 42 items passed, 197 s
   PASS  drc          3 of 3 items passed, 1275 s
   PASS  power        3 of 3 items passed, 1422 s
   PASS  ir           2 of 2 items passed, 1592 s
   PASS  gatesim      24 of 24 items passed, 2314 s
   OPEN  mutants      1 of 2 items passed, 2475 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF OPEN siaya_cot_l2 (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

Every one of the 99 figures of the report equals run l2-1's but the RTL
simulation time, and the mutation check drew the same mutants with the
same survivors. The ``runs/signoff.csv`` that ``--record`` wrote is byte
for byte the committed one. The check ``record`` was not applicable, as
in l2-1.

.. table:: Siaya-COT L2 against its targets (run clean-7)

   ==========================  ====================  ======================================
   Target                      Limit                 Measured
   ==========================  ====================  ======================================
   Setup, func SS              >= 0                  +147.6 ps (shift +962.0 ps)
   Hold, func FF               >= 0                  +7.3 ps (+26.6 ps at SS)
   Power at the workload       <= 12.80 mW           12.29 mW (3.79 mW above 8.50 mW)
   Static drop                 <= 2%                 0.81%
   Synthesized cells           <= 80,000             40,473
   Die area                    18,511 to 18,531 um2  18,521 um2
   Workload latency            48,000 cycles         48,000 min and max
   Longest decode              <= 2,400 cycles       2,123 cycles
   Coverage                    >= 90%                98.4% lines, 95.9% branches
   Mutants, all                >= 26 of 30           25 of 30 (open, pending row)
   Mutants, control            >= 14 of 20           17 of 20
   ==========================  ====================  ======================================

Own checks and views
====================

The derivative's own checks passed in the clone, and every spoiled copy
failed::

   reset-x netlist: RESET_X PASS: 1189 clock gates open or, before an SRAM, known in reset
   SCAN_SHIFT PASS: 8 chains of 1173 to 1174 flip-flops, every bit out after exactly its chain's length
   DATABASE CHECKS PASS: 8 runs
   database-checks spoiled: every check failed as it must

``make l2-handoff l2-handoff-check l2-handoff-figures RUN_NAME=clean-7``
and ``make l2-list-spoiled`` then passed in the clone in 4.2 minutes.
The thirteen views name the cell ``siaya_cot_l2``, their manifest names
commit 2e8e1d2 and run clean-7, and they equal the work tree's views of
run l2-1 byte for byte but for the dates in the GDS headers and the
SPEF files' ``*DATE`` line::

   LEF abstract: 18 passed, 0 failed
   names of siaya_cot_l2: 6 passed, 0 failed
   PASS siaya_cot_l2_func_ss.lib: port slacks within 2 ps of the layout, largest gap -0.94 ps
   PASS siaya_cot_l2_func_ff.lib: port slacks within 2 ps of the layout, largest gap -0.42 ps
   PASS siaya_cot_l2_shift_ss.lib: port slacks within 2 ps of the layout, largest gap -0.60 ps
   PASS siaya_cot_l2_shift_ff.lib: port slacks within 2 ps of the layout, largest gap -0.17 ps
   hand-off views of run clean-7: every check passed
   FAIL wrong_cell.gds: one top cell, siaya_cot_l2, found: siaya_cot
   FAIL LEF: one macro, siaya_cot_l2, found: siaya_cot
   BENCH FAIL cycle 51673: record 5 differs in cot_remaining written available symbols

The last three lines are spoiled copies, which failed as they must: a
GDS and a LEF under the base's name, and ``list_clones`` on a survivor
selection that keeps only the best child.

Not run
=======

Release 1.4's four configurations were not signed off again. The DRC
stand-in on the windows that the sign-off left was run in the work tree
on the byte-identical layout (runs record drc), not in the clone.
