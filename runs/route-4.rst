.. ===========================================================================
.. route-4.rst : west stream hold and fixed outline
.. ===========================================================================

==================================================
Run route-4: west stream hold and fixed outline
==================================================

Run route-4 is the first layout after the RTL change that holds the west
stream for 64 cycles after each occasion's tlast (commit 45eb6cb), and the
first with the core and die as fixed settings of the floorplan stage
(commit 39398fe). It was rebuilt from synthesis with ``make all`` on eight
threads, from commit 45eb6cb, in 9.5 minutes to the GDS.

The hold adds a 6-bit counter to the ingress. Synthesis gave 54,243 cells
against 54,392 for route-3, so the netlist moved by less than its own
run-to-run spread, and the floorplan printed the same outline::

   Floorplan: cells 8847 um2 with scan, macros 3287 um2
   Floorplan: core 3311 sites x 474 rows, 178.794 x 127.980 um, die 180.954 x 130.140 um
   Floorplan: utilization 53.0 % (cells and macros over the core)

The macros, rows and power grid are those of route-3. The 154 west and
east signal pins that the pin placer spreads moved, because they follow
the netlist; the clock, reset and scan pins are placed by the floorplan
stage and did not move.

The run was judged at placement and global route before detailed
routing. Placement had +9.9 ps at SS with ideal clocks, the tree stage
+42.0 ps, and the global route +31.0 ps setup and +13.3 ps hold with no
failing end. Global routing had 3,279 tracks short after its first
routes and 2 before its extra rounds, which ended with none, and
detailed routing ended with 0 markers. The ECO stage found nothing to repair::

   ECO: routed worst setup 45.6 ps, worst hold 13.0 ps

The sign-off command's timing run (``--only slack,electrical``) on the
final layout passed both checks::

   PASS  electrical   13 of 13 items passed, 516 s
   PASS  slack        42 of 42 items passed, 517 s
   figures: period_ns=1.111 setup_slack_ns=0.051753 hold_slack_ns=0.012547

The project's own checks (``make checks``) passed on the final layout,
each beside a spoiled twin that failed::

   LEAF_LOOP PASS: 3 runs, 0 failing
       PASS   slow func, setup 45.6 ps, hold 39.9 ps, 0 and 0 ends failing
       PASS   typical func, setup 361.0 ps, hold 24.0 ps, 0 and 0 ends failing
       PASS   fast func, setup 526.3 ps, hold 15.8 ps, 0 and 0 ends failing
   SLVT_SHARE PASS: 1 runs, 0 failing
       PASS   2479 of 62818 standard cells (3.9 %), limit 32 %
   SCAN_SHIFT PASS: 8 chains of 1399 to 1400 flip-flops, every bit out after exactly its chain's length

.. table:: route-3 against route-4 (ps unless stated)

   ===========================  ================  ================
   Figure                       route-3           route-4
   ===========================  ================  ================
   Synthesized cells            54,392            54,243
   Cells (no fillers)           66,763            66,526
   Cell area                    9,948 um2         9,935 um2
   Utilization with macros      57.8%             57.8%
   Hold cells, routed           3,115             3,167
   Setup, routed (flow)         +59.0             +45.6
   Hold, routed (flow)          +11.6             +13.0
   Setup at SS (sign-off)       +64.0             +51.8
   Hold at FF (sign-off)        +11.1             +12.5
   leaf_loop setup, SS / FF     +76.6 / +538.5    +45.6 / +526.3
   leaf_loop hold, SS / FF      +38.8 / +14.3     +39.9 / +15.8
   Router markers               0                 0
   ===========================  ================  ================

The worst setup paths at SS run in the decoder's leaf stage (from
``leaf_llr`` to ``leaf_rank`` and ``leaf_keep``), as in route-3, and the
hold counter lies in the ingress, far from them. The 12 ps lost against
route-3 is the placer's spread on a changed netlist.

The whole sign-off of route-4 (run full-r4, from the working tree at
commit 97e2648, 66 minutes) ended in SIGNOFF OPEN: 28 checks passed and
the only failure was ``mutants``, which stands in the pending list::

   PASS  drc          3 of 3 items passed, 2929 s
   PASS  ir           2 of 2 items passed, 3542 s
   PASS  gatesim      24 of 24 items passed, 3714 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN siaya_cot (not signed off): 28 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults

Its other figures were a clock-pin slew of 26.6 ps at TT, an IR drop of
0.95% (6.6 mV), 22.19 mW at the workload and 0 DRC markers. The layout
was replaced by that of route-5 (commit 6db0a27), whose whole sign-off is
the clean-checkout run clean-1.
