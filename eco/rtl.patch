--- a/rtl/top/bfc_top.sv
+++ b/rtl/top/bfc_top.sv
@@ -39,6 +39,7 @@
   logic [3:0] wgt_wake;
   logic [3:0] pop;
   logic       shift_changed;
+  logic [3:0] muted_part;
 
   clk_ctrl u_clk_ctrl (
     .clk        (clk),
@@ -51,6 +52,7 @@
     .wgt_wake   (wgt_wake),
     .pop        (pop),
     .ctl_wake   (shift_changed),
+    .muted_part (muted_part),
     .part_clk   (part_clk),
     .gate_ready (gate_ready)
   );
@@ -134,6 +136,7 @@
     .steer_wake        (steer_wake),
     .gate_ready        (gate_ready),
     .pop               (pop),
+    .muted_part        (muted_part),
     .swap_armed        (swap_armed),
     .swap_marked       (swap_marked)
   );
--- a/rtl/top/clk_ctrl.sv
+++ b/rtl/top/clk_ctrl.sv
@@ -4,8 +4,9 @@
 // which also forces every root gate open so that gated partitions see their reset.
 // A partition's gate stays open while it is busy or anything waits for it, for 12
 // cycles after a beat or weight row was sent to it, and for 32 cycles after it went
-// quiet. The open decision is registered a cycle ahead of the enable flop beside each
-// gate, so the early-clock check sees a single gate of logic.
+// quiet. The partition that took the last beat of a symbol followed by a muted one
+// skips those 32 cycles. The open decision is registered a cycle ahead of the enable
+// flop beside each gate, so the early-clock check sees a single gate of logic.
 module clk_ctrl (
   input  logic       clk,
   input  logic       rst_n,
@@ -17,6 +18,7 @@
   input  logic [3:0] wgt_wake,
   input  logic [3:0] pop,
   input  logic       ctl_wake,
+  input  logic [3:0] muted_part,
   output logic [3:0] part_clk,
   output logic [3:0] gate_ready
 );
@@ -56,6 +58,7 @@
   logic [3:0]      row_sent;
   logic [3:0]      sent_recently;
   logic [3:0]      hang_running;
+  logic [3:0]      skip_hang;
   logic [3:0][3:0] sent_count_q;
   logic [3:0][5:0] hang_count_q;
   logic [3:0]      open_decision_q;
@@ -80,7 +83,7 @@
         end else if (hang_running[p]) begin
           hang_count_q[p] <= hang_count_q[p] - 6'd1;
         end
-        open_decision_q[p] <= wake[p] | sent_recently[p] | hang_running[p];
+        open_decision_q[p] <= wake[p] | sent_recently[p] | (hang_running[p] & ~skip_hang[p]);
       end
     end
   end
@@ -92,6 +95,15 @@
     end
   end
 
+  // Early close after a muted symbol
+  // The hang is skipped only from the second cycle without wake, when the count has
+  // left its reload value. gate_ready relies on that extra cycle.
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      skip_hang[p] = muted_part[p] & (hang_count_q[p] != HANG_CYCLES);
+    end
+  end
+
   // Root gate enables
   // Each gate's enable flop is clocked on the root branch, ahead of the leaves, and
   // is placed at the end of a scan chain behind a lock-up latch. Reset reaches it
@@ -114,9 +126,19 @@
   // Ready needs two open cycles behind it and at least three hang cycles ahead, so a
   // beat or row sent on ready reaches an open partition before the count restarted
   // by that send takes over.
+  // While the hang may be skipped, the hang cycles promise nothing. Ready then also
+  // needs a wake or two more sent-recently cycles, either of which keeps this and the
+  // next decision open.
   logic [3:0] open_q;
   logic [3:0] open_last_q;
   logic [3:0] gate_ready_q;
+  logic [3:0] ready_hold;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      ready_hold[p] = ~muted_part[p] | wake[p] | (sent_count_q[p] > 4'd1);
+    end
+  end
 
   always_ff @(posedge clk) begin
     open_q      <= open_decision_q;
@@ -128,7 +150,7 @@
       if (!core_rst_n) begin
         gate_ready_q[p] <= 1'b0;
       end else begin
-        gate_ready_q[p] <= open_q[p] & open_last_q[p] & open_decision_q[p] & (hang_count_q[p] > 6'd2);
+        gate_ready_q[p] <= open_q[p] & open_last_q[p] & open_decision_q[p] & (hang_count_q[p] > 6'd2) & ready_hold[p];
       end
     end
   end
--- a/rtl/top/ing_steer.sv
+++ b/rtl/top/ing_steer.sv
@@ -24,6 +24,7 @@
   output logic [3:0]  steer_wake,
   input  logic [3:0]  gate_ready,
   output logic [3:0]  pop,
+  output logic [3:0]  muted_part,
   input  logic        swap_armed,
   output logic        swap_marked
 );
@@ -32,14 +33,18 @@
   localparam int BEAT_BITS   = 69;
 
   // Input slice
-  // tuser[20] (next symbol muted) is read only by the ECO revision, and tuser[23:21] and
-  // tlast are not needed because the beat's position comes from tuser[19:0].
+  // tuser[23:21] are not needed because the beat's position comes from tuser[19:0].
+  // tlast and tuser[20] (next symbol muted) meet in one port register of their own.
+  // It must be placed with the slice on its own port clock buffer, because a leaf
+  // near clk_ctrl arrives too far from the mean for the port budget.
   logic        in_valid_q;
   logic [67:0] in_beat_q;
+  logic        in_muted_last_q;
   logic        ready_q;
 
   always_ff @(posedge clk) begin
-    in_beat_q <= {s_axis_ant_tuser[19:0], s_axis_ant_tdata};
+    in_beat_q       <= {s_axis_ant_tuser[19:0], s_axis_ant_tdata};
+    in_muted_last_q <= s_axis_ant_tlast & s_axis_ant_tuser[20];
     if (!rst_n) begin
       in_valid_q <= 1'b0;
     end else begin
@@ -270,4 +275,23 @@
     end
   end
 
+  // Muted-symbol flag
+  // Only the last beat accepted counts. When it ends a symbol and flags the next one
+  // muted, its partition may close without the hang until another beat is accepted.
+  logic       muted_pending_q;
+  logic [1:0] muted_part_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      muted_pending_q <= 1'b0;
+    end else if (in_valid_q) begin
+      muted_pending_q <= in_muted_last_q;
+    end
+    if (in_valid_q) begin
+      muted_part_q <= in_beat_q[52:51];
+    end
+  end
+
+  assign muted_part = {4{muted_pending_q}} & (4'b0001 << muted_part_q);
+
 endmodule
