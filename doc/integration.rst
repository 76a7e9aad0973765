.. ===========================================================================
.. integration.rst : datasheet of the hardened block for the modem top
.. ===========================================================================

===============================
Siaya-COT integration datasheet
===============================

Siaya-COT is delivered as a hard block of 180.954 x 130.14 um on ASAP7,
with one clock (``clk_core``), one asynchronous reset and eight scan
chains. The modem places two instances, one per unlicensed carrier. The
block is sold in two speed grades from one layout: the same GDS,
abstract, netlist and parasitics serve ``clk_core`` at 900 MHz (the
primary grade) and at 1 GHz. The layout is built from the RTL of the
block specification, which holds the early-tlast rule of release 1.4 in
its logic.

Every figure below names the run that gave it. Run base-2 is the current
layout, built from commit 1276441 (the RTL with the map-engine and reset
mends), and run clean-4 is the release run of release 1.3. Release 1.1
placed every signal pin at a fixed position, and the floorplan keeps
those positions, so the abstract's outline and pins do not follow the
RTL. ``make handoff-check`` holds the pin order of release 1.1. The
ports, their budgets and their function are as in release 1.1, except
the west handshakes (section West stream) and the ready outputs in reset
(section Reset).

A second product, Siaya-COT L2, the block at list size 2 on a die of its
own, is described in section Siaya-COT L2. Every other section gives
Siaya-COT.

.. table:: Speed grades

   =========  ===========  ===================================  ======================
   Grade      clk_core     Views of mode func                   Views of mode shift
   =========  ===========  ===================================  ======================
   900 MHz    1,111 ps     siaya_cot_func_ss,                   siaya_cot_shift_ss,
                           siaya_cot_func_ff                    siaya_cot_shift_ff
   1 GHz      1,000 ps     siaya_cot_func_1ghz_ss,              The same
                           siaya_cot_func_1ghz_ff
   =========  ===========  ===================================  ======================

A top that runs ``clk_core`` at 1 GHz must use the 1 GHz views of mode
func, whose SDC sets the 1,000 ps period. The port budgets, uncertainty
and derates are the same in both grades, so the two grades' func views
differ only in the period and in the one-period bounds on the scan and
reset ports. The shift views (100 MHz) serve both.

The views are built by ``make handoff`` from the final layout into
``handoff/`` under the flow folder, with a manifest that gives each
file's size and SHA-256, the commit and the run name (``RUN_NAME``).
``make handoff-check`` reads them back and compares them with the layout.
The clock and pin figures of this datasheet are printed by ``make
handoff-figures``.

Views
=====

.. table:: Hand-off views

   ==========================  ==================================================
   File                        Contents
   ==========================  ==================================================
   siaya_cot.gds               Layout, streamed from the final DEF
   siaya_cot.lef               Abstract: outline, pins, supply straps, obstructions
   siaya_cot.v                 Final netlist, without taps and fillers
   siaya_cot_ss.spef           Parasitics of the final layout at SS
   siaya_cot_ff.spef           Parasitics of the final layout at FF
   siaya_cot_MODE_CORNER.lib   Liberty model, modes func, func_1ghz and shift, SS and FF
   siaya_cot_MODE_CORNER.sdc   Constraints of the mode, port budgets as delays
   MANIFEST                    Size, SHA-256, commit and run of every file
   ==========================  ==================================================

The SRAM macros are black boxes in the GDS, because the kit's fakeram
views have no layout. Their cells are present and empty.

Each Liberty view was written with one corner loaded, from the SDC of its
mode without its driving cells. Its setup and hold arcs include the
block's own derates (5% on cells and nets, 35% on the SRAMs). Its
clock-to-output arcs do not, so the top must derate the block's cell as
it derates its own cells (5%). The func views carry the scan ports too,
but the SDC bounds those with ``set_max_delay -ignore_clock_latency``,
which a model cannot reproduce: the model's arcs hold the clock latency.
The same holds for ``rst_core_n`` in both modes and for the functional
ports in mode shift.

The SDC files stand alone: they source no file, and each port budget of
the mode is written as a delay against the clock edge at ``clk_core``.
The budgets count from the mean clock arrival at the registers, which
differs between the corners, so there is one SDC for each mode and
corner. The SDC of mode shift leaves ``scan_en`` free, with the 2,000 ps
budget of the scan ports, so that the shift, the fall of ``scan_en`` and
the capture after it are timed.

