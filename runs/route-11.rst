.. ===========================================================================
.. route-11.rst : whole sign-off of both grades in the work tree
.. ===========================================================================

===================================================
Run route-11: release 1.3 signed off in place
===================================================

Run route-11 is the layout of grade-5 (runs record grade) rebuilt in the
work tree at commit 41b2ddf, synthesis mapping for the 900 MHz grade and
placement at a density of 0.66, with every repair at 1 GHz. ``make
signoff`` ran the whole sign-off of the 900 MHz grade and then of the
1 GHz grade, each with ``--record``, and then the project's own checks of
both grades, with exit 0.

Sign-off
========

Both verdicts were SIGNOFF OPEN on the mutants row alone::

   PASS  slack        42 of 42 items passed, 360 s
   PASS  power        3 of 3 items passed, 1056 s
   PASS  clocks       10 of 10 items passed, 1460 s
   PASS  ir           2 of 2 items passed, 1519 s
   PASS  gatesim      24 of 24 items passed, 2770 s
   OPEN  mutants      1 of 2 items passed, 2953 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF OPEN siaya_cot (not signed off): 27 passed; open: mutants; not applicable: frozen,
       antenna, rebuilt, levels, faults, record

   PASS  slack        42 of 42 items passed, 462 s
   PASS  clocks       10 of 10 items passed, 1611 s
   PASS  power        3 of 3 items passed, 1612 s
   PASS  ir           2 of 2 items passed, 1891 s
   PASS  gatesim      24 of 24 items passed, 2726 s
   OPEN  mutants      1 of 2 items passed, 2954 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF OPEN siaya_cot_1ghz (not signed off): 27 passed; open: mutants; not applicable:
       frozen, antenna, rebuilt, levels, faults, record

The mutants drawn are those of route-8 and clean-3 in the primary grade
(survivors 3, 8, 16, 27, 30 and 32; the control draw caught 17 of 20).
``runs/signoff.csv`` is this run's record of both grades.

.. table:: Figures of route-11 against route-8 (release 1.2)

   ===============================  ================  ================  ================
   Figure                           route-8           route-11, 900     route-11, 1 GHz
                                                      MHz
   ===============================  ================  ================  ================
   Setup slack, func at SS          +42.0 ps          +140.6 ps         +29.6 ps
   Hold slack, func at FF           +7.7 ps           +8.2 ps           +8.2 ps
   leaf_loop setup, SS / FF         +41.7 / +518.7    +156.3 / +565.3   +45.3 / +454.3
   leaf_loop hold, SS / FF          +32.9 / +11.1     +29.3 / +9.7      +29.3 / +9.7
   Clock-pin slew at TT             24.8 ps           23.2 ps           23.2 ps
   Port skew                        9.6 ps            12.7 ps           12.7 ps
   Static IR drop                   0.94% (6.6 mV)    0.63% (4.4 mV)    0.70% (4.9 mV)
   Power at the workload            15.20 mW          15.44 mW          17.01 mW
   Above the macro figures          4.70 mW           4.94 mW           5.34 mW
   Hold cells (own check)           783               609               609
   SLVT cells (own check)           4.5%              8.4%              8.4%
   Cell area (sign-off)             10,011 um2        10,064 um2        10,064 um2
   Wire length                      466,040 um        459,541 um        459,541 um
   Synthesized cells                57,195            57,187            57,187
   ===============================  ================  ================  ================

Setup at SS and hold at FF by class (``make grade-paths``) are below, in
ps of the worst path.

.. table:: Worst slack by class (route-11, ps; skew on the 1 GHz setup path)

   ===================  ==========  ==========  ==========  ==========
   Class                Setup, SS   Setup, SS   Skew        Hold, FF
                        900 MHz     1 GHz                   (both)
   ===================  ==========  ==========  ==========  ==========
   Leaf loop            +156.4      +45.4       -67.9       +9.7
   SRAM reads           +530.5      +419.5      39.2        +75.1
   SRAM writes          +165.1      +54.1       -136.2      +28.6
   DMRS carry chain     +155.6      +44.6       -64.0       +10.5
   ``m_axis_tready``    +140.6      +29.6       -50.9       +41.6
   Other ports          +215.7      +104.7      -45.6       +32.3
   Gate enables         +202.9      +91.9       -97.3       +45.5
   Rest                 +150.5      +39.5       -50.7       +8.2
   ===================  ==========  ==========  ==========  ==========

At 1 GHz the worst path is ``m_axis_tready`` into the east slice's clock
gate enable (+29.6 ps), whose gate is clocked 50.9 ps before the mean
arrival that the budget counts from. The SRAM writes carry 136 ps of the
SRAM gates' lead at SS, and their setup now takes the macros' setup time
derated to 67.5 ps. The worst hold at FF is +8.2 ps on a scan hop in the
decoder; the macro inputs keep +28.6 ps.

The flow's final report gave +27.9 ps of setup at SS at 1 GHz and +8.2
ps of hold at FF, against the sign-off's +29.6 and +8.2 ps (runs record
correlation).

The own checks passed in both grades: the leaf loop at SS, TT and FF in
modes func, func-1ghz and shift, the clock tree and slew, utilization
58.8%, 5,344 SLVT cells of 63,674 (8.4%), 609 hold cells, the four-state
reset and the scan shift through every chain, each beside its spoiled
copy, which failed.

