.. ===========================================================================
.. clean-5.rst : release run of release 1.4
.. ===========================================================================

===========================================================
Run clean-5: release 1.4, clean clone, four configurations
===========================================================

Run clean-5 is the release run of release 1.4, made in a fresh clone of
commit f8433f8 beside the repository, so that the lock was compared,
with ``build/`` linked to a new, empty cache folder, on eight threads.
One ``make signoff`` rebuilt every level from committed files: synthesis
to the base's GDS in 4.6 minutes, then the ECO (the patched copy, its
synthesis, the ECO script on the base's final database, its GDS, its
timing against the base and its equivalence with the patched RTL) in 3.7
minutes. It then ran the whole sign-off of the four
configurations one after the other, each with ``--record`` (the 900 MHz
base, the 1 GHz base, the 900 MHz ECO, the 1 GHz ECO), and the project's
own checks of the base and of the ECO, and ended with exit 0 after
199 minutes. The four runs were made one at a time, since each
``--record`` writes ``runs/signoff.csv``; they took 45, 46, 47 and 51
minutes, and the own checks 12.

.. image:: clean-5.png
   :width: 480px

The picture is the ECO layout, the one that ships; at this scale it
cannot be told from the base's.

Rebuilt layouts
===============

The clone's synthesized netlists (base and patched), the base's final
DEF and the ECO's DEF are byte for byte those of runs base-1 and eco-1.
The two GDS files differ from base-1's and eco-1's only in the dates of
their library and structure records: with those dates cleared, every
record is the same (12,055,060 records in the base's GDS, 12,061,230 in
the ECO's).

Sign-off
========

All four verdicts were SIGNOFF OPEN on the mutants row alone; in the ECO
configurations the frozen check passed::

   PASS  slack        42 of 42 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  power        3 of 3 items passed, 1106 s
   PASS  gatesim      24 of 24 items passed, 2456 s
   OPEN  mutants      1 of 2 items passed, 2693 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF OPEN siaya_cot (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

   PASS  gatesim      24 of 24 items passed, 2544 s
   OPEN  mutants      1 of 2 items passed, 2756 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF OPEN siaya_cot_1ghz (not signed off): 27 passed; open: mutants; not applicable:
       frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       8 of 8 items passed, 207 s
           note: layer/M1: frozen.except allows 47 changes
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  gatesim      24 of 24 items passed, 2643 s
   OPEN  mutants      1 of 2 items passed, 2816 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF OPEN siaya_cot_eco (not signed off): 28 passed; open: mutants; not applicable:
       antenna, rebuilt, levels, faults, record

   PASS  frozen       8 of 8 items passed, 263 s
   PASS  gatesim      24 of 24 items passed, 2826 s
   OPEN  mutants      1 of 2 items passed, 3045 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF OPEN siaya_cot_1ghz_eco (not signed off): 28 passed; open: mutants; not applicable:
       antenna, rebuilt, levels, faults, record

Every one of the 99 figures of each base configuration's report equals
base-1's but the two below, and every one of the 104 figures of each ECO
configuration's report equals eco-1's but the bench's simulation time.
The frozen check found 0 cells added, removed, resized and moved and 48
nets rerouted, the ECO's goals, and the six new occasions of
``close_occasions`` reported at exactly 48,000 cycles at RTL and on both
netlists. The ``runs/signoff.csv`` that the four ``--record`` runs wrote
is the one committed, byte for byte.

- The control draw caught 17 of 20 in both base configurations, where
  base-1 caught 16: the draw is the same, and the reset value of the
  decoder's ``fetch_root`` (mutant 112), which base-1's proof left
  undecided, was proved equivalent this time, as in route-11. The draw
  over all modules caught 24 of 30 with the same six survivors.
- The bench's RTL simulation time (7.1 and 8.6 s, against 11.6 and 11.2
  s; 9.0 and 11.0 s in the ECO configurations, against 12.1 and 11.8 s)
  is a run time, not a result.

.. table:: Figures of clean-5 (base-1's and eco-1's, but the base's control mutants)

   ===============================  ================  ================  ================  ================
   Figure                           Base, 900 MHz     ECO, 900 MHz      Base, 1 GHz       ECO, 1 GHz
   ===============================  ================  ================  ================  ================
   Setup slack, func at SS          +139.6 ps         +139.5 ps         +28.6 ps          +28.5 ps
   Hold slack, func at FF           +7.4 ps           +7.4 ps           +7.4 ps           +7.4 ps
   Setup slack, shift at SS         +878.9 ps         +878.9 ps         +878.9 ps         +878.9 ps
   Port skew                        12.3 ps           12.7 ps           12.3 ps           12.7 ps
   Static IR drop                   0.68% (4.8 mV)    0.68% (4.8 mV)    0.76% (5.3 mV)    0.76% (5.3 mV)
   Power at the workload            15.42 mW          15.42 mW          16.99 mW          16.99 mW
   Routed wire                      461,431 um        461,841 um        461,431 um        461,841 um
   Cell area                        10,195 um2        10,195 um2        10,195 um2        10,195 um2
   Report latency, workload         48,000            48,000            48,000            48,000
   Mutants caught, all modules      24 of 30          24 of 30          24 of 30          24 of 30
   Mutants caught, control          17 of 20          17 of 20          17 of 20          17 of 20
   ===============================  ================  ================  ================  ================

Own checks
==========

``make checks`` on the base: reset to known values at RTL and on the
final netlist (1,332 clock gates), the scan chains traced and shifted
through (8 chains of 1,426 to 1,427 flip-flops), the leaf loop at SS, TT
and FF in both grades (setup +145.5 ps at SS at 900 MHz, +34.5 ps at 1
GHz, hold +12.3 ps at FF), utilization 59.4%, SLVT 7.3% (4,765 of
65,284), 918 hold cells against 1,000, and the spare check: 1,380 spare
cells in 115 full clusters, 117.4 um2 (1.15%), every standard cell within
13.10 um of a full cluster, inputs tied, outputs open, dont-touch, and
none counted as a hold cell. Every check passed, and every spoiled copy
failed as it must. ``make eco-checks`` ran the same checks on the ECO
layout with the patched RTL, the spare check left out; all passed.

Hand-off views
==============

``make eco-handoff eco-handoff-check eco-handoff-figures RUN_NAME=clean-5``
built the views of the ECO layout in the same clone in 3.7 minutes, with
the 1 GHz views. The manifest names commit f8433f8 and run clean-5. The
LEF abstract is byte for byte eco-1's, base-1's and release 1.3's, and the
view check compared it with release 1.1's pin by pin. Every Liberty view
and SDC and the netlist are byte for byte eco-1's; the SPEF differ from
eco-1's in their date line alone::

   LEF abstract: 15 passed, 0 failed
   PASS siaya_cot_func_ss.lib: port slacks within 2 ps of the layout, largest gap -0.76 ps
   PASS siaya_cot_func_ff.lib: port slacks within 2 ps of the layout, largest gap -0.61 ps
   PASS siaya_cot_func_1ghz_ss.lib: port slacks within 2 ps of the layout, largest gap -0.76 ps
   PASS siaya_cot_func_1ghz_ff.lib: port slacks within 2 ps of the layout, largest gap -0.61 ps
   PASS siaya_cot_shift_ss.lib: port slacks within 2 ps of the layout, largest gap -0.67 ps
   PASS siaya_cot_shift_ff.lib: port slacks within 2 ps of the layout, largest gap -0.21 ps
   hand-off views of run clean-5: every check passed

Every spoiled copy failed as it must (another LEF size, a missing and a
moved pin, a Liberty view without a port and one with a longer setup).
The clock figures of the datasheet came out as eco-1's: 175 port
registers, skew 68.4 ps at SS and 38.3 ps at FF. The base's own views
(``make handoff``) were not built in this clone, since the base does not
ship.

Not run
=======

``--release`` was run for no configuration, since ``mutants`` is open in
all four. CI was not run in this clone; it passed in another fresh clone
of commit e3d3bf8, whose changes after f8433f8 are the ECO layout's DRC
stand-in target and the README (see the README). ``make drc-unjudged``
and ``make eco-drc-unjudged`` were not run in this clone; they ran on
base-1's and eco-1's layouts, whose GDS this run rebuilt record for
record.