Placement
=========

The block is placed as a macro with a lower-left origin. R0 and MX keep
the west stream on the west edge and the east stream on the east edge.
MX moves ``clk_core`` and ``rst_core_n`` to the south edge and the scan
ports to the north edge. MY and R180 swap the streams' edges and are not
recommended.

.. table:: Placement rules

   ==================  ========================================================
   Rule                Value
   ==================  ========================================================
   Outline             180.954 x 130.14 um
   Orientations        R0 or MX
   Origin x            A multiple of 0.048 um, so that the M5 pins lie on tracks
   Origin y, R0        A multiple of 0.048 um, so that the M4 pins lie on tracks
   Origin y, MX        0.012 um above a multiple of 0.048 um
   Keep-out            No top cell inside the outline
   ==================  ========================================================

The track grids assumed are those of the kit's M4 and M5 (pitch 0.048 um,
offset 0.012 um from the top's origin).

Pins
====

The west and east signal pins are placed by the floorplan stage at fixed
positions, in four groups, and do not move when the block is rebuilt.
Each group is contiguous on M4 at a pitch of 0.192 um (four M4 tracks),
with its ports in dictionary order of their names from south to north in
R0: every bus runs from bit 0 upward, followed by its single-bit ports
in the order of their names. In MX the order runs from north to south.
Positions are pin centres from the block's origin in R0. The floorplan
check of every build holds each pin's edge, layer, order, pitch and
position. The derivation of the spans is in the block specification,
section 10.1.

.. table:: Signal pin groups

   ==========  =====  =====  ====  ==================  =====================================================
   Group       Edge   Layer  Pins  y span (um)         Order, south to north
   ==========  =====  =====  ====  ==================  =====================================================
   s_axis_*    west   M4     75    27.276 to 41.484    tdata[0] to tdata[63], tlast, tready, tuser[0] to
                                                       tuser[7], tvalid
   tim_*       west   M4     7     41.676 to 42.828    tim_slot_num[0] to [4], tim_slot_stb, tim_sym_stb
   drs_*       west   M4     34    43.932 to 50.268    drs_tdata[0] to drs_tdata[31], drs_tready, drs_tvalid
   m_axis_*    east   M4     67    49.116 to 61.788    tdata[0] to tdata[63], tlast, tready, tvalid
   ==========  =====  =====  ====  ==================  =====================================================

Pin k of a group (k from 0, in the order above) lies at the first y plus
0.192 k um; ``s_axis_tvalid``, for example, at 41.484 um and
``m_axis_tready`` at 61.596 um.

Every signal pin is a 0.024 um wide shape on the block's edge. Delays are
given against the clock edge at ``clk_core`` in the views of run base-2,
for mode func at SS, and in parentheses at FF. They are the same in both
grades.
The budgets behind them are 430 ps for the west stream and the DRS report
and 555 ps for the strobes and the east stream, counted from the mean
clock arrival at the registers.

.. table:: Pins (run base-2)

   ===================  =====  =====  ===================  ================================================
   Pins                 Side   Layer  Position (um)        Delay in the SDC (ps), SS (FF)
   ===================  =====  =====  ===================  ================================================
   clk_core             north  M5     x 89.964             Clock
   rst_core_n           north  M5     x 90.972             Asynchronous, see Reset
   s_axis_tdata[63:0]   west   M4     y 27.276 to 39.372   Input max 756.14 (619.28), min 273.40 (161.00)
   s_axis_tlast         west   M4     y 39.564             As s_axis_tdata
   s_axis_tready        west   M4     y 39.756             Output max 156.60 (269.00), min -326.14 (-189.28)
   s_axis_tuser[7:0]    west   M4     y 39.948 to 41.292   As s_axis_tdata
   s_axis_tvalid        west   M4     y 41.484             As s_axis_tdata
   tim_slot_num[4:0]    west   M4     y 41.676 to 42.444   Input max 881.14 (744.28), min as s_axis_tdata
   tim_slot_stb         west   M4     y 42.636             As tim_slot_num
   tim_sym_stb          west   M4     y 42.828             As tim_slot_num
   drs_tdata[31:0]      west   M4     y 43.932 to 49.884   As s_axis_tdata
   drs_tready           west   M4     y 50.076             As s_axis_tready
   drs_tvalid           west   M4     y 50.268             As s_axis_tdata
   m_axis_tdata[63:0]   east   M4     y 49.116 to 61.212   Output max 281.60 (394.00), min as s_axis_tready
   m_axis_tlast         east   M4     y 61.404             As m_axis_tdata
   m_axis_tready        east   M4     y 61.596             As tim_slot_num
   m_axis_tvalid        east   M4     y 61.788             As m_axis_tdata
   scan_en              south  M5     x 90.492             Low in mode func; in mode shift as scan_in
   scan_in[7:0]         south  M5     x 11.244 to 167.676  Mode shift only
   scan_out[7:0]        south  M5     x 13.260 to 169.692  Mode shift only
   ===================  =====  =====  ===================  ================================================

