.. ===========================================================================
.. miss-1.rst : the listed miss of the ECO at RTL
.. ===========================================================================

=======================================================
Run miss-1: the reserved-beat case on the patched RTL
=======================================================

Run miss-1 is ``make eco-miss`` on the ECO's patched copy of run eco-1,
in the work tree, on eight threads, after the release run clean-5. It
shows the one early tlast transfer that the ECO leaves (review row T4;
interface specification, section 3.8, the reserved-beat row) as a listed
miss.

The ECO's model refuses a stimulus in which a reserved beat hides a
later DMRS symbol, since its cycle 0 is the take of the tlast beat. The
target therefore copies the patched tree to ``build/eco/miss/src`` and
applies ``eco/tlast_miss.patch``, which changes two things in that copy
alone: the model puts the report 48,000 cycles after the tlast handshake,
as the requirements do, and ``close_occasions`` gains occasion S after R,
with three beats of DMRS symbol 0, a reserved beat whose ``tuser[5:2]``
is 1, one idle cycle, the first beat of symbol 1 and the tlast beat, under
the configuration of N and P (two DMRS symbols, RB 260). The generator
wrote 2,184 events and 107 records. The sign-off's bench then ran that
case alone on the patched RTL (``--only bench``) and failed on S alone::

   BENCH FAIL cycle 479799: record 101: report latency 48211 cycles from tlast 24 at cycle
       431588, expected 48000
   FAIL  bench        0 of 1 items passed, 38 s

No other report of the run failed (latency 48,000 to 48,211 cycles). The
target passes only while the bench fails with a late report. With a
patch that leaves S out (the model's change alone), the bench passed
and the target failed, as it must. Gate-level simulation of the case
was not run. The probe of the fix's review measured 48,112 cycles on
another sequence and configuration, with a shorter seeding.

The ECO's second form (run eco-2, commit 9804d95) closed this case by
loading ``dmrs_symbol`` on DMRS takes alone. Occasion S joined the ECO's
own case, where it reports at 48,000 cycles at RTL and at gate level, and
the target and ``eco/tlast_miss.patch`` were removed.
