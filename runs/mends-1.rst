.. ===========================================================================
.. mends-1.rst : map engine and reset mends, tests before and after
.. ===========================================================================

===================================================
Run mends-1: map engine and reset mends and tests
===================================================

Five faults were shown at the ports of the logic that release 1.4 (its
ECO layout, both grades) and Siaya-COT L2 share. Three lose or corrupt
data: DRS detections that reach no record, a COT count one slot too long
when a slot strobe meets the map update, and a west beat or DRS report
that transfers at the first edge of a reset and is dropped. Two are
order windows off by up to three cycles and the slot age of an occasion
taken modulo 256 (review rows M1 to M5). The mends need flip-flops, and
release 1.4 has no spare ones, so both products get new layouts (runs
base-2 and l2-2), with the early-tlast fix of release 1.4's ECO moved
into the RTL first (commit 90cb9dc). This record gives the tests, run on
the RTL before the mends (90cb9dc) and after them (30201e4).

Causes and mends
================

.. table:: Faults and mends

   =========================  ========================================  ===============================================
   Fault                      Cause                                     Mend
   =========================  ========================================  ===============================================
   Detection after a read     No slot report for a slot that an         An effective DRS write into a read slot clears
   (M1, case a)               occasion report read; its words were      its reported flag, so the slot is reported at
                              cleared at the slot end                   its end
   Detection held behind a    A pending slot end went before a          DRS writes go before slot ends and are
   read (M1, case b)          pending DRS write, which took the slot    addressed by the slot latched when the request
                              count at its take                         reaches the sequencer
   Report windows (M1 case    The guard counted 64 cycles on the        The guard starts 61 cycles before the read at
   c, M2)                     report timer; DRS requests reach the      the sequencer
                              sequencer two edges and slot strobes
                              three edges after the port
   COT count torn (M3)        C - n latched at the take, the symbol     Age and symbol index latched together; a symbol
                              index read a cycle later                  strobe before the load is taken off the count
   Slot age modulo 256 (M4)   8-bit slot stamp of the occasion          Saturating age in slots in ingress and the
                                                                        occasion table; n[4:0] for the ring
   Ready in reset (M5)        Both ready flip-flops took the reset      Both outputs gated by a reset synchronizer of
                              synchronously, so they kept their value   their own, set at once by rst_core_n
                              to the first edge
   =========================  ========================================  ===============================================

The model follows the same rule for the slot report after a late
detection, and now reads at the fixed depth of 5 cycles with its order
windows measured at the ports. It already addressed DRS reports by their
transfer, took C - n without a wrap and latched the COT count's inputs
at one instant. Its records of every earlier case stay the same, but for
``drs_burst``, whose late detections of A and B now give a slot report
of slot 1 (four records more, 28 in all). The locked stimulus of that
case stays as it is.

Tests before and after
======================

Each test was run on the RTL before the mends and after them. The top
bench runs are ``tests/bench/run.sh`` on the case folders; the unit and
reset benches run in Verilator and in the four-state simulator.

.. table:: Tests of the mends

   ==============================  ==========  ================================================  ======
   Test                            Fault       Before the mends                                  After
   ==============================  ==========  ================================================  ======
   Case ``drs_burst``              M1 a        Record 14 at cycle 124,536: slot report of slot   Pass
                                               1 expected, C's report came
   Case ``drs_after_read``         M1 a        Record 11 at 166,364: slot report of X missing    Pass
   Case ``report_windows``         M1 c, M2    Record 4 at 53,003: P's subband 1 without its     Pass
                                               DRS flag; record 7: the occasion report came
                                               before the ended slot's report
   Case ``slot_age``               M4          Record 516 at 646,822: the 256-slot occasion      Pass
                                               shows burst, written, formats and COT 2,038
   Case ``early_tlast``            none        Pass (the early-tlast fix was already in)         Pass
   Map unit bench, held DRS        M1 b        "DRS flag in the slot report of the slot that     Pass
                                               ended behind the guard"
   Map unit bench, COT sweep       M3          "COT count 452 with the slot strobe 1 edges       Pass
                                               from the update, expected 438"; the other 16
                                               offsets gave 438
   Reset bench of the ports        M5          "s_axis_tready is 1 at an edge in reset" at       Pass
                                               every offset of the fall, the header taken at
                                               the reset edge and no slot record after it
   ==============================  ==========  ================================================  ======

All 16 cases pass on the mended RTL for both products (``make
bench-cases`` and ``bench-cases-l2``). The map unit bench passed 22,033
checks in two states and 22,015 in four after the mends, and the reset
bench 231 in both. ``report_windows`` first failed on the mended RTL for
the strobe 65 cycles before the read: its first DRS report met an edge
at which ``drs_tready`` was low (it is high every other edge when idle),
waited one cycle, and moved every later event of the stimulus by one,
so the strobe came 64 cycles before the read. The occasions were moved
by one cycle, which puts both DRS reports on edges at which
``drs_tready`` is high.

The sign-off's faults check plants each fault back from
``tests/faults`` and requires its test to fail: the bench's
``drs_burst`` run, the map unit bench, the reset bench, and the cases
``report_windows`` and ``slot_age``. ``signoff run
signoff/siaya_cot.toml --only faults`` passed 6 of 6 items in 290 s.

The reset path
==============

The first form of the reset mend gated both ready outputs with the core
synchronizer's output. At placement the path from ``rst_core_n`` then ran
through the synchronizer's set pin and four buffer levels of the reset
tree, which feeds every flip-flop::

   rst_core_n (in)                                          7.3
   u_reset_sync.stage[1]$_DFF_PN1_/QN (DFFASRHQNx1)       197.6
   rebuffer2226/Y (BUFx2_ASAP7_75t_L)                     432.8
   s_axis_tready (out)                                    542.4
   max_delay 600, output external delay -430              170.0   slack -372.4

The timer leaves a set pin's arc out unless preset and clear arcs are
enabled, so without that setting the path was not timed at all. A second
synchronizer of the same kind now drives only the two gates, and the
bound is 800 ps (interface specification, section 9), with the arcs
enabled in the SDC. At placement the path took 355.2 ps against 370 ps.