Only ``drs_tdata[3:0]`` of the DRS report is read, and the other 28 bits
are not connected inside the block.

Clock
=====

.. table:: Clock at the port registers (run base-2, mode func, both grades)

   ==============================  ==========  ==========
   Figure                          SS          FF
   ==============================  ==========  ==========
   Insertion delay, early          229.0 to    139.4 to
                                   278.8 ps    169.0 ps
   Insertion delay, late           270.8 to    162.6 to
                                   329.3 ps    196.6 ps
   Skew at the port registers      58.5 ps     34.0 ps
   Load of clk_core                2.51 fF     2.97 fF
   Mean arrival, all registers     299.8 ps    175.1 ps
   ==============================  ==========  ==========

The port registers are the 175 registers that an input reaches or an
output comes from, scan and reset aside. Their skew is the spread of the
late arrivals, OCV included. The mean arrival over all registers is the
sign-off figure of run base-2, whose skew over all registers was
27.4 ps. The load of ``clk_core`` is the pin capacitance of the func
view. The top must balance its own registers that talk to the block
against these insertion delays, which the Liberty views already hold.

Inside the block each SRAM's clock is gated, so that a macro is clocked
only in the cycles in which it is accessed, and its clock leads the
registers by 50 to 70 ps at the fast corner (block specification,
section 5.1). All of this stays inside the block and its views; the top
sees one clock pin.

Reset
=====

``rst_core_n`` is active low and asserted asynchronously. It must stay
low for at least 16 cycles of ``clk_core``, with the clock running. It
clears every register of the block: the configuration, the candidate
list and frozen masks, pending occasions and reports, the record FIFO,
the COT counts and the slot count. The SRAM contents survive, the SFC
table among them. Release is synchronized inside the block by two
stages, and the registers take the reset synchronously.

``s_axis_tready`` and ``drs_tready`` are low at every edge of
``clk_core`` at which ``rst_core_n`` is low, provided that it fell at
least 800 ps before that edge. A fall closer to an edge is seen at the
next edge. Both outputs are gated by a reset synchronizer of their own,
which is set as soon as ``rst_core_n`` falls, so no west beat or DRS
report transfers at an edge in reset. A source that offers a beat or
report when the reset comes holds it until the block is ready again. The
path from ``rst_core_n`` to both outputs is bounded to 800 ps, their
430 ps output budget counted in, in both grades.

After release the block clears its 256 map words, and ``s_axis_tready``
and ``drs_tready`` stay low until that is done, 256 to 274 cycles after
release. ``m_axis_tvalid`` is low during reset and the clear. A reset
withdraws a record presented on the east stream before it transfers, and
a report that the reset cuts ends without its tlast record: this is the
one exception to the AXI4-Stream rule at the east port. The first
configuration packet can be sent once ``s_axis_tready`` is high.

West stream
===========

The block holds an occasion's tlast beat at the port until it can take
the beat at once, so that the report leaves exactly 48,000 cycles after
the tlast handshake (interface specification, sections 3.8 and 3.9).
Release 1.4 made this change in metal, and the RTL now holds it (block
specification, section 16). Two kinds of port cycle differ from release
1.3, as the table below gives. Everything else at the ports, streaming
at one beat a cycle included, is unchanged.

