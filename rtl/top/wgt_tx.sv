// Weight row transmitter from the Gram-Schmidt unit to the partitions.
//
// A row of group g goes to partition g mod 4 at address (g div 4) * 22 + row. It
// is taken only while that partition's gate is ready, so the row never waits
// behind a closed gate. It then passes the output register and one spine stage.
module wgt_tx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wrow_valid,
  output logic         wrow_ready,
  input  logic [5:0]   wrow_group,
  input  logic [4:0]   wrow_index,
  input  logic [127:0] wrow_data,

  output logic [3:0]   wgt_wake,
  input  logic [3:0]   gate_ready,

  output logic [3:0]   wgt_valid,
  output logic [7:0]   wgt_addr,
  output logic [127:0] wgt_data
);

  logic [1:0] partition;
  logic [3:0] slot;
  logic       send;

  assign partition  = wrow_group[1:0];
  assign slot       = wrow_group[5:2];
  assign wrow_ready = gate_ready[partition];
  assign send       = wrow_valid & wrow_ready;

  always_comb begin
    wgt_wake = '0;
    wgt_wake[partition] = wrow_valid;
  end

  // Output register
  logic [3:0]   out_valid;
  logic [7:0]   out_addr;
  logic [127:0] out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= send ? 4'(1) << partition : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_addr <= 8'(slot * 5'd22) + 8'(wrow_index);
      out_data <= wrow_data;
    end
  end

  // Spine stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_valid <= '0;
    end else begin
      wgt_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid != '0) begin
      wgt_addr <= out_addr;
      wgt_data <= out_data;
    end
  end

endmodule
