.. ===========================================================================
.. clean-2.rst : release run of release 1.1 from a clean checkout
.. ===========================================================================

==========================================
Run clean-2: release run, clean checkout
==========================================

Run clean-2 is the release run of Siaya-COT 1.1. A fresh clone of commit
5f59c2c was made beside the repository, with ``build/`` a link to a new,
empty folder under ``/var/cache``, and ``make signoff`` ran in it on eight
threads: synthesis, floorplan, scan, placement, clock tree, routing, the
ECO stage, the final database and the GDS, then the whole sign-off with
``--record``, then the project's own checks. It took 54.7 minutes (the flow about
4, the sign-off 49.8 and the own checks about 2), with the probe runs
of the DRC record beside it, and it ended with exit 0.
``make handoff handoff-check handoff-figures images RUN_NAME=clean-2``
ran in the same clone afterwards. ``--record`` wrote ``runs/signoff.csv`` with the figures that route-6
had written, so no file of the clone changed. The manifest names run
clean-2 and commit 5f59c2c.

A first attempt, clean-2a, made the same run in a clone that did not lie
beside the repository. It ended alike, SIGNOFF OPEN on ``mutants`` alone
with every figure equal, but its check ``lock`` had nothing to compare
(N/A), because the specification's locked limits were not where the
sign-off command looks for them. clean-2 repeated the run beside the
repository, where ``lock`` passed. The views and figures of clean-2a
matched those of clean-2.

The layout of clean-2 is that of route-6: its DEF is byte for byte the
one that the work tree built from the same inputs, so the stages repeat
exactly at a fixed thread count. The GDS files differ only in their
time stamps.

Sign-off
========

The verdict was SIGNOFF OPEN: 27 checks passed, five had nothing to judge
and ``record`` wrote the figures instead of comparing them. The only
failure was ``mutants``, whose row stands in ``signoff/pending``, so the
design is not signed off and the ``--release`` run was not made::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 245 s
   PASS  slack        42 of 42 items passed, 449 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  clocks       10 of 10 items passed, 1453 s
   PASS  drc          3 of 3 items passed, 1768 s
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
           note: 25791 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  gatesim      24 of 24 items passed, 2808 s
   OPEN  mutants      1 of 2 items passed, 2988 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN siaya_cot (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

Every figure of the sign-off equalled that of route-6 (runs record
route-6, table of figures): setup +31.5 ps at SS, hold +12.5 ps at FF,
clock-pin slew 28.2 ps, port skew 9.4 ps, static drop 1.00% (7.0 mV),
22.32 mW, 57,060 synthesized and 65,821 placed cells, 59.5% utilization,
coverage 98.4% and 95.9%, mutants 24 of 30 over all modules and 17 of 20
in control logic.

Own checks
==========

::

   reset-x rtl: RESET_X PASS: 4 clock gates open in reset, ready 259 cycles after release, outputs known over 1024 idle cycles
   reset-x netlist: RESET_X PASS: 1323 clock gates open in reset, ready 259 cycles after release, outputs known over 1024 idle cycles
   SCAN_SHIFT PASS: 8 chains of 1426 to 1427 flip-flops, every bit out after exactly its chain's length
   LEAF_LOOP PASS: 3 runs, 0 failing
       PASS   slow func, setup 58.8 ps, hold 41.5 ps, 0 and 0 ends failing
       PASS   typical func, setup 364.7 ps, hold 23.4 ps, 0 and 0 ends failing
       PASS   fast func, setup 530.2 ps, hold 15.4 ps, 0 and 0 ends failing
   UTILIZATION PASS: 59.5 % of the core, target 53 %, core 1.080 1.080 179.874 129.060 against frozen 1.080 1.080 179.874 129.060
   SLVT_SHARE PASS: 2934 of 65821 standard cells (4.5 %), limit 32 %

Each check's spoiled twin failed as it must.

Hand-off views
==============

``make handoff`` wrote 13 views and the manifest, and ``make
handoff-check`` passed on them; each of the four spoiled copies failed::

   LEF abstract: 9 passed, 0 failed
   func_ss, liberty views in sta: 4 passed, 0 failed
   PASS siaya_cot_func_ss.lib: port slacks within 2 ps of the layout, largest gap -0.47 ps
   PASS siaya_cot_func_ff.lib: port slacks within 2 ps of the layout, largest gap -0.41 ps
   PASS siaya_cot_shift_ss.lib: port slacks within 2 ps of the layout, largest gap -0.64 ps
   PASS siaya_cot_shift_ff.lib: port slacks within 2 ps of the layout, largest gap -0.20 ps
   hand-off views of run clean-2: every check passed
   FAIL LEF size 181.002 x 130.14 um, frozen die 180.954 x 130.14 um
   FAIL LEF: every RTL port present, missing: m_axis_tvalid
   FAIL missing_port.lib: every RTL port present, missing: s_axis_tvalid
   FAIL late_setup.lib: port slacks within 2 ps of the layout, largest gap -25.05 ps s_axis_tvalid setup

``make handoff-figures`` gave the clock figures of the integration
datasheet, and its pin list matched the planned positions of every
signal pin::

   Clock ss: 175 port registers, insertion 211.6 to 265.2 ps (early), 250.3 to 311.4 ps (late), skew 61.1 ps
   Clock ss: load of clk_core 2.44 fF
   Clock ff: 175 port registers, insertion 128.0 to 161.3 ps (early), 149.1 to 187.2 ps (late), skew 38.1 ps
   Clock ff: load of clk_core 2.90 fF
   Pin s_axis_tdata[0]    west   M4     0.042   27.276
   Pin tim_slot_num[0]    west   M4     0.042   41.676
   Pin drs_tdata[0]       west   M4     0.042   43.932
   Pin m_axis_tdata[0]    east   M4   180.912   49.116
