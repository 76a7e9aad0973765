.. ===========================================================================
.. eco-1.rst : the metal-only ECO on base-1, both grades
.. ===========================================================================

=====================================================================
Run eco-1: the tready fix in metal on the base, both grades
=====================================================================

Run eco-1 is the ECO of release 1.4 on the base layout of run base-1,
built in the work tree by ``make eco`` from the patches and scripts of
commit 8d25461, and signed off with ``--record`` in both grades at commit
b10ff7f, whose ECO configurations differ from 8d25461's in the frozen
table alone, the 900 MHz configuration first. ``make eco`` applied the four patches to ``build/eco/src``,
regenerated ``close_occasions`` in the copy (2,178 events, 101 records),
synthesized the patched RTL (57,598 cells), ran the ECO script on base-1's
final database, routed the ECO's nets alone, spliced them into the base
DEF, streamed the GDS and compared the timing with the base endpoint by
endpoint; it then proved the ECO's netlist equal to the patched RTL. The
script, the routing and the splice took about 15 s, each timing run about
70 s.

.. image:: eco-1.png
   :width: 480px

The picture is the whole ECO layout; the 48 changed nets lie in the west
slice and are not visible at this scale.

Spares used and connections
===========================

The script found every net that the fix reads by query from register pins
and ports, and mapped the fix's 20 gates onto spares of 7 clusters near
the west slice and the buffer flags, each chosen for the least distance
to its input nets and its load, with a branch on a flip-flop's net
weighted four times. Places are lower-left corners in um; the distance is
Manhattan, centre to centre, to the gate's load.

.. table:: Spares used

   ========================  ========  =================  ========  ======================
   Spare                     Function  Place              To load   Output net
   ========================  ========  =================  ========  ======================
   spare_157_0_nand2_2       NAND2     (2.268, 42.930)    0.3       eco_port_offer_n
   spare_157_0_nor2_1        NOR2      (2.592, 42.930)    19.8      eco_port_offer
   spare_117_188_nand2_1     NAND2     (12.096, 32.670)   0.4       eco_port_dmrs_n
   spare_78_0_xor2_1         XOR2      (3.294, 22.410)    36.6      eco_symbol_same_0
   spare_153_313_xor2_1      XOR2      (19.170, 42.660)   1.0       eco_symbol_same_3
   spare_117_188_xor2_1      XOR2      (12.528, 32.940)   1.9       eco_symbol_differs_1
   spare_157_0_xor2_1        XOR2      (2.052, 44.550)    20.8      eco_symbol_differs_2
   spare_153_313_nand2_2     NAND2     (20.034, 42.390)   13.4      eco_symbol_differs_03
   spare_117_188_nor2_2      NOR2      (11.070, 32.670)   1.2       eco_symbol_same_12
   spare_177_447_nor2_1      NOR2      (26.946, 48.870)   30.9      eco_seen_same_03
   spare_117_188_aoi21_1     AOI21     (11.934, 32.940)   15.4      eco_port_seed
   spare_153_313_inverter_2  INV       (18.090, 42.390)   2.0       eco_user_7
   spare_153_313_nor2_2      NOR2      (18.360, 42.660)   0.7       eco_beat_waits
   spare_153_313_nor2_1      NOR2      (19.764, 42.660)   2.1       eco_beat_dmrs
   spare_153_313_aoi21_1     AOI21     (18.198, 42.120)   0.4       eco_seed_ahead_n
   spare_153_313_nand2_1     NAND2     (18.360, 41.850)   14.8      eco_stall
   spare_157_2051_nor2_2     NOR2      (111.672, 43.740)  66.2      eco_buffers_busy
   spare_157_809_nand2_1     NAND2     (45.738, 43.470)   44.1      eco_buffers_free
   spare_117_188_nand2_2     NAND2     (12.420, 32.670)   0.3       eco_ready_blocked
   spare_117_188_nor2_1      NOR2      (12.744, 32.670)   5.0       eco_ready_next
   ========================  ========  =================  ========  ======================

