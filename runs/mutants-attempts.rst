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
   3        pending     Differential search: random legal sequences      pending         pending
                        from the reference model, every output compared
                        in every cycle between the design and each
                        survivor
   =======  ==========  ===============================================  ==============  =============

Each check of attempt 2 was first seen to fail on a hand-made mutant or a
corrupted case file, and the unchanged design passes all twelve runs.
None of them caught a mutant of the draw. Run mut-a1 took 533 s on eight
threads (``--only mutants``); in the whole sign-off the same check runs
beside gate simulation and took 78 minutes.

The eleven survivors and the reason that no legal sequence at the ports
shows each of them are listed in the testbench cases document, section
Mutants that no port shows. Six are over all modules (clock-gate enables
stuck open, an idle read enable, reset values written before use), and
five in control logic.
