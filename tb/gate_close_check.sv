// Early-close rule of the ECO revision, checked in the base revision too

module gate_close_check #(
  parameter int QUIET_CYCLES = 12
) (
  input logic       clk,
  input logic       core_rst_n,
  input logic [3:0] root_enable,
  input logic [3:0] pop,
  input logic       row_send,
  input logic [1:0] row_partition
);

  logic [3:0] sent;
  logic [3:0] enable_last = 4'b0000;
  int         quiet [4] = '{default: 0};
  longint     falls = 0;

  always_comb begin
    sent = pop;
    if (row_send) sent[row_partition] = 1'b1;
  end

  // A send in the cycle of the fall or in the QUIET_CYCLES before it fails
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (core_rst_n && enable_last[p] && !root_enable[p]) begin
        falls++;
        if (sent[p] || quiet[p] < QUIET_CYCLES) begin
          $error("partition %0d: root gate enable fell %0d cycles after a beat or weight row was sent to it",
                 p, sent[p] ? 0 : quiet[p] + 1);
        end
      end
      quiet[p] <= sent[p] ? 0 : (quiet[p] < QUIET_CYCLES ? quiet[p] + 1 : quiet[p]);
    end
    enable_last <= root_enable;
  end

  // Gated cycles of each partition inside the bench's cell-DTX window
  longint dtx_cycles = 0;
  longint dtx_gated [4] = '{default: 0};

  always @(posedge clk) begin
    if (bfc_tb.dtx_window) begin
      dtx_cycles++;
      for (int p = 0; p < 4; p++) if (!root_enable[p]) dtx_gated[p]++;
    end
  end

  final begin
    $display("gate_close_check: %0d root gate closings checked", falls);
    if (dtx_cycles > 0) begin
      for (int p = 0; p < 4; p++) begin
        $display("gate_close_check: DTX window partition %0d gated %0d of %0d cycles", p, dtx_gated[p], dtx_cycles);
      end
    end
  end

endmodule

bind bfc_top gate_close_check u_gate_close_check (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .root_enable   (u_clk_ctrl.root_enable_q),
  .pop           (pop),
  .row_send      (u_wgt_tx.send),
  .row_partition (u_wgt_tx.partition)
);