The inputs of each used spare left its cluster's tie net. The connections,
as the ECO script printed them::

   spare_157_0_nand2_2/A      -> net5916 (tvalid)       spare_157_0_nand2_2/B      -> net5914 (tuser[6])
   spare_157_0_nor2_1/A       -> eco_port_offer_n       spare_157_0_nor2_1/B       -> net5915 (tuser[7])
   spare_117_188_nand2_1/A    -> eco_port_offer         spare_117_188_nand2_1/B    -> net6000 (tready)
   spare_78_0_xor2_1/A        -> u_ingress._0097_       spare_78_0_xor2_1/B        -> net5910 (tuser[2])
   spare_153_313_xor2_1/A     -> u_ingress._0100_       spare_153_313_xor2_1/B     -> net5913 (tuser[5])
   spare_117_188_xor2_1/A     -> _2368_                 spare_117_188_xor2_1/B     -> net5911 (tuser[3])
   spare_157_0_xor2_1/A       -> _2369_                 spare_157_0_xor2_1/B       -> net5912 (tuser[4])
   spare_153_313_nand2_2/A    -> eco_symbol_same_0      spare_153_313_nand2_2/B    -> eco_symbol_same_3
   spare_117_188_nor2_2/A     -> eco_symbol_differs_1   spare_117_188_nor2_2/B     -> eco_symbol_differs_2
   spare_177_447_nor2_1/A     -> u_ingress._0133_       spare_177_447_nor2_1/B     -> eco_symbol_differs_03
   spare_117_188_aoi21_1/A1   -> eco_seen_same_03       spare_117_188_aoi21_1/A2   -> eco_symbol_same_12
   spare_117_188_aoi21_1/B    -> eco_port_dmrs_n
   spare_153_313_inverter_2/A -> u_ingress._0014_
   spare_153_313_nor2_2/A     -> u_ingress._0538_       spare_153_313_nor2_2/B     -> net6000 (tready)
   spare_153_313_nor2_1/A     -> u_ingress._0013_       spare_153_313_nor2_1/B     -> eco_user_7
   spare_153_313_aoi21_1/A1   -> eco_beat_waits         spare_153_313_aoi21_1/A2   -> eco_beat_dmrs
   spare_153_313_aoi21_1/B    -> eco_port_seed
   spare_153_313_nand2_1/A    -> u_ingress._0665_       spare_153_313_nand2_1/B    -> eco_seed_ahead_n
   spare_157_2051_nor2_2/A    -> u_ingress._0126_       spare_157_2051_nor2_2/B    -> u_ingress._0127_
   spare_157_809_nand2_1/A    -> u_ingress._0124_       spare_157_809_nand2_1/B    -> eco_buffers_busy
   spare_117_188_nand2_2/A    -> u_ingress._0952_       spare_117_188_nand2_2/B    -> eco_buffers_free
   spare_117_188_nor2_1/A     -> eco_ready_blocked      spare_117_188_nor2_1/B     -> eco_stall
   u_ingress.s_axis_tready$_SDFF_PP0_/D: u_ingress._0952_ -> eco_ready_next

The nets read are: the old next state at the register's D pin
(``_0952_``), the true ``s_axis_tready`` at the port buffer (``net6000``),
the west pins behind their input buffers (``net5910`` to ``net5916``),
the ``QN`` of ``buf_busy[0]``, ``buf_busy[1]``, ``occ_open``,
``occ_dmrs_seen``, ``dmrs_symbol[0]``, ``dmrs_symbol[3]``,
``west_user_q[6]`` and ``west_user_q[7]``, the true ``dmrs_symbol[1]``
and ``[2]`` behind their one inverter (``_2368_``, ``_2369_``), the OR of
``west_valid_q`` and ``west_ready_q`` inverted (``_0538_``) and the
outlet's free flag (``_0665_``). The flip-flops have ``QN`` alone, so the
gate table uses the polarity that exists.

