// Link beats into window rows
module win_wr (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            lnk_valid,
  input  logic [47:0]     lnk_data,
  input  logic [19:0]     lnk_user,
  input  logic            lnk_mark,

  output logic [1:0]      write_enable,
  output logic [7:0]      write_addr,
  output logic [95:0]     write_row,

  output logic [1:0]      window_full,
  input  logic [1:0]      window_release,
  output logic [1:0][6:0] window_prb,
  output logic [1:0][3:0] window_symbol,
  output logic [1:0][1:0] window_last_prb,
  output logic [1:0]      window_mark,

  output logic            busy
);

  logic        beat_valid;
  logic [47:0] beat_data;
  logic [19:0] beat_user;
  logic        beat_mark;

  // Link input register
  // The valid flop has no reset, so a beat sent in the first cycle after rst_n rises is
  // kept. The top holds lnk_valid low during reset.
  always_ff @(posedge clk) begin
    beat_valid <= lnk_valid;
  end

  always_ff @(posedge clk) begin
    if (lnk_valid) begin
      beat_data <= lnk_data;
      beat_user <= lnk_user;
      beat_mark <= lnk_mark;
    end
  end

  // Beat position
  logic [8:0] prb;
  logic [3:0] port;
  logic [2:0] pair;
  logic [3:0] symbol;
  logic [3:0] quad;
  logic       opening;
  logic       closing;

  assign prb    = beat_user[8:0];
  assign port   = beat_user[12:9];
  assign pair   = beat_user[15:13];
  assign symbol = beat_user[19:16];
  assign quad   = 4'(prb[1:0]) * 4'd3 + 4'(pair[2:1]);

  assign opening = beat_valid && port == 4'd0 && pair == 3'd0 && prb[1:0] == 2'd0;
  assign closing = beat_valid && port == 4'd15 && pair == 3'd5
                && (prb[1:0] == 2'd3 || prb == 9'd272);

  // Row assembly
  logic fill_window;
  logic window_open;
  logic write_pending;
  logic write_window;
  logic write_close;

  always_ff @(posedge clk) begin
    if (beat_valid && !pair[0]) begin
      write_row[47:0] <= beat_data;
    end
    if (beat_valid && pair[0]) begin
      write_row[95:48] <= beat_data;
      write_addr       <= {quad, port};
      write_window     <= fill_window;
      write_close      <= closing;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      fill_window   <= 1'b0;
      window_open   <= 1'b0;
    end else begin
      write_pending <= beat_valid && pair[0];
      if (closing) begin
        fill_window <= !fill_window;
        window_open <= 1'b0;
      end else if (opening) begin
        window_open <= 1'b1;
      end
    end
  end

  assign write_enable = {write_pending && write_window, write_pending && !write_window};

  // Window state
  for (genvar window = 0; window < 2; window++) begin : g_window
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        window_full[window] <= 1'b0;
      end else if (write_enable[window] && write_close) begin
        window_full[window] <= 1'b1;
      end else if (window_release[window]) begin
        window_full[window] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (opening && fill_window == window) begin
        window_prb[window]    <= prb[8:2];
        window_symbol[window] <= symbol;
        window_mark[window]   <= beat_mark;
      end
      if (closing && fill_window == window) begin
        window_last_prb[window] <= prb[1:0];
      end
    end
  end

  assign busy = beat_valid || write_pending || window_open || |window_full;

endmodule
