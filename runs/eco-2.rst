.. ===========================================================================
.. eco-2.rst : the ECO with the symbol register, on base-1
.. ===========================================================================

=====================================================================
Run eco-2: the tready fix and the symbol register in metal on base-1
=====================================================================

Run eco-2 is the second form of release 1.4's ECO on the base layout of
run base-1, built in the work tree by ``make eco`` from the patches and
scripts of commit 9804d95, and signed off with ``--record`` in the 900
MHz grade at that commit. It closes review row T4, the one early tlast
transfer that run eco-1 left: a reserved beat whose ``tuser[5:2]``
equals the next DMRS symbol's index, taken just before that symbol's
first beat, hid the symbol from the ready rule, because every beat taken
loaded ``dmrs_symbol``. The RTL patch now loads ``dmrs_symbol`` on DMRS
takes alone; DMRS search reads it only while a DMRS beat waits in the
outlet, where both forms hold the same value. The model's cycle-0 rule
and its unit test follow the register, and occasion S (three beats of
DMRS symbol 0, a reserved beat with field 1 two cycles later, one beat of
symbol 1, and the tlast beat) joins the ECO's ``close_occasions``, which
the patched generator wrote with 2,184 events, 107 records and 477,606
cycles. The listed-miss target of run miss-1 was removed.

``make eco`` rebuilt the patched copy, synthesized the patched RTL
(57,239 cells), ran the ECO script on base-1's final database, routed the
ECO's nets alone, spliced them into the base DEF, streamed the GDS and
compared the timing with the base, then proved the ECO's netlist equal to
the patched RTL. The base was not rebuilt.

.. image:: eco-2.png
   :width: 480px

The picture is the whole ECO layout; the changed nets lie in the west
slice and are not visible at this scale.

Spares used and connections
===========================

The ready rule's 20 gates were mapped first, onto the same spares as in
eco-1 (listed in eco-1.rst). The symbol register's 9 gates were then
mapped onto the spares left: a NAND2 that selects the new value on
``dmrs_take`` or reset, and for each bit a NAND2 and an OAI21 that form a
hold multiplexer in front of its D pin, since the register's clock gate
is shared with ``outlet_data[63:62]`` and still opens at every take.
Places are lower-left corners in um; the distance is Manhattan, centre to
centre, to the gate's load.

.. table:: Spares added by eco-2

   ========================  ========  =================  ========  ======================
   Spare                     Function  Place              To load   Output net
   ========================  ========  =================  ========  ======================
   spare_177_447_nand2_2     NAND2     (26.730, 48.600)   0.3       eco_symbol_take
   spare_177_447_nand2_1     NAND2     (26.406, 48.600)   24.0      eco_symbol_keep_n_0
   spare_157_809_oai21_1     OAI21     (45.522, 43.740)   34.8      eco_symbol_next_0
   spare_73_309_nand2_1      NAND2     (18.738, 20.790)   1.0       eco_symbol_keep_n_1
   spare_73_309_oai21_1      OAI21     (19.116, 21.330)   17.6      eco_symbol_next_1
   spare_196_188_nand2_1     NAND2     (12.312, 53.730)   20.5      eco_symbol_keep_n_2
   spare_117_188_oai21_1     OAI21     (11.988, 33.480)   2.9       eco_symbol_next_2
   spare_196_188_nand2_2     NAND2     (12.636, 53.730)   17.2      eco_symbol_keep_n_3
   spare_153_313_oai21_1     OAI21     (18.738, 42.660)   7.1       eco_symbol_next_3
   ========================  ========  =================  ========  ======================

