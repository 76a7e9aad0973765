.. ===========================================================================
.. drc.rst : DRC windows of the release 1.1 layout
.. ===========================================================================

======================================
DRC windows of the release 1.1 layout
======================================

The sign-off's ``drc`` check cuts the die into a grid of 19 x 14 = 266
windows of about 9.5 x 9.3 um and, in each run, judges a draw of 54 of
them, which ``--seed`` changes. These runs judged further windows of the
release 1.1 layout (the DEF of route-6 and clean-2, which are the same
file) with the ``drc`` check alone, each in a folder of its own::

   signoff run signoff/siaya_cot.toml --only drc --seed S -j 4 --out DIR

``scripts/drc_windows.py`` maps the window layouts that each run cut to
the grid and prints the windows judged and those left.

Seeds
=====

Seeds 2 to 13 were run in turn. To reach the windows left after them,
the draws of seeds 100 to 159 were read first: each was started the same
way and stopped once its windows were cut, about 90 s in, before the
deck ran (the draws of seeds 2 and 3 read this way equalled those of
their whole runs). Seeds whose draws held windows still left were then
run whole: 100, 101, 103, 106, 109, 118, 124, 126, 138, 143, 145, 148
and 159. Only whole runs count as judged.

.. table:: DRC runs on the release 1.1 layout

   ========================================  ====  =======  =====================
   Runs                                      Runs  Verdict  Markers judged
   ========================================  ====  =======  =====================
   Whole sign-offs route-6 and clean-2       2     PASS     0 (same draw)
   ``--only drc``, seeds 2 to 13             12    PASS     0 in every run
   ``--only drc``, 13 seeds from 100 to 159  13    PASS     0 in every run
   ========================================  ====  =======  =====================

Every run passed: 0 markers in the rules that the check judges, and
25,382 to 27,471 markers in 16 to 19 rules that stock blocks also break,
which it does not judge.

Windows judged
==============

Together the runs judged 242 of the 266 windows::

   grid 19 x 14 = 266 windows; judged 242; not judged 24
   map, north row first ('#' judged, '.' not judged):
     13 #...###########..#.
     12 ###.##############.
     11 ###.##############.
     10 ###.##############.
      9 ##################.
      8 ###################
      7 ###################
      6 ###################
      5 ###################
      4 ###################
      3 ###.###############
      2 ###.###############
      1 ###.#############..
      0 .#..###########.#..
   not judged: 0,0 1,13 2,0 2,13 3,0 3,1 3,2 3,3 3,10 3,11 3,12 3,13 15,0 15,13 16,13
               17,0 17,1 18,0 18,1 18,9 18,10 18,11 18,12 18,13

No draw of the 73 read (the default seed, seeds 2 to 13 and 100 to
159), 3,942 windows in all, held any of the 24 windows left. With 54 of
266 drawn evenly, a window would be missed by 73 draws with a chance of
about 1 in 16 million, so the draw does not reach these windows. Sixteen
of them lie mostly over the SRAM macros, which have no layout in the GDS
(column 3 over buffers A and B, columns 17 and 18 over the SFC table and
the occupancy map); the others lie on the die's corners and north edge.
The command has no option that names a window, so these 24 windows stay
unjudged by the sign-off.

Own check on the windows left
=============================

