.. ===========================================================================
.. mutants-attempts.rst : attempts at the mutants bar
.. ===========================================================================

==============================
Attempts at the mutants bar
==============================

The sign-off command's check ``mutants`` draws 30 mutants over all modules
and 20 in control logic, with a fixed draw and seed, and runs the twelve
bench runs on each. The bars are 26 of 30 and 14 of 20. The draw did not
change with the west stream hold (commit 45eb6cb): run mut-a1 drew the
same mutants as the whole sign-off of route-3. The design, the draw and
its seed were left as they are.

.. table:: Attempts

   =======  ==========  ===============================================  ==============  =============
   Attempt  Commit      Change in the tests                              All modules     Control logic
   =======  ==========  ===============================================  ==============  =============
   1        46cfc26     Targeted cases: a CCE alone in its subband, an   24 of 30        15 of 20
                        energy at the threshold, reserved slot formats,  (route-3,
                        an occasion without DCI after one with a DCI,    whole
                        and one-CCE codewords chosen so that a slip in   sign-off)
                        a decoder lane or a stage-2 copy changes the
                        verdict
   2        1c15d40     Outputs checked in every cycle: reserved bits    24 of 30        15 of 20
                        of m_axis_tdata valid or not, drs_tready never   (mut-a1)
                        high at two edges running, s_axis_tready low
                        during the hold after a tlast, report latency
                        of 48,000 in every case; a reset with the
                        record FIFO full and the overflow flag pending
   3        6db0a27     Differential search: 893 random legal            24 of 30        15 of 20
                        sequences from the reference model (193 million  (mut-a3)
                        cycles each), every output compared in every
                        cycle between the design and each of the eleven
                        survivors
   =======  ==========  ===============================================  ==============  =============

Each check of attempt 2 was first seen to fail on a hand-made mutant or a
corrupted case file, and the unchanged design passes all twelve runs.
None of them caught a mutant of the draw.

Attempt 3 ran the sign-off's own mutated netlist under the project's
bench, with a trace of every output at every edge, on 893 random cases
that the reference model accepts: random configurations, occasions close
together with and without DMRS, aborts, DRS reports, slot strobes, random
east ready, and resets mid-decode, mid-update and mid-report. No survivor
changed any output in any case. Two survivors' conditions never arose:
an occasion reported before its decoding starts, and a report guard
during a map update, which is what their reasons say. The search found a
fault of the design instead: the map update of an occasion without
decode budget came after the earlier occasion's report, fixed in commit
6db0a27 and now covered by ``close_occasions``. Run mut-a3 on that commit
drew the same mutants and gave the same figures. Run mut-a1 took 533 s on eight
threads (``--only mutants``); in the whole sign-off the same check runs
beside gate simulation and took 78 minutes.

The eleven survivors and the reason that no legal sequence at the ports
shows each of them are listed in the testbench cases document, section
Mutants that no port shows. Six are over all modules (clock-gate enables
stuck open, an idle read enable, reset values written before use), and
five in control logic.
