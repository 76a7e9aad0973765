.. ===========================================================================
.. clean-1.rst : release run from a clean checkout
.. ===========================================================================

==========================================
Run clean-1: release run, clean checkout
==========================================

Run clean-1 is the release run of Siaya-COT 1.0. A fresh clone of commit
826b776 was made beside the repository, with ``build/`` a link to a new,
empty folder under ``/var/cache``, and ``make signoff`` ran in it on eight
threads: synthesis, floorplan, scan, placement, clock tree, routing, the
ECO stage, the final database and the GDS, then the whole sign-off with
``--record``, then the project's own checks. It took 72.9 minutes:
5.2 for the flow, 66.0 for the sign-off and 1.7 for the own checks, and
it ended with exit 0.
``make handoff handoff-check handoff-figures images RUN_NAME=clean-1``
ran in the same clone afterwards. The only file of the clone that the
runs changed is ``runs/signoff.csv``, which ``--record`` writes and which
was then committed from it.

The layout is that of commit 6db0a27 (the west stream hold and the
immediate walk of a list without decode budget). Its DEF is byte for byte
the one that the working tree built from the same inputs (route-5), so
the stages repeat exactly at a fixed thread count.

Sign-off
========

The verdict was SIGNOFF OPEN: 27 checks passed, five had nothing to judge
and ``record`` wrote the figures instead of comparing them. The only
failure was ``mutants``, whose row stands in ``signoff/pending``, so the
design is not signed off and the ``--release`` run was not made::

   PASS  slack        42 of 42 items passed, 403 s
   PASS  clocks       10 of 10 items passed, 1792 s
   PASS  ir           2 of 2 items passed, 2128 s
   PASS  drc          3 of 3 items passed, 2135 s
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
           note: 24623 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 3711 s
   OPEN  mutants      1 of 2 items passed, 3958 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN siaya_cot (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

.. table:: Figures of clean-1 against route-4

   ===============================  ================  ================
   Figure                           route-4           clean-1
   ===============================  ================  ================
   Setup slack, func at SS          +51.8 ps          +49.5 ps
   Hold slack, func at FF           +12.5 ps          +10.8 ps
   leaf_loop setup, SS / FF         +45.6 / +526.3    +80.5 / +526.0
   leaf_loop hold, SS / FF          +39.9 / +15.8     +34.5 / +15.6
   Clock-pin slew at TT             26.6 ps           24.3 ps
   Port skew                        8.5 ps            8.3 ps
   Static IR drop                   0.95% (6.6 mV)    0.68% (4.8 mV)
   Power at the workload            22.19 mW          22.24 mW
   Synthesized cells                54,234            54,237
   Placed cells                     62,818            63,065
   Cell area (sign-off)             9,827 um2         9,864 um2
   Utilization                      57.8%             57.9%
   SLVT share (own check)           3.9%              3.5%
   Router and DRC markers           0 and 0           0 and 0
   Line and branch coverage         98.4%, 95.7%      98.4%, 95.7%
   Mutants, all / control           24/30, 15/20      24/30, 15/20
   ===============================  ================  ================

The leaf_loop figures are the project's own check. Its setup at SS rose
from +45.6 to +80.5 ps, while the worst path of the block moved out of
the group and lost 2.3 ps.

Own checks
==========

::

   reset-x rtl: RESET_X PASS: 4 clock gates open in reset, ready 259 cycles after release
   reset-x netlist: RESET_X PASS: 1295 clock gates open in reset, ready 259 cycles after release
   SCAN_SHIFT PASS: 8 chains of 1399 to 1400 flip-flops, every bit out after exactly its chain's length
   LEAF_LOOP PASS: 3 runs, 0 failing
   UTILIZATION PASS: 57.9 % of the core, target 53 %, core 1.080 1.080 179.874 129.060 against frozen 1.080 1.080 179.874 129.060
   SLVT_SHARE PASS: 2218 of 63065 standard cells (3.5 %), limit 32 %

Each check's spoiled twin failed as it must.

Hand-off views
==============

``make handoff`` wrote 13 views and the manifest, and ``make
handoff-check`` passed on them; each of the four spoiled copies failed::

   LEF abstract: 9 passed, 0 failed
   func_ss, liberty views in sta: 4 passed, 0 failed
   PASS siaya_cot_func_ss.lib: port slacks within 2 ps of the layout, largest gap -0.71 ps
   PASS siaya_cot_func_ff.lib: port slacks within 2 ps of the layout, largest gap -0.36 ps
   PASS siaya_cot_shift_ss.lib: port slacks within 2 ps of the layout, largest gap -0.60 ps
   PASS siaya_cot_shift_ff.lib: port slacks within 2 ps of the layout, largest gap -0.17 ps
   hand-off views of run clean-1: every check passed
   FAIL LEF size 181.002 x 130.14 um, frozen die 180.954 x 130.14 um
   FAIL LEF: every RTL port present, missing: m_axis_tvalid
   FAIL missing_port.lib: every RTL port present, missing: s_axis_tvalid
   FAIL late_setup.lib: port slacks within 2 ps of the layout, largest gap -25.06 ps s_axis_tvalid setup

The manifest names run clean-1 and commit 826b776 with the work tree
marked modified, because ``runs/signoff.csv`` had been rewritten by then.
``make handoff-figures`` gave the clock figures of the integration
datasheet::

   Clock ss: 175 port registers, insertion 206.8 to 256.3 ps (early), 243.4 to 301.3 ps (late), skew 57.9 ps
   Clock ss: load of clk_core 2.37 fF
   Clock ff: 175 port registers, insertion 124.4 to 154.9 ps (early), 144.6 to 180.0 ps (late), skew 35.4 ps
   Clock ff: load of clk_core 2.82 fF
