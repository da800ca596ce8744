Bench runs of the ECO revision (eco_muted, eco_reset) and their bound check, for patch -p1 from the repository root. Written with diff -ruN from an edited copy of tb/.

diff -ruN a/tb/bfc_tb.sv b/tb/bfc_tb.sv
--- a/tb/bfc_tb.sv
+++ b/tb/bfc_tb.sv
@@ -875,7 +875,7 @@
 
   // Whatever was in flight when rst_n fell is dropped from the expected
   // streams, and the next symbol, if any, is offered during the reset.
-  task automatic apply_rst(input int low_cycles, input int resume_symbol = -1);
+  task automatic apply_rst(input int low_cycles, input int resume_symbol = -1, input bit resume_muted = 1'b0);
     @(negedge clk);
     rst_n = 1'b0;
     reset_window = 1'b1;
@@ -898,7 +898,7 @@
     out_shift = 0;
     marking_end_beat = 0;
     previous_symbol = -1;
-    if (resume_symbol >= 0) queue_symbol(resume_symbol, SOURCE_FULL);
+    if (resume_symbol >= 0) queue_symbol(resume_symbol, SOURCE_FULL, resume_muted);
     source_hold = 1'b0;
 
     if (low_cycles > 4) repeat (low_cycles - 4) @(negedge clk);
@@ -977,6 +977,8 @@
       "srs_restart": test_srs_restart();
       "muted_symbol0": test_muted_symbol0();
       "start_while_gated": test_start_while_gated();
+      "eco_muted": test_eco_muted();
+      "eco_reset": test_eco_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (packets_seen == 0 && test_name != "regs" && test_name != "reset_cfg") begin
diff -ruN a/tb/bfc_tb_tests.svh b/tb/bfc_tb_tests.svh
--- a/tb/bfc_tb_tests.svh
+++ b/tb/bfc_tb_tests.svh
@@ -754,3 +754,171 @@
   expect_swapped(1, 1, "swap of the set sent after START");
   if (swaps_marked != 1) fail($sformatf("%0d swaps expected by the bench, not 1", swaps_marked));
 endtask
+
+// ECO revision runs
+// The gate counts below are written by muted_close_check, which is bound into
+// bfc_top beside gate_close_check. Only these runs set eco_checks.
+bit gate_probe_bound = 1'b0;
+bit eco_checks = 1'b0;
+int early_closes [4] = '{default: 0};
+int hang_closes [4] = '{default: 0};
+int close_quiet [4] = '{default: 0};
+int opening_edges [4] = '{default: 0};
+int opening_edges_now [4] = '{default: 0};
+int reset_edges [4] = '{default: 0};
+int last_reset_edges [4] = '{default: 0};
+int wake_cycles [4] = '{default: -1};
+int rows_when_drained = 0;
+
+int early_mark [4];
+int hang_mark [4];
+
+localparam int MUTED_PART = 2;
+localparam int WAKE_LIMIT = 5;
+
+task automatic start_eco_checks();
+  if (!gate_probe_bound) fail("muted_close_check is not bound into bfc_top, so the ECO rule goes unchecked");
+  eco_checks = 1'b1;
+endtask
+
+task automatic mark_closes();
+  early_mark = early_closes;
+  hang_mark = hang_closes;
+endtask
+
+// After a symbol drains, partition 2 must have closed early if the symbol's
+// last beat carried the muted bit, and every other partition after the hang.
+task automatic expect_drain_closes(input bit muted, input string what);
+  wait_egress_drained(20000);
+  wait_cycles(GATE_HANG + 60);
+  for (int p = 0; p < 4; p++) begin
+    if (muted && p == MUTED_PART) begin
+      if (early_closes[p] == early_mark[p]) fail($sformatf("%s: partition %0d did not close early", what, p));
+    end else begin
+      if (early_closes[p] != early_mark[p]) fail($sformatf("%s: partition %0d closed early", what, p));
+      if (hang_closes[p] == hang_mark[p]) fail($sformatf("%s: partition %0d never closed", what, p));
+    end
+  end
+  $display("%s: gates closed %0d, %0d, %0d and %0d cycles after partitions 0 to 3 went quiet", what,
+           close_quiet[0], close_quiet[1], close_quiet[2], close_quiet[3]);
+endtask
+
+// The next beat to partition 2 must wake it as in the base revision
+task automatic expect_muted_wake(input string what);
+  wake_cycles[MUTED_PART] = -1;
+  wait_beat(2 * 8 * PRB_BEATS + 1);
+  wait_cycles(20);
+  if (wake_cycles[MUTED_PART] < 0) begin
+    fail($sformatf("%s: partition %0d was not shut when its first beat came", what, MUTED_PART));
+  end else if (wake_cycles[MUTED_PART] > WAKE_LIMIT) begin
+    fail($sformatf("%s: partition %0d took its first beat %0d cycles after asking, over %0d", what, MUTED_PART,
+                   wake_cycles[MUTED_PART], WAKE_LIMIT));
+  end
+  $display("%s: partition %0d took its first beat %0d cycles after asking", what, MUTED_PART, wake_cycles[MUTED_PART]);
+endtask
+
+// A CTRL write while partition 2 is shut early must reach it in a short opening
+task automatic ctl_change_while_shut(input int shift, input string what);
+  mark_closes();
+  write_reg(ADDR_CTRL, shift);
+  wait_cycles(GATE_HANG + 60);
+  if (early_closes[MUTED_PART] - early_mark[MUTED_PART] != 1) begin
+    fail($sformatf("%s: partition %0d closed early %0d times around the CTRL write, not once", what, MUTED_PART,
+                   early_closes[MUTED_PART] - early_mark[MUTED_PART]));
+  end
+  $display("%s: OUT_SHIFT %0d reached partition %0d, clock edges in its opening: %0d", what, shift, MUTED_PART,
+           opening_edges[MUTED_PART]);
+endtask
+
+task automatic test_eco_muted();
+  int rows;
+  longint start;
+
+  start_eco_checks();
+  write_reg(ADDR_CTRL, set_shift[SET_TYPICAL]);
+  egress_mode = EGRESS_RANDOM;
+  prepare_set(SET_TYPICAL, 3 * SYMBOL_LIMIT);
+
+  // swap at symbol 0, and the next set right behind it
+  strobe();
+  wait_cycles(200);
+  mark_closes();
+  queue_symbol(0, SOURCE_FULL);
+  send_srs(SET_FULLSCALE, 0, SRS_BEATS);
+  wait_source_done(2 * SYMBOL_LIMIT);
+  expect_drain_closes(1'b0, "symbol 0");
+  wait_srs_done(20000);
+
+  // Symbol 1 with symbol 2 muted, and the egress held past the hang time with
+  // the last windows still in the partitions (DR-3)
+  mark_closes();
+  queue_symbol(1, SOURCE_FULL, 1'b1);
+  wait_source_done(2 * SYMBOL_LIMIT);
+  egress_mode = EGRESS_HOLD;
+  wait_cycles(20 * GATE_HANG + 3000);
+  if (packets_pending() == 0) fail("no packet pending during the hold after the muted symbol's last beat");
+  egress_mode = EGRESS_RANDOM;
+  expect_drain_closes(1'b1, "symbol 1, next muted");
+
+  // Weight rows of the next set reach partition 2 while it is shut early.
+  // Every fourth group is partition 2's, so four of them are allowed for.
+  rows = rows_when_drained;
+  start = cycle;
+  while (rows_when_drained == rows && cycle - start < 16 * REFRESH_LIMIT) @(negedge clk);
+  if (rows_when_drained == rows) fail("no weight row reached partition 2 while it was drained before a muted symbol");
+  wait_cycles(200);
+  $display("%0d weight rows sent to partition 2 after it drained before a muted symbol", rows_when_drained - rows);
+
+  queue_symbol(3, SOURCE_FULL);
+  expect_muted_wake("symbol 3 after a muted symbol");
+  run_symbols(2 * SYMBOL_LIMIT);
+  expect_reg(ADDR_SWAP_COUNT, '1, 32'h1, "after symbol 3");
+
+  // DR-12: symbol 0 muted with the next set waiting
+  begin
+    longint ready_cycle;
+    wait_set_ready(3 * SYMBOL_LIMIT, SET_FULLSCALE, ready_cycle);
+  end
+  mark_closes();
+  queue_symbol(13, SOURCE_FULL, 1'b1);
+  wait_source_done(2 * SYMBOL_LIMIT);
+  expect_drain_closes(1'b1, "symbol 13, symbol 0 muted");
+  ctl_change_while_shut(set_shift[SET_FULLSCALE] + 3, "symbol 0 muted");
+  strobe();
+  wait_cycles(200);
+  mark_closes();
+  queue_symbol(1, SOURCE_FULL);
+  expect_muted_wake("symbol 1 after a muted symbol 0");
+  run_symbols(2 * SYMBOL_LIMIT);
+  expect_drain_closes(1'b0, "symbol 1");
+  expect_swapped(2, 0, "swap at symbol 1 with symbol 0 muted");
+  if (swaps_marked != 2) fail($sformatf("%0d swaps expected by the bench, not 2", swaps_marked));
+endtask
+
+task automatic test_eco_reset();
+  start_eco_checks();
+  write_reg(ADDR_CTRL, set_shift[SET_TYPICAL]);
+  egress_mode = EGRESS_RANDOM;
+  prepare_set(SET_TYPICAL, 3 * SYMBOL_LIMIT);
+  strobe();
+  wait_cycles(200);
+  queue_symbol(0, SOURCE_FULL);
+  run_symbols(2 * SYMBOL_LIMIT);
+  expect_swapped(1, 1, "before the reset");
+
+  mark_closes();
+  queue_symbol(1, SOURCE_FULL, 1'b1);
+  wait_source_done(2 * SYMBOL_LIMIT);
+  expect_drain_closes(1'b1, "symbol 1, next muted");
+
+  // rst_n alone with partition 2 shut early, and a beat in the first cycle after it
+  wait_cycles(500);
+  apply_rst(20, 4, 1'b1);
+  wait_cycles(20);
+  $display("clock edges during rst_n: %0d, %0d, %0d and %0d in partitions 0 to 3", last_reset_edges[0],
+           last_reset_edges[1], last_reset_edges[2], last_reset_edges[3]);
+  expect_reset_values("after rst_n with partition 2 shut early");
+  mark_closes();
+  wait_source_done(2 * SYMBOL_LIMIT);
+  expect_drain_closes(1'b1, "symbol 4 after rst_n, next muted");
+endtask
diff -ruN a/tb/gate_close_check.sv b/tb/gate_close_check.sv
--- a/tb/gate_close_check.sv
+++ b/tb/gate_close_check.sv
@@ -48,3 +48,184 @@
   .row_send      (u_wgt_tx.send),
   .row_partition (u_wgt_tx.partition)
 );
+
+// Muted-symbol rule of the ECO revision, checked only in the runs that set
+// bfc_tb.eco_checks. It reports its counts into the bench, which otherwise sees
+// the ports alone, and marks itself bound so that those runs fail without it.
+module muted_close_check #(
+  parameter int HANG_CYCLES = 32,
+  parameter int SENT_CYCLES = 12,
+  parameter int CLOSE_SLACK = 2,
+  parameter int RESET_EDGES = 3
+) (
+  input logic            clk,
+  input logic            core_rst_n,
+  input logic [3:0]      root_enable,
+  input logic [3:0]      part_clk,
+  input logic [3:0]      busy,
+  input logic [3:0]      steer_wake,
+  input logic [3:0]      wgt_wake,
+  input logic [3:0]      pop,
+  input logic            ctl_wake,
+  input logic            row_send,
+  input logic [1:0]      row_partition,
+  input logic            beat_taken,
+  input logic            beat_last,
+  input logic [23:0]     beat_user,
+  input logic [3:0]      ctl_setting,
+  input logic [3:0][3:0] part_setting
+);
+
+  logic [3:0] wake;
+  logic [3:0] sent;
+  logic [3:0] muted = 4'b0000;
+  logic [3:0] enable_last = 4'b0000;
+  logic [3:0] enable_before = 4'b0000;
+  logic [3:0] enable_third = 4'b0000;
+  bit         reset_last = 1'b0;
+  int         wake_quiet [4] = '{default: 0};
+  int         send_quiet [4] = '{default: 0};
+  int         pending [4] = '{default: 0};
+  int         stale_setting [4] = '{default: 0};
+  int         pops_to_last [4] = '{default: 0};
+  longint     request_cycle [4] = '{default: -1};
+  longint     cycle = 0;
+
+  initial bfc_tb.gate_probe_bound = 1'b1;
+
+  always_comb begin
+    wake = busy | steer_wake | wgt_wake | pop | {4{ctl_wake}};
+    sent = pop;
+    if (row_send) sent[row_partition] = 1'b1;
+  end
+
+  // Partition clock edges, per opening and during reset
+  for (genvar p = 0; p < 4; p++) begin : g_edges
+    always @(posedge part_clk[p]) begin
+      bfc_tb.opening_edges_now[p]++;
+      if (!core_rst_n) bfc_tb.reset_edges[p]++;
+    end
+  end
+
+  always @(posedge clk) begin
+    bit checks;
+    checks = bfc_tb.eco_checks && core_rst_n;
+    cycle++;
+
+    // Muted state
+    // A partition is muted from the pop of a tlast beat that carries tuser[20]
+    // until the next beat popped to it. The FIFO keeps order, so counting the
+    // beats accepted for each partition finds that pop.
+    for (int p = 0; p < 4; p++) begin
+      if (!core_rst_n) begin
+        pending[p] = 0;
+        pops_to_last[p] = 0;
+        muted[p] = 1'b0;
+        request_cycle[p] = -1;
+      end else if (pop[p]) begin
+        pending[p]--;
+        if (pops_to_last[p] > 0) begin
+          pops_to_last[p]--;
+          if (pops_to_last[p] == 0) muted[p] = 1'b1;
+        end else begin
+          muted[p] = 1'b0;
+        end
+      end
+    end
+    if (core_rst_n && beat_taken) begin
+      pending[beat_user[4:3]]++;
+      if (beat_last && beat_user[20]) pops_to_last[beat_user[4:3]] = pending[beat_user[4:3]];
+    end
+
+    for (int p = 0; p < 4; p++) begin
+
+      // two open cycles before every send
+      if (checks && row_send && row_partition == 2'(p) && !(enable_last[p] && enable_before[p])) begin
+        $error("partition %0d: weight row sent after fewer than two open cycles", p);
+      end
+      if (checks && pop[p] && !(enable_before[p] && enable_third[p])) begin
+        $error("partition %0d: beat sent after fewer than two open cycles", p);
+      end
+      if (core_rst_n && request_cycle[p] >= 0 && sent[p]) begin
+        bfc_tb.wake_cycles[p] = int'(cycle - request_cycle[p]);
+        request_cycle[p] = -1;
+      end
+      if (core_rst_n && !root_enable[p] && request_cycle[p] < 0 && (steer_wake[p] || wgt_wake[p])) begin
+        request_cycle[p] = cycle;
+      end
+
+      // closings
+      if (core_rst_n && enable_last[p] && !root_enable[p]) begin
+        bfc_tb.close_quiet[p] = wake_quiet[p];
+        bfc_tb.opening_edges[p] = bfc_tb.opening_edges_now[p];
+        bfc_tb.opening_edges_now[p] = 0;
+        if (muted[p]) bfc_tb.early_closes[p]++;
+        else bfc_tb.hang_closes[p]++;
+        if (checks && !muted[p] && wake_quiet[p] < HANG_CYCLES) begin
+          $error("partition %0d: gate closed %0d cycles after it went quiet, inside the %0d-cycle hang",
+                 p, wake_quiet[p], HANG_CYCLES);
+        end
+      end
+
+      // still open after the rule allows
+      if (checks && root_enable[p] && send_quiet[p] >= SENT_CYCLES + 1 + CLOSE_SLACK) begin
+        if (muted[p] && wake_quiet[p] >= 2 + CLOSE_SLACK) begin
+          $error("partition %0d: gate open %0d cycles after it drained before a muted symbol", p, wake_quiet[p]);
+        end
+        if (!muted[p] && wake_quiet[p] >= HANG_CYCLES + 2 + CLOSE_SLACK) begin
+          $error("partition %0d: gate open %0d cycles after it went quiet", p, wake_quiet[p]);
+        end
+      end
+
+      // a ctl_ change must reach a shut partition through its own short opening
+      stale_setting[p] = (core_rst_n && !root_enable[p] && part_setting[p] != ctl_setting) ? stale_setting[p] + 1 : 0;
+      if (checks && stale_setting[p] == 4) begin
+        $error("partition %0d: shut with OUT_SHIFT %0d while the top holds %0d", p, part_setting[p], ctl_setting);
+      end
+
+      // DR-11 cases reached
+      if (core_rst_n && row_send && row_partition == 2'(p) && muted[p] && !busy[p]) bfc_tb.rows_when_drained++;
+    end
+
+    // clock edges that each partition saw during reset
+    if (reset_last && core_rst_n) begin
+      for (int p = 0; p < 4; p++) begin
+        if (bfc_tb.eco_checks && bfc_tb.reset_edges[p] < RESET_EDGES) begin
+          $error("partition %0d: %0d clock edges during reset", p, bfc_tb.reset_edges[p]);
+        end
+        bfc_tb.last_reset_edges[p] = bfc_tb.reset_edges[p];
+        bfc_tb.reset_edges[p] = 0;
+      end
+    end
+
+    for (int p = 0; p < 4; p++) begin
+      wake_quiet[p] <= (wake[p] || !core_rst_n) ? 0 : wake_quiet[p] + 1;
+      send_quiet[p] <= sent[p] ? 0 : send_quiet[p] + 1;
+    end
+    enable_third <= enable_before;
+    enable_before <= enable_last;
+    enable_last <= root_enable;
+    reset_last <= !core_rst_n;
+  end
+
+endmodule
+
+bind bfc_top muted_close_check u_muted_close_check (
+  .clk           (clk),
+  .core_rst_n    (core_rst_n),
+  .root_enable   (u_clk_ctrl.root_enable_q),
+  .part_clk      (part_clk),
+  .busy          (busy_q),
+  .steer_wake    (steer_wake),
+  .wgt_wake      (wgt_wake),
+  .pop           (pop),
+  .ctl_wake      (shift_changed),
+  .row_send      (u_wgt_tx.send),
+  .row_partition (u_wgt_tx.partition),
+  .beat_taken    (s_axis_ant_tvalid & s_axis_ant_tready),
+  .beat_last     (s_axis_ant_tlast),
+  .beat_user     (s_axis_ant_tuser),
+  .ctl_setting   (ctl_shift_q),
+  .part_setting  ({u_part3.u_part_ctl.out_shift, u_part2.u_part_ctl.out_shift,
+                   u_part1.u_part_ctl.out_shift, u_part0.u_part_ctl.out_shift})
+);
diff -ruN a/tb/run_bench.py b/tb/run_bench.py
--- a/tb/run_bench.py
+++ b/tb/run_bench.py
@@ -10,6 +10,12 @@
 from pathlib import Path
 
 
+# Runs of the ECO revision. They need the bound gate checks, which the
+# sign-off bench does not build, and would take it over its limit of twelve
+# runs, so they stay out of design.json.
+ECO_RUNS = ["+test=eco_muted", "+test=eco_reset"]
+
+
 def run_name(plusargs):
     return ",".join(word.lstrip("+") for word in plusargs.split())
 
@@ -60,7 +66,7 @@
 
     logs = Path(args.logs)
     logs.mkdir(parents=True, exist_ok=True)
-    runs = json.loads(Path("design.json").read_text())["bench"]["plusargs"]
+    runs = json.loads(Path("design.json").read_text())["bench"]["plusargs"] + ECO_RUNS
     if args.only:
         runs = [plusargs for plusargs in runs if run_name(plusargs) in args.only]
     if not runs:
