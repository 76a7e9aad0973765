.. ===========================================================================
.. grade.rst : release 1.2 at 1 GHz, and the first layout closed there
.. ===========================================================================

=====================================================
Runs grade-0 and grade-1: the 1 GHz grade measured
=====================================================

Run grade-0 timed release 1.2's final layout (route-8, unchanged) with
the release 1.3 constraints: ``make signoff-timing``'s checks (slack,
clocks) of both grades' configurations, and ``scripts/grade_paths.tcl`` on
the sign-off's database and SPEF for the classes. Run grade-1 was the
first step of the plan of the block specification, section 14.3: the
whole flow, synthesis included, with the 1 GHz func constraints, on eight
threads in a folder of its own, then the sign-off's slack, clocks,
electrical, power and drop checks of both grades and the own checks.

Release 1.2 under the new constraints
=====================================

At 900 MHz the 35% macro derate changed no worst figure of route-8: setup
+42.0 ps at SS and hold +7.7 ps at FF. The worst SRAM read kept 519.1 ps
at SS. At 1 GHz setup failed::

   FAIL  slack        41 of 42 items passed, 224 s
           fail setup/func/SS: -0.069035 ns (at least 0), u_config.energy_threshold[0]$_SDFFE_PP0P_/QN
           to u_dmrs_search.u_energy.remainder[30]$_SDFFE_PP0P_/D; 608 of 24975 endpoints miss, by 13.71 ns in all

.. table:: Setup at SS by class, route-8 (run grade-0, ps)

   ==================  ========  =========  =========  ========  ========  ======  ======
   Class               1 GHz                900 MHz    Worst path clocks (ps)
   ------------------  -------------------  ---------  ----------------------------------
   \                   Failing   Worst      Worst      Launch    Capture   Skew    Credit
   ==================  ========  =========  =========  ========  ========  ======  ======
   Leaf loop           103       -61.8      +49.2      320.9     263.6     -57.3   32.6
   SRAM reads          0         +408.1     +519.1     220.7     279.6     +58.9   11.9
   SRAM writes         254       -66.1      +44.9      319.9     184.9     -135.0  11.9
   DMRS carry chain    8         -69.0      +42.0      321.5     274.3     -47.2   11.9
   ``m_axis_tready``   0         +13.7      +124.7     320.8     223.1     -97.7   0.0
   Other ports         0         +116.5     +227.5     320.8     269.4     -51.4   0.0
   Gate enables        0         +115.0     +226.0     316.7     224.9     -91.8   31.0
   Rest                243       -67.2      +43.8      329.9     271.5     -58.4   46.1
   ==================  ========  =========  =========  ========  ========  ======  ======

The launch of a port path is its budget's reference, the mean clock
arrival. The SRAM writes' capture at 185 ps against a launch at 320 ps is
the lead of the SRAM gates at SS (block specification, section 5.1). The
other classes miss by about the 111 ps that the faster clock takes from
release 1.2's margins.

First layout at 1 GHz
=====================

The flow closed both grades at the first try. Synthesis counted 58,155
cells (57,204 in release 1.2), the global route ended with 6 overflowing
gcell edges (7 in route-8), and the detailed route with no marker. The flow's reports::

   scene         setup wns    setup tns  failing   hold wns     hold tns  failing
   func_slow          31.6          0.0        0       21.2          0.0        0
   func_fast         234.5          0.0        0        8.1          0.0        0

The sign-off of the same layout::

   siaya_cot       PASS  slack  42 of 42 items passed   setup_slack_ns=0.14924 hold_slack_ns=0.007942
   siaya_cot_1ghz  PASS  slack  42 of 42 items passed   setup_slack_ns=0.03824 hold_slack_ns=0.007942
   siaya_cot       PASS  power, ir                      power_mw=15.309, ir_drop_pct=0.701
   siaya_cot_1ghz  PASS  power, ir                      power_mw=16.867, ir_drop_pct=0.778

.. table:: Setup at SS by class at 1 GHz, grade-1 against grade-0 (ps)

   ==================  ===========  ===========
   Class               grade-0      grade-1
   ==================  ===========  ===========
   Leaf loop           -61.8        +64.6
   SRAM reads          +408.1       +432.9
   SRAM writes         -66.1        +49.2
   DMRS carry chain    -69.0        +42.2
   ``m_axis_tready``   +13.7        +77.6
   Other ports         +116.5       +148.0
   Gate enables        +115.0       +129.1
   Rest                -67.2        +38.2
   ==================  ===========  ===========

Repair closed every class by sizing and Vt: SLVT cells rose from 2,888 to
4,429 (4.5% to 6.8%), cell area by 123 um2 in the flow's count (10,119 to
10,242 um2), and hold cells fell from 783 to 744. No useful skew, bound,
change of the SRAM gates' lead or RTL change was needed (steps 3 to 5 of
the plan). At 900 MHz power rose by 0.11 mW over route-8 (15.20 to 15.31
mW: clock 2.18 to 2.26 mW, combinational 0.18 to 0.21 mW, leakage 1.25 to
1.28 mW). The own checks passed at every corner in modes func, func-1ghz
and shift: leaf loop at 1 GHz +52.3 ps setup at SS, +11.0 ps hold at FF.
The hand-off views, the 1 GHz ones included, passed their check on this
layout (largest gap 0.71 ps).

Run route-9 was this layout rebuilt in the work tree from the commits
that set the flow to the 1 GHz constraints; its DEF was grade-1's byte
for byte. Its whole sign-off was stopped after 17 minutes (every check
that had ended had passed), because the review of the plan found that the
layout broke the 900 MHz grade's bound on routed wire (review row V1).

Routed wire
===========

Grade-1 routed 487,074 um against the bound of 484,277 um (the sign-off's
routing check, run by the review). Against route-8 (466,043 um) 18,676
um of the 21,031 um added lay on M5 to M7. The wire grew before routing:

.. table:: Wire by stage, route-8 against grade-1 (um)

   =================================  ==========  ==========
   Figure                             route-8     grade-1
   =================================  ==========  ==========
   Placement, legalized HPWL          384,398     395,337
   After the tree and repair, HPWL    403,026     421,217
   Global route                       610,594     633,881
   Detailed route, M2 to M7           466,040     487,074
   =================================  ==========  ==========

Routed wire stayed at 1.157 times the HPWL after the tree in both, so
layer choice added nothing. The netlist synthesized for 1 GHz (951 more
cells) placed longer, and the tree stage's repair at 1 GHz added more.
The trials below were judged at global route, each from the stage that
it changed, on eight threads:

.. table:: Trials against the wire bound (um, setup in ps at SS at 1 GHz in the flow's estimate)

   ========  ============================================  ==========  ==========  ==========  =======
   Run       Change                                        HPWL,       HPWL,       Global      Setup
                                                           placed      tree        route
   ========  ============================================  ==========  ==========  ==========  =======
   grade-1   as above                                      395,337     421,217     633,881     +22.6
   grade-2   repair margins 0 ps at the tree and global    395,337     412,821     619,373     +24.3
             route
   grade-3   synthesis for 900 MHz                         384,698     393,471     596,032     +21.4
   route-10  synthesis for 900 MHz, macro setup checks     399,831     425,482     632,279     +31.9
             derated (commit c29a134)
   grade-4   route-10, placed to the 900 MHz constraints   394,688     417,742     624,629     +25.9
   grade-5   route-10, placement density 0.66              386,202     395,766     597,379     +28.2
   ========  ============================================  ==========  ==========  ==========  =======

Grade-3 routed 458,468 um, but route-10, from a netlist that differed only
by the setup derate of the macros (57,196 against 57,180 cells), placed
4% longer and routed 486,402 um in the router's count: synthesis for the
primary grade helped, but the placement varied by as much between nearly
equal netlists. The placer's target density of 0.62 left room that the
1 GHz repair spread into. At 0.66 (grade-5) the same netlist placed 3.4%
shorter and routed globally 5.5% shorter, with one overflowing gcell edge
as at 0.62. Grade-5 became run route-11.