``make drc-unjudged`` stands in for the 24 windows. It clips the GDS to
each window and a 1 um halo, flattens the clip and runs the platform's
KLayout deck (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on it, and
counts the markers inside the window by rule. That deck is not the
sign-off's and marks rules in windows that the sign-off judged and
passed, so the same deck also runs on the 54 windows that the whole
sign-off judged, and a rule is accepted in the windows left only if the
deck marks it there too. Its spoiled run adds two M3 shapes 5 nm apart
in the first window and must fail::

   judged windows: 54, rules the deck marks in them: ACTIVE.LUP.1, LIG.LISD.S.7, LIG.S.4-5,
       M1.S.2, M4.S.3, M4.S.4, M4.S.5, M4.W.3, M5.S.5, M8.S.6, M8.S.8, M8.W.2, V0.S.1,
       V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2
   markers by rule in the unjudged windows: LIG.S.4-5 10, M1.S.2 9, M4.S.5 2, M4.W.3 1732,
       M8.S.6 34, M8.S.8 69, M8.W.2 196, V2.M3.AUX.2 196, V4.M5.AUX.2 1732, V5.M6.AUX.2 470,
       V6.M7.AUX.2 2341, V7.M8.AUX.2 2059
   DRC_UNJUDGED PASS: 24 unjudged windows, 0 failing, 54 judged windows as the reference
   FAIL window 0,0: 247 markers, in rules not marked in the judged windows: M3.S.1 1
   DRC_UNJUDGED FAIL: 24 unjudged windows, 1 failing, 54 judged windows as the reference
   drc-unjudged spoiled: failed as it must, on M3.S.1

The M4.W.3 markers (an M4 shape 96 nm high, an even multiple of the
minimum width) lie on the M4 pads of the SRAM supply via stacks, whose
height follows the 96 nm supply rails of the kit's fakeram abstracts;
the same marks come in the judged windows beside the macros, which the
sign-off passed. This own check is weaker than the sign-off's: it accepts
any rule that the deck marks anywhere in the judged windows, not only
the rules that the sign-off counts as stock. It took 32 minutes on four
jobs.

On release 1.3's layout (run route-11, whose DEF is clean-4's) ``make
drc-unjudged`` judged the same 24 windows against the 54 that route-11's
sign-off of the 900 MHz grade judged::

   DRC_UNJUDGED PASS: 24 unjudged windows, 0 failing, 54 judged windows as the reference
   drc-unjudged spoiled: failed as it must, on M3.S.1

On release 1.4's base layout (run base-1) ``make drc-unjudged`` passed
again, and ``make eco-drc-unjudged`` judged the ECO layout's 24 windows
against the 54 that eco-1's sign-off of the 900 MHz ECO configuration
judged, on six jobs in 17 minutes. Every window had the same markers in
the same rules as on base-1, whose spoiled copy failed too::

   markers by rule in the unjudged windows: ACTIVE.LUP.1 4, LIG.LISD.S.7 16, LIG.S.4-5 15,
       M1.S.2 21, M4.S.5 2, M4.W.3 1732, M8.S.6 34, M8.S.8 69, M8.W.2 196, V0.S.1 4,
       V2.M3.AUX.2 196, V4.M5.AUX.2 1732, V5.M6.AUX.2 498, V6.M7.AUX.2 2341, V7.M8.AUX.2 2059
   DRC_UNJUDGED PASS: 24 unjudged windows, 0 failing, 54 judged windows as the reference
   drc-unjudged spoiled: failed as it must, on M3.S.1

The release run clean-5 rebuilt both GDS files record for record, so
these results hold for it.

On the ECO's second form (run eco-2) ``make eco-drc-unjudged`` judged the
ECO layout's 24 windows against the 54 that eco-2's sign-off of the 900
MHz ECO configuration judged, on three jobs beside the release run in 41
minutes. Every window had the same marker count as on base-1, in the
same rules, and the spoiled copy failed::

   markers by rule in the unjudged windows: ACTIVE.LUP.1 4, LIG.LISD.S.7 16, LIG.S.4-5 15,
       M1.S.2 21, M4.S.5 2, M4.W.3 1732, M8.S.6 34, M8.S.8 69, M8.W.2 196, V0.S.1 4,
       V2.M3.AUX.2 196, V4.M5.AUX.2 1732, V5.M6.AUX.2 498, V6.M7.AUX.2 2341, V7.M8.AUX.2 2059
   DRC_UNJUDGED PASS: 24 unjudged windows, 0 failing, 54 judged windows as the reference
   drc-unjudged spoiled: failed as it must, on M3.S.1

Siaya-COT L2
============

The derivative's die is cut into 17 x 12 = 204 windows, and a whole
sign-off judges 41 of them. Run l2-1's draw judged 41 windows and left
163. ``make l2-drc-unjudged`` first ran the stand-in on those 163 against
l2-1's 41, on four jobs, and failed on one window::

   FAIL window 8,4: 651 markers, in rules not marked in the judged windows: GATE.S.1 22
   DRC_UNJUDGED FAIL: 163 unjudged windows, 1 failing, 41 judged windows as the reference

