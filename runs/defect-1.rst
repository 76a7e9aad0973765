.. ===========================================================================
.. defect-1.rst : the early tlast transfers on the base, RTL and gate level
.. ===========================================================================

===========================================================
Run defect-1: the new occasions fail on the base
===========================================================

Run defect-1 ran the ECO's case ``close_occasions`` (the locked case with
occasions K to R appended by the ECO's case patch) on the base: the
locked RTL, the base's synthesized netlist and its final netlist of run
base-1, with the locked testbench. It is ``make eco-defect``: the
sign-off's ``bench`` and ``gatesim`` checks on a configuration of the base
whose one bench run is that case. The run must fail, and did::

   FAIL  bench        0 of 1 items passed, 52 s
   fail synth/test=close_occasions,case_dir=close_occasions: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 326983: record 65: report latency 48139 cycles from tlast 17 at cycle 278844, expected 48000
   fail final/test=close_occasions,case_dir=close_occasions: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 326983: ...
   SIGNOFF FAIL siaya_cot_defect (not signed off): 0 passed; failed: bench, gatesim

The testbench notes the edge of every tlast handshake at the port and
fails a report whose first record does not come exactly 48,000 cycles
later. The expected data do not hold the latency; it comes from the rule.
Each new occasion exercises one trigger of the interface specification,
section 3.8. The latencies below are the same at RTL, on the synthesized
netlist and on the final netlist, from all four starts of the gate-level
simulation.

.. table:: Latency of the new occasions, tlast handshake to first record (cycles)

   ==========  =================================================  =========  =========  ===========  ===========
   Occasion    Trigger                                            tlast at   Base RTL   Base gates   ECO (RTL)
   ==========  =================================================  =========  =========  ===========  ===========
   K           Two-beat occasion waiting for a buffer             278,844    48,139     48,139       48,000
   M           [DMRS beat, tlast], first symbol's seeding         282,441    48,118     48,118       48,000
   N           [DMRS, soft bits, tlast], tlast second in the      330,643    48,211     48,211       48,000
               slice
   P           Later symbol of one beat before the tlast          334,044    48,211     48,211       48,000
   Q           None (control)                                     382,245    48,000     48,000       48,000
   R           DMRS beat at edge 1 after Q's tlast, its tlast at  382,309    48,153     48,153       48,000
               edge 64
   ==========  =================================================  =========  =========  ===========  ===========

Occasions M to R add about 10,000 cycles to the case, which now runs to
cycle 430,668, and the twelve runs of the bench take 12 s together. The
first 65 records of the case are those of the locked case, byte for byte.
The ECO column is the patched RTL's, from the sign-off's bench of the ECO
configuration; its gate-level figures are in run eco-1.

The release 1.3 model times cycle 0 from the take of the tlast beat, so it
agrees with the late reports, and the new occasions' expected data do not
depend on it. The patched model times cycle 0 from the handshake in every
case and raises an error where a tlast would still be taken late. Not
covered by an occasion: a reserved beat that hides a later symbol (review
row T4), a [DMRS, tlast] pair that also waits for a buffer, and chains of
triggers.