The connections of these spares, as the ECO script printed them::

   spare_177_447_nand2_2/A  -> u_ingress._0910_ (!dmrs_take)  spare_177_447_nand2_2/B  -> net2437 (!rst)
   spare_177_447_nand2_1/A  -> eco_symbol_take                spare_177_447_nand2_1/B  -> u_ingress._0727_
   spare_157_809_oai21_1/A1 -> eco_symbol_take                spare_157_809_oai21_1/A2 -> u_ingress._0097_
   spare_157_809_oai21_1/B  -> eco_symbol_keep_n_0
   spare_73_309_nand2_1/A   -> eco_symbol_take                spare_73_309_nand2_1/B   -> u_ingress._0728_
   spare_73_309_oai21_1/A1  -> eco_symbol_take                spare_73_309_oai21_1/A2  -> u_ingress._0098_
   spare_73_309_oai21_1/B   -> eco_symbol_keep_n_1
   spare_196_188_nand2_1/A  -> eco_symbol_take                spare_196_188_nand2_1/B  -> u_ingress._0729_
   spare_117_188_oai21_1/A1 -> eco_symbol_take                spare_117_188_oai21_1/A2 -> u_ingress._0099_
   spare_117_188_oai21_1/B  -> eco_symbol_keep_n_2
   spare_196_188_nand2_2/A  -> eco_symbol_take                spare_196_188_nand2_2/B  -> u_ingress._0730_
   spare_153_313_oai21_1/A1 -> eco_symbol_take                spare_153_313_oai21_1/A2 -> u_ingress._0100_
   spare_153_313_oai21_1/B  -> eco_symbol_keep_n_3
   u_ingress.dmrs_symbol[0]$_SDFFE_PP0P_/D: u_ingress._0727_ -> eco_symbol_next_0
   u_ingress.dmrs_symbol[1]$_SDFFE_PP0P_/D: u_ingress._0728_ -> eco_symbol_next_1
   u_ingress.dmrs_symbol[2]$_SDFFE_PP0P_/D: u_ingress._0729_ -> eco_symbol_next_2
   u_ingress.dmrs_symbol[3]$_SDFFE_PP0P_/D: u_ingress._0730_ -> eco_symbol_next_3

The script finds ``!dmrs_take`` and ``!rst`` where ``dmrs_valid``'s next
state reads them: that state is an AOI21 of the outlet's free flag and
``!dmrs_take`` from an inverter, with ``rst`` from an inverter of the
reset tree, whose input (``net2437``) is the inverted reset. The old next
states ``_0727_`` to ``_0730_`` (the OAI22 gates that give ``rst ? 0 :
head.user[5:2]``) move from the D pins to the multiplexers, and each
register's ``QN`` gives its held value through the OAI21. The equivalence
checks prove the mapping; the script only stops when a gate it expects
has another function.

In the spare choice, the OAI21 of bit 0 joined the ``QN`` net of
``dmrs_symbol[0]`` at a DMRS search cell 35 um east of its register
rather than near the register, since a branch on a flip-flop's net counts
four times. The path through it keeps +114.5 ps at 1 GHz, so the choice
was kept.

Rerouted nets
=============

67 nets were routed again, with 65,651 nets held as special wiring: the
29 new ``eco_*`` nets, the 29 existing nets that gained or lost a pin
and the 9 tie nets of the used clusters. The router ended with 0
markers, in 5.7 s. The wire of these nets, summed from the DEF segments,
grew from 507 um on base-1 to 1,221 um (eco-1: 408 to 819 um); the
longest are ``eco_symbol_take`` (81 um, to eight gates), ``eco_buffers_busy``
(68 um) and ``u_ingress._0097_`` (67 um). Every other net's wiring, every
cell and the fill are the base's.

Timing against the base
=======================

``eco/timing.tcl`` timed the base and the ECO alike, on OpenROAD's
extraction of their DEFs, with the 1 GHz func constraints, and compared
every one of 125,528 endpoints; 20,133 moved by more than 0.5 ps and none
fails.

.. table:: The fix's paths and the largest moves (ps, flow's timing at 1 GHz)

   ==================================================  ==========  ==========  ==========
   Endpoint, scene                                     Base        ECO         Change
   ==================================================  ==========  ==========  ==========
   ``dmrs_symbol[0]`` D, setup at SS                   +320.8      +114.5      -206.3
   ``dmrs_symbol[3]`` D, setup at SS                   +318.9      +144.3      -174.6
   ``dmrs_symbol[1]`` D, setup at SS                   +327.5      +162.6      -164.9
   ``dmrs_symbol`` D, hold at FF (worst bit)           +18.9       +37.1       +18.2
   ``s_axis_tready`` register D, setup at SS           +303.4      +199.4      -104.0
   ``s_axis_tready`` register D, hold at FF            +55.2       +16.3       -38.9
   ``s_axis_tready`` port, setup at SS                 +302.1      +273.2      -28.8
   DMRS search ``stage_head`` D, setup at SS           +244.2      +205.9      -38.4
   Worst setup of the block, func at SS                +28.6       +28.5       -0.1
   Worst hold of the block, func at FF                 +7.4        +7.4        0
   ==================================================  ==========  ==========  ==========

The symbol register's worst setup path runs from ``dmrs_symbol[1]``
through DMRS search's symbol compare, ``dmrs_ready``, the take and the
new multiplexer. Its worst hold path is bit 2's own ``QN`` through the
OAI21 (+37.1 ps), and every bit gained hold margin, since the old next
state now passes two more gates. The ``dmrs_symbol`` outputs gained a branch each
to the multiplexers, which costs about 38 ps on DMRS search's
``stage_head`` endpoints, still at +205.9 ps or more.

