// Load of one group's estimates from the SRS store into the working memory.
//
// The 26 store rows of 5 estimates are read, up to three at a time, and repacked into 16
// working rows of 8 words (I in [15:0], Q in [31:16], sign-extended). Words go
// to the working memory whenever the unit grants a free cycle. Meanwhile the
// common redundant sign bits of every I and Q value give the group's block shift.
module gs_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [5:0]   group,
  input  logic         area,
  output logic         busy,
  output logic         done,
  output logic [3:0]   block_shift,

  output logic         hrd_req,
  output logic [5:0]   hrd_group,
  output logic [4:0]   hrd_row,
  input  logic         hrd_valid,
  input  logic [119:0] hrd_data,
  output logic         hload_done,

  output logic         mem_req,
  output logic [5:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic         mem_grant
);

  localparam int SLOTS = 16;
  localparam logic [4:0] LAST_ROW = 5'd25;

  logic [SLOTS-1:0][23:0] slot_q;
  logic [4:0]             fill_q;
  logic [1:0]             pending_q;
  logic                   reading_q;
  logic [4:0]             receive_row_q;
  logic [3:0]             work_row_q;
  logic                   area_q;
  logic [10:0]            magnitude_q;

  // Read requests
  // A request is made only if the rows still on their way fit in the buffer, and
  // never in two cycles running, which is the rate the store can take.
  logic       issue;
  logic       take;
  logic [5:0] committed;

  assign take      = hrd_valid & (pending_q != 2'd0);
  assign committed = 6'(fill_q) + 6'd5 * (6'(pending_q) + 6'd1);
  assign issue     = reading_q & ~hrd_req & (committed <= 6'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrd_req       <= 1'b0;
      hrd_row       <= '0;
      hrd_group     <= '0;
      pending_q     <= '0;
      reading_q     <= 1'b0;
      receive_row_q <= '0;
      hload_done    <= 1'b0;
    end else begin
      hrd_req    <= issue;
      hload_done <= 1'b0;
      if (start) begin
        hrd_group     <= group;
        hrd_row       <= '0;
        receive_row_q <= '0;
        reading_q     <= 1'b1;
      end
      if (hrd_req) begin
        if (hrd_row == LAST_ROW) begin
          reading_q <= 1'b0;
        end else begin
          hrd_row <= hrd_row + 5'd1;
        end
      end
      pending_q <= pending_q + (issue ? 2'd1 : 2'd0) - (take ? 2'd1 : 2'd0);
      if (take) begin
        receive_row_q <= receive_row_q + 5'd1;
        if (receive_row_q == LAST_ROW) begin
          hload_done <= 1'b1;
        end
      end
    end
  end

  // Repacking buffer
  // Estimate e sits in slot e mod 16, so a working row is always one half of the
  // buffer and arriving estimates never move.
  logic [2:0] arriving;
  logic [3:0] base_q;

  assign arriving = (receive_row_q == LAST_ROW) ? 3'd3 : 3'd5;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [3:0] index;
      index = 4'(slot) - base_q;
      if (take && index < 4'(arriving)) begin
        slot_q[slot] <= hrd_data[24 * index[2:0] +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fill_q <= '0;
      base_q <= '0;
    end else begin
      fill_q <= fill_q - (mem_grant ? 5'd8 : 5'd0) + (take ? 5'(arriving) : 5'd0);
      if (take) begin
        base_q <= base_q + 4'd5;
      end
    end
  end

  // Working row writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      work_row_q <= '0;
      area_q     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        work_row_q <= '0;
        area_q     <= area;
      end
      if (mem_grant) begin
        work_row_q <= work_row_q + 4'd1;
        if (work_row_q == 4'd15) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign mem_req  = busy & (fill_q >= 5'd8);
  assign mem_addr = {1'b0, area_q, work_row_q};

  for (genvar word = 0; word < 8; word++) begin : g_word
    logic [23:0] estimate;

    assign estimate = slot_q[{work_row_q[0], 3'(word)}];
    assign mem_wdata[32 * word +: 16]      = 16'(signed'(estimate[11:0]));
    assign mem_wdata[32 * word + 16 +: 16] = 16'(signed'(estimate[23:12]));
  end

  // Block shift
  logic [10:0] magnitude_row;

  always_comb begin
    magnitude_row = '0;
    for (int index = 0; index < 5; index++) begin
      if (index < int'(arriving)) begin
        magnitude_row |= hrd_data[24 * index +: 11] ^ {11{hrd_data[24 * index + 11]}};
        magnitude_row |= hrd_data[24 * index + 12 +: 11] ^ {11{hrd_data[24 * index + 23]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      magnitude_q <= '0;
    end else if (take) begin
      magnitude_q <= magnitude_q | magnitude_row;
    end
  end

  always_comb begin
    block_shift = 4'd11;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (magnitude_q[bit_index]) begin
        block_shift = 4'(10 - bit_index);
      end
    end
  end

endmodule
