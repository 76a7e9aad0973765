.. ===========================================================================
.. clean-4.rst : release run of release 1.3
.. ===========================================================================

======================================
Run clean-4: release 1.3, clean clone
======================================

Run clean-4 is the release run of release 1.3, made in a fresh clone of
commit ea7e9c3 beside the repository, so that the lock was compared,
with ``build/`` linked to a new, empty cache folder, on eight threads.
``make gds`` rebuilt every level from committed files to the GDS in 5.3
minutes, while route-11's whole sign-off of the 1 GHz grade was still
running; its DEF is route-11's byte for byte. ``make signoff`` then ran
the whole sign-off of the 900 MHz grade and of the 1 GHz grade, each with
``--record``, and the project's own checks of both grades, and ended with
exit 0 after 101 minutes. The hand-off views were built in the same
clone by ``make handoff RUN_NAME=clean-4`` and passed ``make
handoff-check``.

Sign-off
========

Both verdicts were SIGNOFF OPEN on the mutants row alone, as in route-11::

   siaya_cot       OPEN  mutants  1 of 2 items passed, 3000 s
   SIGNOFF OPEN siaya_cot (not signed off): 27 passed; open: mutants; not applicable:
       frozen, antenna, rebuilt, levels, faults, record
   siaya_cot_1ghz  OPEN  mutants  1 of 2 items passed, 3015 s
   SIGNOFF OPEN siaya_cot_1ghz (not signed off): 27 passed; open: mutants; not applicable:
       frozen, antenna, rebuilt, levels, faults, record

Every one of the 99 figures of each grade's report equals route-11's,
and the ``runs/signoff.csv`` that its ``--record`` wrote is route-11's,
which is committed.

The figures of both grades equal route-11's (runs record route-11), the
layout being the same. The mutants drawn are those of route-11 in both
grades.

Hand-off views
==============

The manifest names commit ea7e9c3 and run clean-4. The LEF abstract is
byte for byte release 1.2's, and the view check compared it with release
1.1's pin by pin (7,208 shapes compared). Each Liberty view gave the
layout's port slacks within 2 ps::

   PASS siaya_cot_func_ss.lib: port slacks within 2 ps of the layout, largest gap -0.50 ps
   PASS siaya_cot_func_ff.lib: port slacks within 2 ps of the layout, largest gap -0.38 ps
   PASS siaya_cot_func_1ghz_ss.lib: port slacks within 2 ps of the layout, largest gap -0.50 ps
   PASS siaya_cot_func_1ghz_ff.lib: port slacks within 2 ps of the layout, largest gap -0.38 ps
   PASS siaya_cot_shift_ss.lib: port slacks within 2 ps of the layout, largest gap -0.69 ps
   PASS siaya_cot_shift_ff.lib: port slacks within 2 ps of the layout, largest gap -0.18 ps
   hand-off views of run clean-4: every check passed

Every spoiled copy failed as it must (another LEF size, a missing and a
moved pin, a Liberty view without a port and one with a longer setup).

Continuous integration
======================

``bash .ci/run`` ran in another fresh clone of ea7e9c3 with an empty home
folder and ``CI_THREADS=4`` and passed in 17.9 minutes: the model tests,
the 1 GHz grade's written files and their spoiled copy, the function
checks of both configurations (mutants open on its pending row), the flow
to placement with the floorplan and scan check, equivalence of the placed
netlist (EQUIVALENT), and the early sign-off of both grades.

Not run
=======

``--release`` was run for neither grade, since ``mutants`` is open in
both. ``make drc-unjudged`` ran on route-11's layout, which is this one.
