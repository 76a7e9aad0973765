diff -ruN a/rtl/cot_ingress.sv b/rtl/cot_ingress.sv
--- a/rtl/cot_ingress.sv	2026-12-26 13:15:05.341006516 +0000
+++ b/rtl/cot_ingress.sv	2026-12-26 13:15:10.971050374 +0000
@@ -125,6 +125,20 @@
   // tready is registered, so a beat can still transfer at the edge that lowers it. It
   // stays high only while the entries have room for that beat and the next, even if
   // none is taken in between.
+  //
+  // A beat that transfers at the edge after next must also be taken at once, so that an
+  // occasion's tlast handshake stays cycle 0. tready therefore drops while the outlet is
+  // held for seeding, while both buffers are owned between occasions, and for the two
+  // edges that follow a DMRS beat that may start a symbol. That beat is seen on the port
+  // pins, because it transfers at the next edge, before any flop holds it, and the edge
+  // after it is held once the beat is captured.
+  logic outlet_held;
+  logic buffers_owned;
+  logic port_dmrs;
+  logic port_new_symbol;
+  logic captured_dmrs;
+  logic seed_ahead;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       hold_count    <= 2'd0;
@@ -135,7 +149,8 @@
       hold_count    <= hold_count_next;
       spacing_count <= spacing_next;
       s_axis_tready <= clear_done & (spacing_next == 6'd0)
-                       & ((hold_count_next == 2'd0) | ((hold_count_next == 2'd1) & ~s_axis_tready));
+                       & ((hold_count_next == 2'd0) | ((hold_count_next == 2'd1) & ~s_axis_tready))
+                       & ~outlet_held & ~buffers_owned & ~seed_ahead;
       west_ready_q  <= s_axis_tready;
     end
   end
@@ -214,6 +229,16 @@
   assign occ_finish    = (soft_take | dmrs_take) & head.last;
   assign beat_in_range = beat_index != 8'(SOFT_BIT_BEATS);
 
+  // stalls ahead of the next transfer
+  // The symbol on the pins is compared with that of the last DMRS beat taken, which
+  // within an occasion belongs to an earlier symbol or to the same one.
+  assign outlet_held     = dmrs_valid & ~dmrs_ready;
+  assign buffers_owned   = ~occ_open & buf_busy[0] & buf_busy[1];
+  assign port_dmrs       = s_axis_tvalid & s_axis_tready & (s_axis_tuser[7:6] == KIND_DMRS);
+  assign port_new_symbol = ~occ_dmrs_seen | (s_axis_tuser[5:2] != dmrs_symbol);
+  assign captured_dmrs   = west_beat & ~s_axis_tready & (west_user_q[7:6] == KIND_DMRS);
+  assign seed_ahead      = (port_dmrs & port_new_symbol) | captured_dmrs;
+
   // ---------------------------------------------------------------------------
   // Slot of the occasion
   // ---------------------------------------------------------------------------
@@ -308,13 +333,15 @@
     end else begin
       if (head_take) begin
         outlet_data <= head.data;
-        dmrs_symbol <= head.user[5:2];
       end
 
       // DMRS search
+      // Only DMRS beats load the symbol, so that a reserved beat's field never stands in
+      // for the last symbol in the ready rule.
       if (dmrs_take) begin
-        dmrs_valid <= 1'b1;
-        dmrs_first <= ~occ_dmrs_seen;
+        dmrs_valid  <= 1'b1;
+        dmrs_first  <= ~occ_dmrs_seen;
+        dmrs_symbol <= head.user[5:2];
       end else if (dmrs_ready) begin
         dmrs_valid <= 1'b0;
       end