Sign-off
========

The 900 MHz ECO configuration was signed off with ``--record`` in the work
tree at commit 9804d95, in 51 minutes. The verdict was SIGNOFF OPEN on the
mutants row alone, with the frozen check passing::

   PASS  frozen       8 of 8 items passed, 286 s
           note: layer/M1: frozen.except allows 65 changes
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  bench        15 of 15 items passed, 848 s
   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 2841 s
   OPEN  mutants      1 of 2 items passed, 3066 s
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF OPEN siaya_cot_eco (not signed off): 28 passed; open: mutants; not applicable:
       antenna, rebuilt, levels, faults, record

The 1 GHz ECO configuration was not signed off in the work tree; its
record is the release run's (clean-6.rst), which rebuilds this layout
from the same commit's descendants. The frozen exceptions list 65 of the
67 nets: ``u_ingress._0098_`` (``dmrs_symbol[1]``'s ``QN``) and
``u_ingress._0126_`` gained a pin with M1 untouched, and a first run of
the frozen check alone failed on ``_0098_``, since an exception that
matches no change fails.

``equiv`` compared the ECO's final netlist with the synthesis of the
patched RTL and ``rtl`` with the patched RTL; ``make eco``'s own check
said EQUIVALENT. The bench and the gate-level simulation ran the locked
testbench on the eleven locked cases and on ``close_occasions`` from the
patched copy (107 records), whose seven new occasions, S among them,
reported at exactly 48,000 cycles at RTL and on both netlists from four
starts. The mutant draw was the base's, with the same six survivors, and
17 of 20 control mutants were caught.

.. table:: Figures of eco-2 against base-1 and eco-1, 900 MHz

   ===============================  ================  ================  ================
   Figure                           base-1            eco-1             eco-2
   ===============================  ================  ================  ================
   Setup slack, func at SS          +139.6 ps         +139.5 ps         +139.5 ps
   Hold slack, func at FF           +7.4 ps           +7.4 ps           +7.4 ps
   Hold slack, func at SS           +23.6 ps          +23.6 ps          +23.6 ps
   Setup slack, shift at SS         +878.9 ps         +878.9 ps         +878.9 ps
   Port skew                        12.3 ps           12.7 ps           12.7 ps
   Clock-pin slew at TT             25.2 ps           25.2 ps           25.2 ps
   Static IR drop                   0.68% (4.8 mV)    0.68% (4.8 mV)    0.68% (4.8 mV)
   Power at the workload            15.42 mW          15.42 mW          15.42 mW
   Routed wire                      461,431 um        461,841 um        462,145 um
   Cell area                        10,195 um2        10,195 um2        10,195 um2
   Synthesized cells                57,187            57,589            57,230
   Workload cycles (bench)          421,164           421,172           421,172
   Report latency, workload         48,000            48,000            48,000
   Worst slew at SS                 192.6 ps          192.6 ps          287.2 ps
   ===============================  ================  ================  ================

The synthesized cells are those of the patched RTL, which the equivalence
checks compare with; the layout's cells are the base's. The worst slew of
the block is now ``eco_symbol_take``, a NAND2 spare driving eight gate
inputs over 81 um, at 287.2 ps against the 320 ps limit at SS; it passes,
but it is the block's tightest electrical margin.

The defect on the base
======================

The commands of ``make eco-defect`` (the base's configuration with the
ECO's case alone, the sign-off's bench and gate-level simulation) were
run by hand at four threads beside this sign-off, since the target's
thread count is in the synthesis signature, and took 14 minutes. Both
failed, as they must, with the same six late reports at RTL and on the
synthesized and final netlists: K, M, N, P and R as in run defect-1, and
S at 48,211 cycles::

   BENCH FAIL cycle 326983: record 65: report latency 48139 cycles from tlast 17 at cycle 278844, expected 48000
   BENCH FAIL cycle 330559: record 71: report latency 48118 cycles from tlast 18 at cycle 282441, expected 48000
   BENCH FAIL cycle 378854: record 77: report latency 48211 cycles from tlast 20 at cycle 330643, expected 48000
   BENCH FAIL cycle 382255: record 83: report latency 48211 cycles from tlast 21 at cycle 334044, expected 48000
   BENCH FAIL cycle 430462: record 95: report latency 48153 cycles from tlast 23 at cycle 382309, expected 48000
   BENCH FAIL cycle 478937: record 101: report latency 48211 cycles from tlast 24 at cycle 430726, expected 48000

Not run
=======

The own checks of the ECO layout (``make eco-checks``) and its hand-off
views were not run on this layout in the work tree; the release run
clean-6 runs them.