.. table:: West handshakes that differ from release 1.3

   ==============================  ==============================================  ==============================================
   Situation                       Release 1.3                                     Release 1.4 and later
   ==============================  ==============================================  ==============================================
   Both soft-bit buffers owned by  Up to two beats of any kind transfer and wait   ``s_axis_tready`` is low; the first beat of
   pending occasions, between      in the block, and a two-beat occasion's tlast   the next occasion transfers at edge 47,998 of
   occasions                       can transfer before the block takes it          the older occasion at the earliest
   A DMRS beat that may start a    ``s_axis_tready`` is high at the next two       ``s_axis_tready`` is low at the next two edges
   symbol (the first of its        edges, and the beats that transfer then wait    and through the seeding; the next beat
   occasion, or a new symbol       in the block while the Gold sequence is         transfers at the second edge after the seeding
   index)                          seeded                                          ends, 2 cycles later than in release 1.3
   ==============================  ==============================================  ==============================================

``s_axis_tvalid`` and ``s_axis_tuser[7:2]`` also reach the
``s_axis_tready`` flip-flop through the gates of the ready rule, within
the same 430 ps input budget. A source that obeys the interface
specification needs no change. A new symbol index is judged against the
last DMRS beat taken, so reserved beats between the symbols of an occasion
neither hide a symbol nor start one. A configuration packet of one beat,
which the interface specification forbids (section 3.3), can still delay a
report when a DMRS beat follows it (section 3.8).

Scan
====

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chain 0 holds 1,430 flip-flops and chains 1 to 7 hold 1,429 each (run
base-2).
The flip-flops of each chain follow the block's clock tree depth first,
so a chain serves a region of the core along the tree, with both ends at
its scan ports.
``scan_en`` high selects shift and opens every clock gate, those of the
SRAMs too; it must be low in functional operation. Since release 1.4 its
fall at the end of a shift is timed, with the same 2,000 ps budget as the
scan ports, into every scan flip-flop's enable and every clock gate's
test pin. The SRAMs are in no
chain, but they take whatever accesses the shifting enables make, so
their contents, the SFC table among them, are not kept across a shift. Shift runs at up to 100 MHz (10 ns), with
2,000 ps budgets on ``scan_in`` and ``scan_out`` against the mean clock
arrival. The four stages of the two reset synchronizers are the only
flip-flops outside the chains.

Power
=====

The block's supply pins are its vertical M9 straps, joined inside by
horizontal M8 straps. The top joins its grid to the M9 straps, in line
with them.

.. table:: Supply straps (runs clean-2 and clean-3)

   ==================  =====================================================
   Item                Value
   ==================  =====================================================
   M9 straps           1.2 um wide, 18 of each supply, 10 um apart
   VDD straps          x = 2.98 + 10 k um (left edge), k = 0 to 17
   VSS straps          x = 7.98 + 10 k um (left edge), k = 0 to 17
   Strap length        y = 1.071 to 129.069 um
   M8 straps           0.12 um wide, VDD and VSS alternating every 1.35 um
   ==================  =====================================================

.. table:: Power and drop by grade (run base-2, sign-off)

   ====================================  ===================  ===================
   Figure                                900 MHz              1 GHz
   ====================================  ===================  ===================
   Power at the workload                 15.26 mW             16.81 mW
   Macro figures added by the sign-off   10.50 mW             11.67 mW
   Power above those figures             4.76 mW              5.14 mW
   Clock network                         2.22 mW              2.47 mW
   Static drop of the block              0.81% (5.7 mV)       0.90% (6.3 mV)
   ====================================  ===================  ===================

The sign-off adds 1.5 mW for each 256-word macro and 1.0 mW for each
smaller one at 900 MHz (10/9 of that at 1 GHz) at all times, for the drop
analysis. Each SRAM is clocked only in the cycles in which it is
accessed, so a top that counts the macros by their activity will find the
block at about the power above those figures plus 0.15 mW at the workload
(block specification, section 12). In mode shift every SRAM is clocked in
every shift cycle.

The drop budget of block and top together is 2% of 0.7 V (14 mV). The
block's drop was computed with every M9 strap held at the supply along
its whole length, and the larger of the two grades' drops is 6.33 mV at
1 GHz (run base-2), so the top's grid must reach each strap with at most
7.6 mV of drop of its own in either grade, since the two drops add.

