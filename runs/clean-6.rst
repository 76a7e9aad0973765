.. ===========================================================================
.. clean-6.rst : release run of release 1.4 with the ECO's second form
.. ===========================================================================

===========================================================
Run clean-6: release 1.4, clean clone, four configurations
===========================================================

Run clean-6 is the release run of release 1.4 with the ECO's second form
(run eco-2), made in a fresh clone of commit 998d52c beside the
repository, so that the lock was compared, with ``build/`` linked to a
new, empty cache folder, on eight threads. One ``make signoff`` rebuilt
every level from committed files, the base and then the ECO, in 8.0
minutes. It then ran the whole sign-off of the four configurations one
after the other, each with ``--record`` (the 900 MHz base, the 1 GHz
base, the 900 MHz ECO, the 1 GHz ECO), and the project's own checks of
the base and of the ECO, and ended with exit 0 after 223 minutes.
The four runs took 51, 50, 54 and 57 minutes. CI ran beside it in another fresh
clone of the same commit.

.. image:: clean-6.png
   :width: 480px

The picture is the ECO layout, the one that ships; at this scale it
cannot be told from the base's.

Rebuilt layouts
===============

The clone's synthesized netlists (base and patched), the base's final
DEF and the ECO's DEF and netlist are byte for byte those of runs base-1
and eco-2, and both GDS files are the same record for record once the
dates of their library and structure records are cleared.

Sign-off
========

All four verdicts were SIGNOFF OPEN on the mutants row alone; in the ECO
configurations the frozen check passed::

   PASS  equiv        6 of 6 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 2751 s
   OPEN  mutants      1 of 2 items passed, 3053 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF OPEN siaya_cot (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

   PASS  gatesim      24 of 24 items passed, 2733 s
   OPEN  mutants      1 of 2 items passed, 3001 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF OPEN siaya_cot_1ghz (not signed off): 27 passed; open: mutants; not applicable:
       frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       8 of 8 items passed, 268 s
           note: layer/M1: frozen.except allows 65 changes
   PASS  gatesim      24 of 24 items passed, 2986 s
   OPEN  mutants      1 of 2 items passed, 3244 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF OPEN siaya_cot_eco (not signed off): 28 passed; open: mutants; not applicable:
       antenna, rebuilt, levels, faults, record

   PASS  frozen       8 of 8 items passed, 248 s
           note: layer/M1: frozen.except allows 65 changes
   PASS  gatesim      24 of 24 items passed, 3134 s
   OPEN  mutants      1 of 2 items passed, 3432 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF OPEN siaya_cot_1ghz_eco (not signed off): 28 passed; open: mutants; not applicable:
       antenna, rebuilt, levels, faults, record

Every one of the 99 figures of each base configuration's report equals
base-1's and clean-5's but the bench's simulation time and the control
mutants, and every one of the 104 figures of the 900 MHz ECO
configuration's report equals eco-2's but the bench's simulation time.
The 1 GHz ECO configuration has no earlier whole run of this layout;
against eco-1's 1 GHz run (clean-5) its figures moved as the 900 MHz
ECO's did between eco-1 and eco-2 (setup +28.5 ps, 16.99 mW, 462,145 um
of wire, 67 nets rerouted, 57,230 synthesized cells of the patched RTL). The frozen check found 0 cells added, removed, resized and
moved and 67 nets rerouted in both ECO configurations, and the seven new
occasions of ``close_occasions``, S among them, reported at exactly
48,000 cycles at RTL and on both netlists. The ``runs/signoff.csv`` that the four ``--record`` runs wrote
differs from the committed one only in the 1 GHz ECO configuration's
rows, which held eco-1's figures and now hold this layout's.

- The control draw caught 16 of 20 in both base configurations, as
  base-1 did, where clean-5 caught 17: the reset value of the decoder's
  ``fetch_root`` (mutant 112) was left undecided by the proof this time.
  The draw is the same; the proof's outcome on that mutant varies between
  runs. The ECO configurations caught 17 of 20. The draw over all
  modules caught 24 of 30 with the same six survivors everywhere.

.. table:: Figures of clean-6

   ===============================  ================  ================  ================  ================
   Figure                           Base, 900 MHz     ECO, 900 MHz      Base, 1 GHz       ECO, 1 GHz
   ===============================  ================  ================  ================  ================
   Setup slack, func at SS          +139.6 ps         +139.5 ps         +28.6 ps          +28.5 ps
   Hold slack, func at FF           +7.4 ps           +7.4 ps           +7.4 ps           +7.4 ps
   Setup slack, shift at SS         +878.9 ps         +878.9 ps         +878.9 ps         +878.9 ps
   Port skew                        12.3 ps           12.7 ps           12.3 ps           12.7 ps
   Static IR drop                   0.68% (4.8 mV)    0.68% (4.8 mV)    0.76% (5.3 mV)    0.76% (5.3 mV)
   Power at the workload            15.42 mW          15.42 mW          16.99 mW          16.99 mW
   Routed wire                      461,431 um        462,145 um        461,431 um        462,145 um
   Cell area                        10,195 um2        10,195 um2        10,195 um2        10,195 um2
   Report latency, workload         48,000            48,000            48,000            48,000
   Mutants caught, all modules      24 of 30          24 of 30          24 of 30          24 of 30
   Mutants caught, control          16 of 20          17 of 20          16 of 20          17 of 20
   ===============================  ================  ================  ================  ================

Own checks
==========

``make checks`` on the base and ``make eco-checks`` on the ECO layout
(the spare check left out there) ran at the end of the same make: reset
to known values at RTL and on the netlists, the scan chains traced and
shifted through (8 chains of 1,426 to 1,427 flip-flops), the leaf loop,
utilization, SLVT share and 918 hold cells against 1,000, and on the
base the spare check. Every check passed, and every spoiled copy failed
as it must.

Hand-off views
==============

``make eco-handoff eco-handoff-check eco-handoff-figures RUN_NAME=clean-6``
built the views of the ECO layout in the same clone in 5 minutes, with
the 1 GHz views. The manifest names commit 998d52c and run clean-6. The
LEF abstract is byte for byte clean-5's and release 1.3's, and the view
check compared it with release 1.1's pin by pin::

   LEF abstract: 15 passed, 0 failed
   PASS siaya_cot_func_ss.lib: port slacks within 2 ps of the layout, largest gap -0.75 ps
   PASS siaya_cot_func_ff.lib: port slacks within 2 ps of the layout, largest gap -0.62 ps
   PASS siaya_cot_func_1ghz_ss.lib: port slacks within 2 ps of the layout, largest gap -0.75 ps
   PASS siaya_cot_func_1ghz_ff.lib: port slacks within 2 ps of the layout, largest gap -0.62 ps
   PASS siaya_cot_shift_ss.lib: port slacks within 2 ps of the layout, largest gap -0.67 ps
   PASS siaya_cot_shift_ff.lib: port slacks within 2 ps of the layout, largest gap -0.21 ps
   hand-off views of run clean-6: every check passed

Every spoiled copy failed as it must. The clock figures of the datasheet
are this run's: 175 port registers, skew 68.4 ps at SS and 38.3 ps at FF.
The SDC delays of the SS views moved by up to 0.7 ps against clean-5's,
with the views' clock arrival. The base's own views (``make handoff``)
were not built in this clone, since the base does not ship.

Not run
=======

``--release`` was run for no configuration, since ``mutants`` is open in
all four. ``make drc-unjudged`` and ``make eco-drc-unjudged`` were not
run in this clone; they ran on base-1's and eco-2's layouts, whose GDS
this run rebuilt record for record (drc.rst).
