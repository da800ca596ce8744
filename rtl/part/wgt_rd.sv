// Weight bank reads and lane weights.
// We read the window's group slot from the active bank, 22 rows per subcarrier, and repack
// the rows into a queue of six-weight entries. Row 21 holds only two weights, so a carry of
// up to four weights joins it to the next subcarrier's row 0. The lanes take LANES weights a
// cycle from the two oldest entries, and weight rows from the top always go to the idle bank.
module wgt_rd #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   wgt_valid,
  input  logic [7:0]             wgt_addr,
  input  logic [127:0]           wgt_data,

  input  logic                   open_valid,
  input  logic                   open_mark,
  input  logic [1:0]             open_last_prb,
  input  logic [3:0]             open_slot,
  output logic                   swap_request,
  input  logic                   bank_active,
  input  logic                   bank_valid,

  output logic [1:0]             bank_enable,
  output logic [1:0]             bank_write,
  output logic [1:0][7:0]        bank_addr,
  output logic [127:0]           bank_wdata,
  input  logic [1:0][127:0]      bank_rdata,

  output logic                   weights_ready,
  output logic [4:0]             weights_exponent,
  input  logic                   issue,
  output logic [LANES-1:0][19:0] lane_weight,

  output logic                   busy
);

  // A freed entry takes five cycles to refill, so the queue needs one entry more than LANES
  // to keep the lanes fed without a gap.
  localparam int DEPTH      = LANES + 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Weight row input register
  // The valid flop has no reset, so a row sent in the first cycle after rst_n rises is kept.
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    write_valid <= wgt_valid;
  end

  always_ff @(posedge clk) begin
    if (wgt_valid) begin
      write_addr <= wgt_addr;
      write_data <= wgt_data;
    end
  end

  // Next window
  logic       pending;
  logic       pending_mark;
  logic [1:0] pending_last_prb;
  logic [3:0] pending_slot;
  logic       start;
  logic       fetch_active;

  assign start        = pending && !fetch_active;
  assign swap_request = start && pending_mark;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (open_valid) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_valid) begin
      pending_mark     <= open_mark;
      pending_last_prb <= open_last_prb;
      pending_slot     <= open_slot;
    end
  end

  // Row fetch
  logic                  fetch_bank;
  logic                  fetch_loaded;
  logic [4:0]            fetch_row;
  logic [3:0]            fetch_subcarrier;
  logic [1:0]            fetch_prb;
  logic [1:0]            fetch_last_prb;
  logic [7:0]            fetch_base;
  logic [7:0]            fetch_addr;
  logic                  fetch_short;
  logic                  fetch_last;
  logic                  fetch;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] in_flight;
  logic [7:0]            slot_base;

  logic                  read_valid;
  logic                  read_bank;
  logic                  read_loaded;
  logic                  read_short;
  logic                  read_last;
  logic [7:0]            read_addr;
  logic                  data_valid;
  logic                  data_bank;
  logic                  data_loaded;
  logic                  data_short;
  logic                  data_last;
  logic                  row_valid;
  logic                  row_short;
  logic                  row_last;
  logic [127:0]          bank_word;
  logic [124:0]          row;

  assign slot_base   = 8'(pending_slot) * 8'd22;
  assign fetch_short = fetch_row == 5'd21;
  assign fetch_last  = fetch_short && fetch_subcarrier == 4'd11 && fetch_prb == fetch_last_prb;
  assign in_flight   = COUNT_BITS'(read_valid) + COUNT_BITS'(data_valid) + COUNT_BITS'(row_valid);
  assign fetch       = fetch_active && count + in_flight < COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_active <= 1'b0;
    end else if (start) begin
      fetch_active <= 1'b1;
    end else if (fetch && fetch_last) begin
      fetch_active <= 1'b0;
    end
  end

  // We take the window's bank as it will be after this start's swap, because part_ctl
  // flips bank_active on the same edge.
  always_ff @(posedge clk) begin
    if (start) begin
      fetch_bank       <= bank_active ^ pending_mark;
      fetch_loaded     <= bank_valid || pending_mark;
      fetch_last_prb   <= pending_last_prb;
      fetch_base       <= slot_base;
      fetch_addr       <= slot_base;
      fetch_row        <= 5'd0;
      fetch_subcarrier <= 4'd0;
      fetch_prb        <= 2'd0;
    end else if (fetch) begin
      if (fetch_short) begin
        fetch_row  <= 5'd0;
        fetch_addr <= fetch_base;
        if (fetch_subcarrier == 4'd11) begin
          fetch_subcarrier <= 4'd0;
          fetch_prb        <= fetch_prb + 2'd1;
        end else begin
          fetch_subcarrier <= fetch_subcarrier + 4'd1;
        end
      end else begin
        fetch_row  <= fetch_row + 5'd1;
        fetch_addr <= fetch_addr + 8'd1;
      end
    end
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      row_valid  <= 1'b0;
    end else begin
      read_valid <= fetch;
      data_valid <= read_valid;
      row_valid  <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_addr   <= fetch_addr;
      read_bank   <= fetch_bank;
      read_loaded <= fetch_loaded;
      read_short  <= fetch_short;
      read_last   <= fetch_last;
    end
    if (read_valid) begin
      data_bank   <= read_bank;
      data_loaded <= read_loaded;
      data_short  <= read_short;
      data_last   <= read_last;
    end
  end

  assign bank_word = bank_rdata[data_bank];

  // Until the first swap no bank holds weights, so we skip the macro and feed zero rows.
  always_ff @(posedge clk) begin
    if (data_valid) begin
      row       <= data_loaded ? bank_word[124:0] : '0;
      row_short <= data_short;
      row_last  <= data_last;
    end
  end

  // Bank ports
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic reading;
    logic writing;

    assign reading           = read_valid && read_loaded && read_bank == bank;
    assign writing           = write_valid && bank_active != bank;
    assign bank_enable[bank] = reading || writing;
    assign bank_write[bank]  = writing;
    assign bank_addr[bank]   = writing ? write_addr : read_addr;
  end

  assign bank_wdata = write_data;

  // Row repacking
  logic [5:0][19:0] row_weights;
  logic [1:0]       carry_pairs;
  logic [3:0][19:0] carry;
  logic [9:0][19:0] joined;
  logic [2:0]       joined_pairs;
  logic             push;

  assign row_weights  = row[119:0];
  assign joined_pairs = 3'(carry_pairs) + (row_short ? 3'd1 : 3'd3);
  assign push         = row_valid && joined_pairs >= 3'd3;

  always_comb begin
    joined = '0;
    case (carry_pairs)
      2'd1: begin
        joined[1:0] = carry[1:0];
        joined[7:2] = row_weights;
      end
      2'd2: begin
        joined[3:0] = carry;
        joined[9:4] = row_weights;
      end
      default: begin
        joined[5:0] = row_weights;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_pairs <= 2'd0;
    end else if (row_valid) begin
      carry_pairs <= push ? 2'(joined_pairs - 3'd3) : 2'(joined_pairs);
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      carry <= push ? joined[9:6] : joined[3:0];
    end
  end

  // Entry queue
  // Entry 0 is the one the lanes start in and entry 1 the one they may run into. We keep the
  // offset in steps of the greatest common divisor of LANES and 6.
  localparam int OFFSET_STEP = (LANES % 3 == 0) ? 3 : (LANES % 2 == 0) ? 2 : 1;

  logic [DEPTH-1:0][5:0][19:0] queue;
  logic [DEPTH-1:0][4:0]       queue_exponent;
  logic [DEPTH-1:0]            queue_last;
  logic [2:0]                  offset_units;
  logic [3:0]                  offset;
  logic [3:0]                  offset_reach;
  logic                        pop;
  logic [COUNT_BITS-1:0]       write_index;

  assign offset       = 4'(offset_units) * 4'(OFFSET_STEP);
  assign offset_reach = offset + 4'(LANES);
  assign pop          = issue && offset_reach >= 4'd6;
  assign write_index  = count - COUNT_BITS'(pop);

  assign weights_ready    = count != '0
                         && (count >= COUNT_BITS'(2) || queue_last[0] || offset_reach <= 4'd6);
  assign weights_exponent = queue_exponent[0];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    localparam int NEXT = entry < DEPTH - 1 ? entry + 1 : entry;

    always_ff @(posedge clk) begin
      if (push && write_index == entry) begin
        queue[entry]          <= joined[5:0];
        queue_exponent[entry] <= row[124:120];
        queue_last[entry]     <= row_last;
      end else if (pop && entry < DEPTH - 1) begin
        queue[entry]          <= queue[NEXT];
        queue_exponent[entry] <= queue_exponent[NEXT];
        queue_last[entry]     <= queue_last[NEXT];
      end
    end
  end

  // A window always ends on an entry boundary, so its last pop restarts the offset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count        <= '0;
      offset_units <= 3'd0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (pop) begin
        offset_units <= queue_last[0] ? 3'd0 : 3'((offset_reach - 4'd6) / 4'(OFFSET_STEP));
      end else if (issue) begin
        offset_units <= 3'(offset_reach / 4'(OFFSET_STEP));
      end
    end
  end

  // Lane weights
  logic [11:0][19:0] view;

  assign view = {queue[1], queue[0]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_weight[lane] = view[offset + 4'(lane)];
  end

  assign busy = write_valid || pending || fetch_active || read_valid || data_valid || row_valid
             || count != '0;

endmodule
