.. ===========================================================================
.. clean-3.rst : release run of release 1.2
.. ===========================================================================

======================================
Run clean-3: release 1.2, clean clone
======================================

Run clean-3 is the release run of release 1.2: ``make signoff`` in a
fresh clone of commit b771308 beside the repository, so that the lock
was compared, with ``build/`` linked to a new, empty cache folder, on
eight threads. It rebuilt every level from committed files to the GDS,
ran the whole sign-off with ``--record`` and then the project's own
checks, and ended with exit 0 after 50 minutes. The hand-off views were
then built in the same clone by ``make handoff RUN_NAME=clean-3`` and
passed ``make handoff-check`` in 1.3 minutes.

Sign-off
========

The verdict was SIGNOFF OPEN, as in route-8::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 270 s
   PASS  power        3 of 3 items passed, 952 s
   PASS  clocks       10 of 10 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1566 s
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2460 s
   OPEN  mutants      1 of 2 items passed, 2759 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   OPEN  goals        10 of 11 items passed, 0 s
           fail power_mw: 15.196 (at most 11)
   SIGNOFF OPEN siaya_cot (not signed off): 26 passed; open: mutants, goals; not applicable:
       frozen, antenna, rebuilt, levels, faults, record

The final DEF is the same file as route-8's, and the record that
``--record`` wrote is the committed ``runs/signoff.csv``, so the clone's
work tree stayed clean. Every figure of the README's target table is
this run's. The control draw of ``mutants`` caught 16 of 20 (route-8:
17 of 20); its fourth survivor, the reset value of the decoder's
``fetch_root``, is listed in the testbench cases document. ``--release``
was not run, since two items are open.

Own checks and views
====================

The own checks of ``make signoff`` passed with their spoiled twins: reset
with unknowns on the RTL and the netlist, scan shift through all eight
chains, the leaf loop at three corners, utilization, SLVT share and the
783 hold cells against 1,000. The hand-off views agreed with the
layout's port timing within 0.77 ps (func SS), 0.48 ps (func FF),
0.76 ps (shift SS) and 0.24 ps (shift FF). The LEF check passed 15 items,
among them every one of the 7,208 pin shapes of release 1.1's abstract;
the new LEF is the same file as 1.1's (SHA-256 88eb7e2f). The spoiled
copies failed as they must, the moved ``s_axis_tlast`` among them.

Not run here
============

``make drc-unjudged`` ran in the work tree on route-8's GDS, the same
layout, and passed, with its spoiled copy failing on M3.S.1. CI (``bash
.ci/run``) ran in another fresh clone of b771308 with an empty home
folder, side by side with this run on six and four threads, and passed
in 12.2 minutes, with the placed netlist EQUIVALENT.