The 22 markers lie at x = 77.2 and 77.8 um, y = 41.0 to 41.3 um, on the
two abutments of three AO332x1 cells placed side by side mirrored (MY)
in one row east of the decoder column. The deck marks the same rule at
the edge of an OA332x1 in window 15,10 of base-1, which the base's
sign-off judged and passed; l2-1's 41 windows held no such abutment, so
the rule was missing from the stand-in's reference. The sign-off's DRC
was then run alone with further seeds on the same layout, each stopped
once its windows were cut unless its draw held window 8,4: seed 2 did
not, seed 3 did. Its whole DRC check passed, with the 22 GATE.S.1
markers among the 19,728 that it counts in 17 rules that stock blocks
break too::

   PASS  drc          3 of 3 items passed, 637 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 19728 markers lie in 17 rules that stock blocks break too, and are not judged

The two draws together judged 70 windows. ``make l2-drc-seed`` repeats
the second draw, and ``make l2-drc-unjudged`` now runs the stand-in on
the 134 windows that neither judged, against the 70 that they did, and
passed on four jobs in about 50 minutes; its spoiled copy failed::

   markers by rule in the unjudged windows: ACTIVE.LUP.1 80, LIG.LISD.S.7 444, LIG.S.4-5 5510,
       M1.S.2 5566, M4.S.3 9, M4.S.4 5, M4.S.5 964, M4.W.3 2768, M5.S.5 130, M8.S.6 1196,
       M8.S.8 2396, M8.W.2 6202, V0.S.1 845, V2.M3.AUX.2 6196, V4.M5.AUX.2 2768,
       V5.M6.AUX.2 7858, V6.M7.AUX.2 4032, V7.M8.AUX.2 9332
   DRC_UNJUDGED PASS: 134 unjudged windows, 0 failing, 70 judged windows as the reference
   drc-unjudged spoiled: failed as it must, on M3.S.1

The layout is byte for byte that of the release run clean-7, so these
results hold for it. The spoiled run now covers the first unjudged
window alone, where its fault lies, with the judged windows as the
reference; on the base it was not run again after that change.

Base, run base-2
================

Run base-2 is a new layout, so the draws of the seeds above, made on
release 1.1's layout, judged nothing of it; only base-2's own whole
sign-off judged 54 of its windows, and ``make drc-unjudged`` took its
stand-in over the 24 windows that no draw reaches. ``make THREADS=8
DRC_JOBS=6 drc-layout`` ran the stand-in on all 212 windows that base-2's
sign-off left, against its 54, and passed; its spoiled copy failed. It
took 88 minutes with its spoiled copy, on six jobs, partly beside run
clean-8::

   markers by rule in the unjudged windows: ACTIVE.LUP.1 140, GATE.ACTIVE.S.4 5, GATE.S.1 11,
       LIG.LISD.S.7 840, LIG.S.4-5 8658, LIG.SDT.S.8 2, M1.S.2 8882, M4.S.3 21, M4.S.4 9,
       M4.S.5 3451, M4.W.3 3114, M5.S.5 696, M8.S.6 2058, M8.S.8 4114, M8.W.2 10569, V0.S.1 1273,
       V1.S.4 4, V2.M3.AUX.2 10563, V4.M5.AUX.2 3114, V5.M6.AUX.2 19034, V6.M7.AUX.2 4797,
       V7.M8.AUX.2 14381
   DRC_UNJUDGED PASS: 212 unjudged windows, 0 failing, 54 judged windows as the reference
   drc-unjudged spoiled: failed as it must, on M3.S.1

Every window of base-2's die has therefore been judged, 54 by the
sign-off and 212 by the stand-in alone, which is weaker than the sign-off.

Siaya-COT L2, run l2-2
======================

On the layout of run l2-2 (commit 1276441), the second draw (seed 3,
``make THREADS=8 l2-drc-seed``) passed in 364 s, with 19,408 markers in
17 stock rules. The stand-in on the 134 windows that it and l2-2's whole
sign-off left failed on one window, on four jobs in 74 minutes (its
spoiled copy was not reached)::

   FAIL window 8,7: 480 markers, in rules not marked in the judged windows: LIG.SDT.S.8 4, V1.S.4 8
   DRC_UNJUDGED FAIL: 134 unjudged windows, 1 failing, 70 judged windows as the reference

