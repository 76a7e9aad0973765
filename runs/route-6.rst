.. ===========================================================================
.. route-6.rst : first whole sign-off of release 1.1
.. ===========================================================================

=========================================
Run route-6: release 1.1 in the work tree
=========================================

Run route-6 built the RTL with the input bit interleaver (commit 23e3832)
and the planned signal pins (commit ab11e07) in the work tree, from
synthesis to the GDS and the views, on eight threads, and then ran
``make signoff``: the whole sign-off with ``--record`` and the project's
own checks. The sign-off and the own checks took 52.9 minutes and ended
with exit 0. The flow itself was judged at placement and global route
first (runs pins-0 and pins-1, pins.rst).

Sign-off
========

The verdict was SIGNOFF OPEN: 27 checks passed, six had nothing to judge
or wrote the record, and ``mutants`` alone failed, on its pending row::

   PASS  lvs          7 of 7 items passed, 314 s
   PASS  slack        42 of 42 items passed, 332 s
   PASS  clocks       10 of 10 items passed, 1408 s
   PASS  coverage     3 of 3 items passed, 1692 s
   PASS  bench        15 of 15 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 2170 s
           note: the deck ran on 54 of the die's 266 windows; --seed draws others
           note: 25791 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2602 s
   PASS  gatesim      24 of 24 items passed, 2903 s
   OPEN  mutants      1 of 2 items passed, 3126 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN siaya_cot (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

The control draw of ``mutants`` caught 17 of 20 (85%, bar 70%). One
survivor of the draw over all modules is new, in the interleaver; it is
answered by the interleaver unit bench, as the testbench cases document
states in its section on mutants that no port shows.

.. table:: Figures of route-6 against clean-1 (release 1.0)

   ===============================  ================  ================
   Figure                           clean-1           route-6
   ===============================  ================  ================
   Setup slack, func at SS          +49.5 ps          +31.5 ps
   Hold slack, func at FF           +10.8 ps          +12.5 ps
   leaf_loop setup, SS / FF         +80.5 / +526.0    +58.8 / +530.2
   leaf_loop hold, SS / FF          +34.5 / +15.6     +41.5 / +15.4
   Clock-pin slew at TT             24.3 ps           28.2 ps
   Port skew                        8.3 ps            9.4 ps
   Static IR drop                   0.68% (4.8 mV)    1.00% (7.0 mV)
   Power at the workload            22.24 mW          22.32 mW
   Synthesized cells                54,237            57,060
   Registers                        11,197            11,415
   Placed cells                     63,065            65,821
   Cell area (sign-off)             9,864 um2         10,230 um2
   Utilization                      57.9%             59.5%
   SLVT share (own check)           3.5%              4.5%
   Router and DRC markers           0 and 0           0 and 0
   Line and branch coverage         98.4%, 95.7%      98.4%, 95.9%
   Workload latency, decode max     48,000, 2,123     48,000, 2,123
   Mutants, all / control           24/30, 15/20      24/30, 17/20
   ===============================  ================  ================

The interleaver added 2,823 synthesized cells (5.2%), 218 registers and
366 um2 of cell area, and raised the utilization of the fixed core by
1.6 points. The flow's own report at the final stage gave +27.6 ps setup
and +12.7 ps hold; the worst setup path is no longer in the leaf loop,
whose slack at SS fell by 21.7 ps to +58.8 ps. The static drop rose by a
third, to half of its 2% limit.

The drop maps that the sign-off's ``ir`` check wrote in this run were
read afterwards. The worst node of each rail lies under a BUFx12f clock
buffer at the east end of a row, where the row stops at a macro's halo:

::

   VSS 7.03 mV  clkbuf_6_4__f_clk_core (136.5, 20.0) um, row end at x 137.1, path bank 3 from x 139.1
   VDD 4.49 mV  clkbuf_6_0__f_clk_core  (20.1, 26.7) um, row end at x 21.0, buffer B from x 23.1

The next VDD node (4.2 mV, at (59.1, 24.0) um) is also a clock buffer at
a row end, beside path bank 1. The rise is therefore local: strong clock
buffers that the tree builder put on short row stubs beside macros. Whether
clean-1's worst nodes lay at such places too was not examined: its drop
maps were not kept.

Own checks
==========

::

   reset-x rtl: RESET_X PASS: 4 clock gates open in reset, ready 259 cycles after release, outputs known over 1024 idle cycles
   reset-x netlist: RESET_X PASS: 1323 clock gates open in reset, ready 259 cycles after release, outputs known over 1024 idle cycles
   SCAN_SHIFT PASS: 8 chains of 1426 to 1427 flip-flops, every bit out after exactly its chain's length
   LEAF_LOOP PASS: 3 runs, 0 failing
       PASS   slow func, setup 58.8 ps, hold 41.5 ps, 0 and 0 ends failing
       PASS   typical func, setup 364.7 ps, hold 23.4 ps, 0 and 0 ends failing
       PASS   fast func, setup 530.2 ps, hold 15.4 ps, 0 and 0 ends failing
   UTILIZATION PASS: 59.5 % of the core, target 53 %, core 1.080 1.080 179.874 129.060 against frozen 1.080 1.080 179.874 129.060
   SLVT_SHARE PASS: 2934 of 65821 standard cells (4.5 %), limit 32 %

Each check's spoiled twin failed as it must.