Layers over the block
=====================

The abstract obstructs M1 to M7 over the whole outline, so the top
routes no signal there on those layers. M8 and M9 hold only the block's
supply straps and the metal around their vias, which are pins of the
abstract. The top may route its own supply on M9 in line with the
block's straps. Its signals should stay off M8 and M9 over the block.

Spare cells
===========

The layout carries clusters of spare gates for later changes in metal
alone. Each cluster holds two inverters (``INVx1``), two buffers
(``BUFx2``), two NAND2 and two NOR2 gates (``x1``), one AOI21 and one
OAI21 (``x1``), one XOR2 (``XOR2x2``), all LVT, and one ``TIELOx1`` that
holds every input low. Their outputs are open. In run base-2 there are
115 clusters, every standard cell has a full cluster within 13.07 um
(Manhattan, to its farthest member), and the spares take 117.4 um2,
1.15% of the cell area. Cells are named
``spare_<row>_<site>_<function>_<n>`` and each cluster's tie net
``spare_<row>_<site>_tie``. No spare is used.

A change lifts the dont-touch mark of the gates that it uses and of
their tie net, moves their inputs from the tie net to the design's nets
and connects their outputs (block specification, section 15.2). Only the
nets whose pins changed need to be routed again. The spares are in no
scan chain and hold no state.

Siaya-COT L2
============

Siaya-COT L2 is a second product: the block at list size 2, with seven
SRAMs, on a die of its own, in one grade (900 MHz). Its ports, their
function, budgets and order, the clock, reset, scan and the report time
are those of Siaya-COT, the west handshakes (section West stream) and the
ready outputs in reset (section Reset) included. Only the cell name, the
outline with the pin positions that follow from it, and the block error
rate differ: a list of two paths decodes fewer codewords of low SNR than
one of four. Its views name the cell ``siaya_cot_l2`` everywhere (netlist
module, LEF macro, GDS top cell, SPEF design and Liberty cell), so that
both products can sit in one library. They are built by ``make
l2-handoff`` into ``build/l2/handoff/`` and checked by ``make
l2-handoff-check``, which fails on a view that carries another name. Every
figure of this section is from run l2-2.

.. table:: Views of Siaya-COT L2

   ============================  ==================================================
   File                          Contents
   ============================  ==================================================
   siaya_cot_l2.gds              Layout, top cell siaya_cot_l2
   siaya_cot_l2.lef              Abstract, macro siaya_cot_l2
   siaya_cot_l2.v                Final netlist, module siaya_cot_l2
   siaya_cot_l2_ss.spef          Parasitics at SS
   siaya_cot_l2_ff.spef          Parasitics at FF
   siaya_cot_l2_MODE_CORNER.lib  Liberty model, modes func and shift, SS and FF
   siaya_cot_l2_MODE_CORNER.sdc  Constraints of the mode, port budgets as delays
   MANIFEST                      Size, SHA-256, commit and run of every file
   ============================  ==================================================

The placement rules are those of Siaya-COT, with an outline of 160.272 x
115.56 um. The signal pin groups keep their edge, layer, pitch and order,
at these positions (pin centres from the origin in R0):

.. table:: Pins of Siaya-COT L2 (run l2-2)

   ===================  =====  =====  ===================  ================================================
   Pins                 Side   Layer  Position (um)        Delay in the SDC (ps), SS (FF)
   ===================  =====  =====  ===================  ================================================
   clk_core             north  M5     x 79.644             Clock
   rst_core_n           north  M5     x 80.652             Asynchronous, see Reset
   s_axis_tdata[63:0]   west   M4     y 24.156 to 36.252   Input max 739.80 (610.33), min 256.21 (152.20)
   s_axis_tlast         west   M4     y 36.444             As s_axis_tdata
   s_axis_tready        west   M4     y 36.636             Output max 173.79 (277.80), min -309.80 (-180.33)
   s_axis_tuser[7:0]    west   M4     y 36.828 to 38.172   As s_axis_tdata
   s_axis_tvalid        west   M4     y 38.364             As s_axis_tdata
   tim_slot_num[4:0]    west   M4     y 38.556 to 39.324   Input max 864.80 (735.33), min as s_axis_tdata
   tim_slot_stb         west   M4     y 39.516             As tim_slot_num
   tim_sym_stb          west   M4     y 39.708             As tim_slot_num
   drs_tdata[31:0]      west   M4     y 40.812 to 46.764   As s_axis_tdata
   drs_tready           west   M4     y 46.956             As s_axis_tready
   drs_tvalid           west   M4     y 47.148             As s_axis_tdata
   m_axis_tdata[63:0]   east   M4     y 43.500 to 55.596   Output max 298.79 (402.80), min as s_axis_tready
   m_axis_tlast         east   M4     y 55.788             As m_axis_tdata
   m_axis_tready        east   M4     y 55.980             As tim_slot_num
   m_axis_tvalid        east   M4     y 56.172             As m_axis_tdata
   scan_en              south  M5     x 80.124             Low in mode func; in mode shift as scan_in
   scan_in[7:0]         south  M5     x 9.948 to 148.332   Mode shift only
   scan_out[7:0]        south  M5     x 11.964 to 150.300  Mode shift only
   ===================  =====  =====  ===================  ================================================

.. table:: Clock of Siaya-COT L2 at the port registers (run l2-2, mode func)

   ==============================  ==========  ==========
   Figure                          SS          FF
   ==============================  ==========  ==========
   Insertion delay, early          209.5 to    127.0 to
                                   267.0 ps    163.3 ps
   Insertion delay, late           247.3 to    148.1 to
                                   312.9 ps    188.8 ps
   Skew at the port registers      65.7 ps     40.7 ps
   Load of clk_core                2.36 fF     2.82 fF
   ==============================  ==========  ==========

Its supply straps follow the rule of Siaya-COT on its outline: 16 M9
straps of each supply, 1.2 um wide and 10 um apart, VDD at x = 2.98 + 10 k
um and VSS at x = 7.98 + 10 k um (left edges, k = 0 to 15), from y = 1.071
to 114.489 um, with the same M8 straps between them.

.. table:: Power and drop of Siaya-COT L2 (run l2-2, sign-off)

   ====================================  ===================
   Figure                                900 MHz
   ====================================  ===================
   Power at the workload                 12.35 mW
   Macro figures added by the sign-off   8.50 mW
   Power above those figures             3.85 mW
   Clock network                         2.12 mW
   Static drop of the block              0.89% (6.3 mV)
   ====================================  ===================

The block's drop is 6.26 mV, so the top's grid must reach each strap
with at most 7.7 mV of drop of its own. The layers over the block, the
reset, the scan ports and the estimates are as for Siaya-COT. Scan chains
0 to 4 hold 1,176 flip-flops and chains 5 to 7 hold 1,175. The
derivative carries 85 spare clusters of the same make-up, every standard
cell within 13.69 um of a full one (86.8 um2, 1.17% of the cell area).
No spare is used.

Estimates
=========

The following figures are estimates:

- Every timing figure on an SRAM path, and the SRAM power, because the
  kit's SRAM views are typical only. Sign-off derates them by 35%, early
  and late. The worst SRAM paths of run clean-4 are given below.
- The SS and FF parasitics, which are identical, because ASAP7 has one
  set of extraction rules.
- The power at the workload, which is taken at the typical corner.

.. table:: Worst SRAM paths, estimates (run clean-4, ps of slack)

   ==============================  ==========  ==========
   Path                            900 MHz     1 GHz
   ==============================  ==========  ==========
   SRAM read to register, SS       +530.5      +419.5
   Register to SRAM input, SS      +165.1      +54.1
   Register to SRAM input, hold    +28.6       +28.6
   at FF
   ==============================  ==========  ==========

Regenerating the figures
========================

The delays of the pin table are the lines of each SDC, and the reference
pin and its arrival are given in its comments. ``make handoff-figures``
prints the clock figures at both corners and the side, layer and centre
of every pin from the hand-off views. The six views agreed with the
final layout's own port timing within 0.69 ps in run clean-4 and 0.70 ps
in run base-2, against the 2 ps that ``make handoff-check`` allows.
``make l2-handoff``, ``make l2-handoff-check`` and ``make
l2-handoff-figures`` do the same for Siaya-COT L2, whose four views
agreed with its layout within 0.61 ps (run l2-2).
