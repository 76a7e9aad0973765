--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -27,7 +27,11 @@
 
 The ports are listed below by interface. Every input except
 ``m_axis_tready`` is captured by a flip-flop with no logic in front of it,
-and every output is driven by a flip-flop.
+and every output is driven by a flip-flop. ``s_axis_tvalid`` and
+``s_axis_tuser[7:2]`` also reach the ``s_axis_tready`` flip-flop through
+gates, so that a DMRS beat that starts a symbol can lower
+``s_axis_tready`` in the cycle before its own transfer (section 3.9).
+Their capture flip-flops keep no logic in front of them.
 
 .. table:: Port list
 
@@ -114,13 +118,10 @@
 beat.
 
 The tlast handshake is cycle 0 of the occasion. From then on the occasion
-owns its soft-bit buffer until its report is sent. In the cases of
-section 3.8 the tlast beat can transfer before the block takes it. Cycle
-0 is then the edge at which the block takes the tlast beat, so the report
-comes more than 48,000 cycles after the handshake. The requirements hold
-the report to exactly 48,000 cycles after the handshake, so these cases
-are a defect of the base logic. The metal-only ECO of the block
-specification, section 16, removes them.
+owns its soft-bit buffer until its report is sent. The block lowers
+``s_axis_tready`` ahead of every stall that could keep a tlast beat in the
+west slice (sections 3.8 and 3.9), so the tlast beat is taken at the edge
+after its handshake and the report comes exactly 48,000 cycles after it.
 
 An occasion has at least two beats. After the tlast handshake of an
 occasion, ``s_axis_tready`` is sampled low at edges 2 to 63, so the next
@@ -236,6 +237,16 @@
   cycles while the Gold sequence is seeded and advanced.
 - Every beat waits while the stream is held after an occasion's tlast
   (section 3.2).
+- Between occasions, ``s_axis_tready`` is low while both soft-bit buffers
+  are owned by pending occasions, so no beat of any kind transfers then,
+  except the beat at edge 1 after a tlast (section 3.2), which waits in the
+  slice. The first beat of the next occasion transfers at edge 47,998 of
+  the older occasion at the earliest, two edges before its first record.
+- After the handshake of a DMRS beat that may start a symbol (the first of
+  its occasion, or one whose symbol field differs from ``tuser[5:2]`` of
+  the last DMRS beat taken), ``s_axis_tready`` is sampled low at the next two
+  edges and stays low while the Gold sequence is seeded. The next beat
+  transfers at the second edge after the seeding ends.
 
 3.8 Early tlast transfers
 -------------------------
@@ -248,7 +259,8 @@
 for the first beat of an occasion, a soft-bit buffer is free. The table
 lists every way in which the base logic lets a tlast beat transfer while
 one of these fails, with the tlast handshake at edge T and the delay of
-its take as measured at 900 MHz with a seeding of 118 cycles.
+its take as measured at 900 MHz with a seeding of 118 cycles. The ready
+rule of section 3.9 holds each of them at the port.
 
 .. table:: Early tlast transfers of the base logic
 
@@ -293,6 +305,49 @@
                         is done, and reset empties the slice
    ===================  ======================================================  =============  ============  ==============
 
+3.9 Ready rule
+--------------
+
+The ready rule of the base logic is kept, and three terms are added that
+lower ``s_axis_tready``. Each term is evaluated in cycle n and acts on the
+ready value sampled at edge n + 2. No flip-flop is added.
+
+.. table:: Added terms of the ready rule
+
+   ==================  ======================================================  ==================================
+   Term                Condition in cycle n                                    Covers
+   ==================  ======================================================  ==================================
+   outlet_held         ``dmrs_valid & ~dmrs_ready``                            Seeding of any symbol
+   buffers_owned       ``~occ_open & buf_busy[0] & buf_busy[1]``               Buffer wait
+   seed_ahead          ``(port_dmrs & port_new_symbol) | captured_dmrs``       A DMRS beat that may start a
+                                                                               symbol, transferring at edge
+                                                                               n + 1 or captured in cycle n
+   ==================  ======================================================  ==================================
+
+The terms of ``seed_ahead`` are given below. ``dmrs_symbol`` holds
+``tuser[5:2]`` of the last DMRS beat taken. In the base logic every beat
+taken loaded it, so a reserved beat with the next symbol's index hid that
+symbol from the compare. With the ECO only DMRS beats load it, as DMRS
+search reads it only with a DMRS beat in the outlet.
+
+.. table:: Terms of seed_ahead
+
+   =================  ==============================================================
+   Term               Condition
+   =================  ==============================================================
+   port_dmrs          ``s_axis_tvalid & s_axis_tready & (s_axis_tuser[7:6] == 01)``
+   port_new_symbol    ``~occ_dmrs_seen | (s_axis_tuser[5:2] != dmrs_symbol)``
+   captured_dmrs      ``west_beat & ~s_axis_tready & (west_user_q[7:6] == 01)``
+   =================  ==============================================================
+
+The terms only lower ``s_axis_tready``, so the slice never holds more than
+two beats and no beat is lost. Each term ends without the west stream: a
+seeding ends by itself, a pending occasion frees its buffer at its report
+read, and ``port_dmrs`` needs ``s_axis_tready`` high. The stream therefore
+cannot stall for good. Streaming at one beat a cycle is unchanged outside
+a buffer wait and the start of a symbol, and each DMRS symbol of an
+occasion costs 2 cycles more than in the base logic.
+
 4 DRS report
 ============
 
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -334,7 +334,9 @@
 Setup uncertainty is 33 ps and hold uncertainty 8 ps, with 5% OCV on cells
 and nets and 35% on the macros. Every input except ``m_axis_tready`` is
 captured by a flip-flop with no logic in front of it, and every output is
-driven by a flip-flop. The west stream and the DRS report therefore leave
+driven by a flip-flop. ``s_axis_tvalid`` and ``s_axis_tuser[7:2]`` also
+reach the ``s_axis_tready`` flip-flop through the ECO's gates (interface
+specification, section 3.9), within the same budget. The west stream and the DRS report therefore leave
 1,111 - 430 - 33 = 648 ps for wire and setup, and ``m_axis_tready``
 leaves 1,111 - 555 - 33 = 523 ps to reach the east slice's load enables
 (537 and 412 ps in the 1 GHz grade, section 14.1).
