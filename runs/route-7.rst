.. ===========================================================================
.. route-7.rst : first whole sign-off of release 1.2
.. ===========================================================================

=======================================================
Run route-7: SRAM gates and tree-ordered scan, signed off
=======================================================

Run route-7 built the gated RTL (commit 3a68fa2) with the tree stage of
commit e2ac850, from synthesis to the GDS in the work tree on eight
threads, and ran ``make signoff``: the whole sign-off with ``--record``
and the project's own checks, in 55 minutes, exit 0. Its global route is
the last row of the table in gates.rst. Power and the timing groups had
been run alone on the same layout first (runs so-power and so-timing),
with the same figures.

Sign-off
========

The verdict was SIGNOFF OPEN: 26 checks passed, six had nothing to judge
or wrote the record, and two failed on their pending rows::

   PASS  slack        42 of 42 items passed, 360 s
   PASS  clocks       10 of 10 items passed, 1775 s
   PASS  power        3 of 3 items passed, 2328 s
   PASS  ir           2 of 2 items passed, 2557 s
   PASS  gatesim      24 of 24 items passed, 3016 s
   OPEN  mutants      1 of 2 items passed, 3255 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   OPEN  goals        10 of 11 items passed, 0 s
           fail power_mw: 15.16 (at most 11)
   SIGNOFF OPEN siaya_cot (not signed off): 26 passed; open: mutants, goals; not applicable:
       frozen, antenna, rebuilt, levels, faults, record

The six survivors over all modules and the three of the control draw
(17 of 20) are those of route-6, all listed in the testbench cases
document. The gating changes none of their reasons.

.. table:: Figures of route-7 against clean-2 (release 1.1)

   ===============================  ================  ================
   Figure                           clean-2           route-7
   ===============================  ================  ================
   Setup slack, func at SS          +31.5 ps          +57.6 ps
   Hold slack, func at FF           +12.5 ps          +7.7 ps
   leaf_loop setup, SS / FF         +58.8 / +530.2    +62.0 / +525.1
   leaf_loop hold, SS / FF          +41.5 / +15.4     +33.4 / +11.2
   Clock-pin slew at TT             28.2 ps           24.4 ps
   Port skew                        9.4 ps            22.1 ps
   Static IR drop                   1.00% (7.0 mV)    0.94% (6.6 mV)
   Power at the workload            22.32 mW          15.16 mW
   Macro group                      19.35 mW          12.36 mW
   Clock group                      2.30 mW           2.15 mW
   Hold cells (own check)           3,228             844
   Placed cells                     65,821            63,620
   Cell area (sign-off)             10,230 um2        10,026 um2
   Utilization                      59.5%             58.7%
   Wire length                      470,172 um        468,640 um
   ===============================  ================  ================

The worst setup path is still the carry chain of DMRS search,
``u_config.energy_threshold[0]`` to ``u_dmrs_search.u_energy.remainder``.
The new tree hurts it: in the flow's final report its capture clock
arrives 75.0 ps before its launch clock at SS (63.2 ps after reconvergence
credit), against 49.4 ps (38.7 ps) in release 1.1. Its data path is 45 ps
shorter in this netlist, so its slack rose from +27.6 to +53.6 ps in that
report.

Clock slew of the SRAM gates
============================

The macro clocks lead their leaves by 50 to 72 ps at the fast corner, but
read on the extraction, several gates reach their branch over long wires.

.. table:: Slew at the SRAM clock pins, slow corner (route-7 extraction)

   ============================================  ==============
   Pins                                          Slew
   ============================================  ==============
   Clock pins of the nine gates                  22.3 to 98.7 ps
   Clock pins of the two soft-bit buffers, map,  62.6 to 63.5 ps
   SFC table (one pin each)
   rclk and wclk of the five LLR banks           120.3 to 122.0 ps
   ============================================  ==============

No limit covers these pins: the sign-off's 60 ps at TT covers the
registers' clock pins, and the SDC sets no clock-path transition. They
were mended in the next run anyway (gates.rst, gates-6; route-8).

Own checks
==========

Reset with unknowns on the RTL and the netlist, scan shift through all
eight chains, the database checks (leaf loop at three corners,
utilization, SLVT share 4.0%, 844 hold cells against 1,000) and every
spoiled twin passed. The layout picture is route-7.png.
