// Reset conditioning and the four partition root gates.
//
// rst_n is synchronized and stretched to at least 8 cycles to give core_rst_n,
// which also forces every root gate open so that gated partitions see their reset.
// A partition's gate stays open while it is busy or anything waits for it, for 12
// cycles after a beat or weight row was sent to it, and for 32 cycles after it went
// quiet. The open decision is registered a cycle ahead of the enable flop beside each
// gate, so the early-clock check sees a single gate of logic.
module clk_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_rst_n,
  output logic       port_rst_n,
  input  logic [3:0] busy,
  input  logic [3:0] steer_wake,
  input  logic [3:0] wgt_wake,
  input  logic [3:0] pop,
  input  logic       ctl_wake,
  output logic [3:0] part_clk,
  output logic [3:0] gate_ready
);

  localparam logic [5:0] HANG_CYCLES = 6'd32;

  // Reset synchronizer and stretcher
  logic       rst_sync;
  logic [3:0] stretch_q;

  sync_2ff #(
    .WIDTH (1)
  ) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync) begin
      stretch_q <= 4'd0;
    end else if (!stretch_q[3]) begin
      stretch_q <= stretch_q + 4'd1;
    end
  end

  assign core_rst_n = test_mode ? rst_n : (rst_sync & stretch_q[3]);

  // The stream ports close on the synchronized reset alone. With the test
  // bypass, rst_n would reach those outputs through the whole reset tree.
  assign port_rst_n = rst_sync & stretch_q[3];

  // Sent-recently and hang counts
  // The sent-recently count covers an item between the send and its return through
  // busy. It is kept apart from the hang so that the ECO's early close can skip
  // the hang and still wait for it. A weight row leaves wgt_tx exactly when its
  // wake meets gate_ready.
  localparam logic [3:0] SENT_CYCLES = 4'd12;

  logic [3:0]      wake;
  logic [3:0]      row_sent;
  logic [3:0]      sent_recently;
  logic [3:0]      hang_running;
  logic [3:0][3:0] sent_count_q;
  logic [3:0][5:0] hang_count_q;
  logic [3:0]      open_decision_q;

  assign wake     = busy | steer_wake | wgt_wake | pop | {4{ctl_wake}};
  assign row_sent = wgt_wake & gate_ready;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n) begin
        sent_count_q[p]    <= 4'd0;
        hang_count_q[p]    <= HANG_CYCLES;
        open_decision_q[p] <= 1'b1;
      end else begin
        if (pop[p] | row_sent[p]) begin
          sent_count_q[p] <= SENT_CYCLES;
        end else if (sent_recently[p]) begin
          sent_count_q[p] <= sent_count_q[p] - 4'd1;
        end
        if (wake[p]) begin
          hang_count_q[p] <= HANG_CYCLES;
        end else if (hang_running[p]) begin
          hang_count_q[p] <= hang_count_q[p] - 6'd1;
        end
        open_decision_q[p] <= wake[p] | sent_recently[p] | hang_running[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sent_recently[p] = sent_count_q[p] != 4'd0;
      hang_running[p]  = hang_count_q[p] != 6'd0;
    end
  end

  // Root gate enables
  // Each gate's enable flop is clocked on the root branch, ahead of the leaves, and
  // is placed at the end of a scan chain behind a lock-up latch. Reset reaches it
  // through open_decision_q, a cycle later than the leaves, which the stretch covers.
  logic [3:0] root_enable_q;

  for (genvar p = 0; p < 4; p++) begin : g_root
    root_gate u_root_gate (
      .clk     (clk),
      .en_d    (open_decision_q[p]),
      .test_en (scan_en),
      .en_q    (root_enable_q[p]),
      .gclk    (part_clk[p])
    );
  end

  // Gate ready
  // open_q mirrors root_enable_q on a leaf, so no leaf path starts at the early flops.
  // The root gate module keeps synthesis from merging the two.
  // Ready needs two open cycles behind it and at least three hang cycles ahead, so a
  // beat or row sent on ready reaches an open partition before the count restarted
  // by that send takes over.
  logic [3:0] open_q;
  logic [3:0] open_last_q;
  logic [3:0] gate_ready_q;

  always_ff @(posedge clk) begin
    open_q      <= open_decision_q;
    open_last_q <= open_q;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n) begin
        gate_ready_q[p] <= 1'b0;
      end else begin
        gate_ready_q[p] <= open_q[p] & open_last_q[p] & open_decision_q[p] & (hang_count_q[p] > 6'd2);
      end
    end
  end

  assign gate_ready = gate_ready_q;

endmodule
