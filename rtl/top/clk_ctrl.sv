// Reset conditioning and the four partition root gates.
//
// rst_n is synchronized and stretched to at least 8 cycles to give core_rst_n,
// which also forces every root gate open so that gated partitions see their reset.
// A partition's gate stays open while it is busy or anything waits for it, and for
// 32 cycles after. We register the open decision one cycle ahead of the enable flop
// that sits beside each gate, so the early-clock check sees a single gate of logic.
module clk_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_rst_n,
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

  // Hang counters and open decision
  logic [3:0]      wake;
  logic [3:0][5:0] hang_count_q;
  logic [3:0]      decision_q;

  assign wake = busy | steer_wake | wgt_wake | pop | {4{ctl_wake}};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n) begin
        hang_count_q[p] <= HANG_CYCLES;
        decision_q[p]   <= 1'b1;
      end else begin
        if (wake[p]) begin
          hang_count_q[p] <= HANG_CYCLES;
        end else if (hang_count_q[p] != 6'd0) begin
          hang_count_q[p] <= hang_count_q[p] - 6'd1;
        end
        decision_q[p] <= wake[p] | (hang_count_q[p] != 6'd0);
      end
    end
  end

  // Root gate enables
  // These four flops are clocked on the root branch, ahead of the leaves, and are
  // placed at the end of a scan chain behind a lock-up latch. Reset reaches them
  // through decision_q, a cycle later than the leaves, which the stretch covers.
  logic [3:0] root_enable_q;

  always_ff @(posedge clk) begin
    root_enable_q <= decision_q;
  end

  for (genvar p = 0; p < 4; p++) begin : g_root
    clock_gate u_root_gate (
      .clk     (clk),
      .en      (root_enable_q[p]),
      .test_en (scan_en),
      .gclk    (part_clk[p])
    );
  end

  // Gate ready
  // open_q mirrors root_enable_q on a leaf, so no leaf path starts at the early flops.
  // Ready needs two open cycles behind it and at least three hang cycles ahead, so a
  // beat or row sent on ready reaches an open partition before the count restarted
  // by that send takes over.
  logic [3:0] open_q;
  logic [3:0] open_last_q;
  logic [3:0] gate_ready_q;

  always_ff @(posedge clk) begin
    open_q      <= decision_q;
    open_last_q <= open_q;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n) begin
        gate_ready_q[p] <= 1'b0;
      end else begin
        gate_ready_q[p] <= open_q[p] & open_last_q[p] & decision_q[p] & (hang_count_q[p] > 6'd2);
      end
    end
  end

  assign gate_ready = gate_ready_q;

endmodule