Rerouted nets
=============

48 nets were routed again, with 65,661 nets held as special wiring: the 20
new ``eco_*`` nets, the 21 existing nets that gained or lost a pin, and
the 7 tie nets of the used clusters. The router left 0 markers and 0 open
pins, in 6.7 s. Their wire grew from 408 to 819 um; the longest new nets
are ``eco_buffers_busy`` (68 um, from the buffer flags at x = 112 um),
``eco_buffers_free`` (45 um) and ``eco_symbol_same_0`` (36 um). Every
other net's wiring, every cell and the fill are the base's byte for byte;
the DEF's components, pins and special nets are identical.

Timing against the base
=======================

``eco/timing.tcl`` timed the base and the ECO alike, on OpenROAD's
extraction of their DEFs, in both modes at SS and FF (the 1 GHz func
constraints, the flow's own), and compared every one of 125,528
endpoints. 15,875 moved by more than 0.5 ps; none fails. The fix's own
paths and the largest moves:

.. table:: The fix's paths and the largest moves (ps, flow's timing at 1 GHz)

   ==================================================  ==========  ==========  ==========
   Endpoint, scene                                     Base        ECO         Change
   ==================================================  ==========  ==========  ==========
   ``s_axis_tready`` register D, setup at SS           +303.4      +202.9      -100.5
   ``s_axis_tready`` register D, hold at FF            +55.2       +16.4       -38.7
   ``s_axis_tready`` port, setup at SS                 +302.1      +268.1      -34.0
   ``u_ingress.clockgate$_13`` enable, setup at SS     +226.6      +201.0      -25.6
   ``buf_busy[0]`` D, setup at SS                      +304.8      +283.4      -21.4
   ``west_user_q[5]`` D, setup at SS                   +282.8      +263.6      -19.2
   Worst setup of the block, func at SS                +28.6       +28.4       -0.2
   Worst hold of the block, func at FF                 +7.4        +7.4        0
   ==================================================  ==========  ==========  ==========

The fix's worst setup path starts at ``s_axis_tuser[2]`` (the symbol
compare) and its worst hold path at ``s_axis_tuser[7]``. The ``dmrs_symbol``
flip-flops' outputs gained branches of 12 to 23 um to the compare, which
costs about 10 ps on some 120 DMRS search endpoints. Most of the other
moves are below 2 ps, from coupling of the new wires. No slew or
capacitance limit is broken in either run.

Sign-off
========

Both verdicts were SIGNOFF OPEN on the mutants row alone, with the frozen
check passing::

   PASS  frozen       8 of 8 items passed, 324 s
           note: layer/M1: frozen.except allows 47 changes
   PASS  equiv        6 of 6 items passed, 885 s
   PASS  rtl          7 of 7 items passed, 1204 s
   PASS  bench        15 of 15 items passed, 1347 s
   PASS  gatesim      24 of 24 items passed, 3254 s
   OPEN  mutants      1 of 2 items passed, 3516 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF OPEN siaya_cot_eco (not signed off): 28 passed; open: mutants; not applicable:
       antenna, rebuilt, levels, faults, record

::

   PASS  frozen       8 of 8 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 522 s
   PASS  rtl          7 of 7 items passed, 825 s
   PASS  bench        15 of 15 items passed, 900 s
   PASS  gatesim      24 of 24 items passed, 2821 s
   OPEN  mutants      1 of 2 items passed, 3009 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF OPEN siaya_cot_1ghz_eco (not signed off): 28 passed; open: mutants; not applicable:
       antenna, rebuilt, levels, faults, record

The two runs took 59 and 50 minutes. ``runs/signoff.csv`` holds their
figures beside base-1's.

The frozen check compared the ECO's DEF with base-1's: the same cells in
the same places, fill included, the same clock tree, ports, pins, pin
order and outline, and M1 unchanged but for the 47 ECO nets that it
excepts (``u_ingress._0126_`` gained a pin without a change on M1 and is
not excepted, since an exception that matches no change fails). Its
figures are 0 cells added, removed, resized and moved, and 48 nets
rerouted, the ECO's goals. A first run of the 900 MHz configuration was
stopped after 10 minutes, when its frozen check failed on that exception;
the check passed alone on the corrected table before both whole runs.

``equiv`` compared the ECO's final netlist with the synthesis of the
patched RTL, and ``rtl`` with the patched RTL; the project's own
equivalence check said EQUIVALENT too, and NOT-EQUIVALENT on a mapping
with two inputs of the compare swapped. The bench and the gate-level
simulation ran the locked testbench on the eleven locked cases and on
``close_occasions`` from the patched copy, whose six new occasions
reported at exactly 48,000 cycles at RTL and on both netlists from four
starts (run defect-1 gives the base's). The draw over all modules
from the patched RTL is the base's, with the same six survivors. The
control draw moved by one mutant: the reset value of the decoder's
``fetch_root``, which base-1 left undecided, is not drawn, and 17 of 20
were caught.

.. table:: Figures of eco-1 against base-1

   ===============================  ================  ================  ================  ================
   Figure                           base-1,           eco-1,            base-1,           eco-1,
                                    900 MHz           900 MHz           1 GHz             1 GHz
   ===============================  ================  ================  ================  ================
   Setup slack, func at SS          +139.6 ps         +139.5 ps         +28.6 ps          +28.5 ps
   Hold slack, func at FF           +7.4 ps           +7.4 ps           +7.4 ps           +7.4 ps
   Hold slack, func at SS           +23.6 ps          +23.6 ps          +23.6 ps          +23.6 ps
   Setup slack, shift at SS         +878.9 ps         +878.9 ps         +878.9 ps         +878.9 ps
   Port skew                        12.3 ps           12.7 ps           12.3 ps           12.7 ps
   Clock-pin slew at TT             25.2 ps           25.2 ps           25.2 ps           25.2 ps
   Static IR drop                   0.68% (4.8 mV)    0.68% (4.8 mV)    0.76% (5.3 mV)    0.76% (5.3 mV)
   Power at the workload            15.42 mW          15.42 mW          16.99 mW          16.99 mW
   Routed wire                      461,431 um        461,841 um        the same          the same
   Cell area                        10,195 um2        10,195 um2        the same          the same
   Workload cycles (bench)          421,164           421,172           421,164           421,172
   Report latency, workload         48,000            48,000            48,000            48,000
   ===============================  ================  ================  ================  ================

The workload run ends 8 cycles later, since the ready rule costs 2
cycles at the start of each DMRS symbol, and its reports still leave at
exactly 48,000 cycles after their tlast handshakes. The port skew grew by 0.4 ps, since the ``s_axis_tready``
port path gained the fix's load on its net; every timing figure of the
base stays within its limit.

Own checks and views
====================

``make eco-checks`` ran the own checks on the ECO layout with the patched
RTL: reset to known values at RTL and on the patched netlist, the scan
chains traced and shifted through (8 chains of 1,426 to 1,427), the leaf
loop at SS and FF in both grades, utilization 59.4%, SLVT 7.3% and 918
hold cells; all passed. The spare check is left out there, since the ECO
used 20 of the spares. ``make eco-handoff`` and ``make eco-handoff-check``
built and checked the views of the ECO layout in the work tree (run
name eco-1): its LEF is byte for byte base-1's and release 1.3's, and every
Liberty view agrees with the layout's port timing within 0.76 ps.

Not run
=======

The release run (a fresh clone that rebuilds base and ECO and signs off
all four configurations) was not made. The case table hunk of the ECO's
case patch (commit d0ecb94) came after these runs and changes only the
copy's case document. ``make drc-unjudged`` was not run on the ECO
layout. Both were made afterwards: ``make eco-drc-unjudged`` passed on this
layout (drc.rst), and the release run clean-5 rebuilt it byte for byte
and signed it off again (clean-5.rst).