The 12 markers lie at x = 79.9 to 81.1 um, y = 71.7 to 72.8 um, on the
four DFFASRHQNx1 flip-flops of the two reset synchronizers, placed in four
rows one above the other; the second synchronizer is new in l2-2. Base-2's
sign-off judged the window with the base's synchronizers and passed it,
counting 2 LIG.SDT.S.8 and 4 V1.S.4 markers there as stock; no window of
l2-2's two draws held these flip-flops. The draw of seed 4, read as in
section Seeds (its run stopped once its windows were cut), holds window
8,7. Its whole DRC check then passed, with the 12 markers among those of
the stock rules::

   signoff run signoff/siaya_cot_l2.toml -j 4 --only drc --seed 4 --out build/signoff/drc_l2_seed4
   PASS  drc          3 of 3 items passed, 812 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 18804 markers lie in 20 rules that stock blocks break too, and are not judged

``make l2-drc-seed`` now runs seeds 3 and 4, and the three draws together
judged 91 windows. ``make THREADS=8 DRC_JOBS=4 l2-drc-unjudged`` then
passed on the 113 windows left, and its spoiled copy failed, on four jobs
in 117 minutes beside the release-style run clean-8::

   DRC_UNJUDGED PASS: 113 unjudged windows, 0 failing, 91 judged windows as the reference
   drc-unjudged spoiled: failed as it must, on M3.S.1

The stand-in names some of the deck's categories with their description
appended (``LIG.SDT.S.8LIG.SDT.S.8 : Min. spacing ...``); the names above
are shortened to the rule. Both its runs and its reference read the
deck's names alike.

Base, run base-3
================

Run base-3 is a new layout again. Its whole 900 MHz sign-off judged 54
of the die's 266 windows and passed. ``make THREADS=8 DRC_JOBS=3
drc-layout`` ran the stand-in on the other 212, against those 54, in 2
hours 12 minutes beside the sign-off, and passed::

   markers by rule in the unjudged windows: ACTIVE.LUP.1 142, GATE.ACTIVE.S.4 6, GATE.S.1 33,
       LIG.LISD.S.7 876, LIG.S.4-5 8676, ...
   DRC_UNJUDGED PASS: 212 unjudged windows, 0 failing, 54 judged windows as the reference

Its spoiled copy failed on the first window, as it must::

   FAIL window 0,0: 252 markers, in rules not marked in the judged windows: M3.S.1 1
   drc-unjudged spoiled: failed as it must, on M3.S.1

The target took 2 hours 48 minutes with its spoiled copy, on three jobs.

Siaya-COT L2, run l2-3
======================

On the layout of run l2-3 the draw of the check alone with the default
seed judged the same 41 windows as the whole sign-off, with the same
19,255 stock markers, and passed; it was run first so that the stand-in
could start before the sign-off of Siaya-COT L2. The draws of seeds 3
and 4 passed (820 and 863 s). The stand-in on the 116 windows that these
three draws left failed on one window, on four jobs in 76 minutes::

   FAIL window 3,4: 443 markers, in rules not marked in the judged windows: GATE.S.1 11
   DRC_UNJUDGED FAIL: 116 unjudged windows, 1 failing, 88 judged windows as the reference

The 11 markers lie at x = 29.09 to 29.18 um, y = 45.35 to 45.65 um,
where the AO332x1 cell ``u_ingress._1113_`` abuts a FILLERxp5 cell. The
sign-off counts GATE.S.1 among the rules that stock blocks break (base-3's
draw holds 44 such markers), and in l2-2 seed 3's window 8,4 held some;
in l2-3 no judged window did. The draws of seeds 5 to 20 were read as in
section Seeds, and only seed 18's holds window 3,4. Its whole DRC check
then passed::

   signoff run signoff/siaya_cot_l2.toml -j 4 --only drc --seed 18 --out build/signoff/drc_l2_seed18
   PASS  drc          3 of 3 items passed, 877 s

``make l2-drc-seed`` now runs seeds 3, 4 and 18, and with the whole
sign-off they judged 108 of the 204 windows.

``make THREADS=8 DRC_JOBS=5 l2-drc-unjudged`` then passed on the 96
windows left, on five jobs in 69 minutes, partly beside CI::

   markers by rule in the unjudged windows: ACTIVE.LUP.1 48, LIG.LISD.S.7 256, LIG.S.4-5 3435,
       M1.S.2 3428, M4.S.3 8, M4.S.5 501, M4.W.3 2458, M5.S.5 51, M8.S.6 804, M8.S.8 1615, ...
   DRC_UNJUDGED PASS: 96 unjudged windows, 0 failing, 108 judged windows as the reference

Its spoiled copy, which judges the first unjudged window against the 108
references, was still running when this record was written, so its
verdict on l2-3 is not recorded here.
