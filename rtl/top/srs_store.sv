// SRS estimate store: four 256 x 128 macros holding one set of 35 groups.
//
// Beats are counted from the start bit, so each beat's group and position are
// known without a header. Its two estimates are packed five to a row, 26 rows per
// group, and group g sits in macro g div 9 at rows (g mod 9) * 26 + r. A group is
// full once its last row is written and stays full until the Gram-Schmidt unit has
// loaded it, which is what holds back the next set. The input register, the beat
// count and srs_ready run on the free clock, the rest behind the unit's clock gate.
module srs_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [47:0]  srs_data,
  input  logic         srs_valid,
  output logic         srs_ready,
  input  logic         srs_start,
  output logic [11:0]  srs_position,
  output logic         srs_enabled,
  output logic [34:0]  group_full,

  input  logic         hrd_req,
  input  logic [5:0]   hrd_group,
  input  logic [4:0]   hrd_row,
  output logic         hrd_valid,
  output logic [119:0] hrd_data,
  input  logic         hload_done
);

  localparam logic [5:0] LAST_GROUP = 6'd34;

  // Free clock: input register, beat count, ready
  logic        in_valid;
  logic [47:0] in_data;
  logic [5:0]  in_group;
  logic [5:0]  in_beat;
  logic [5:0]  position_group;
  logic [5:0]  position_beat;
  logic        accept;
  logic [5:0]  next_group;
  logic [5:0]  next_beat;

  assign accept = srs_valid & srs_ready;

  always_comb begin
    next_group = position_group;
    next_beat  = position_beat;
    if (accept) begin
      next_beat = position_beat + 6'd1;
      if (position_beat == 6'd63) begin
        next_group = (position_group == LAST_GROUP) ? 6'd0 : position_group + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      srs_ready      <= 1'b0;
      srs_enabled    <= 1'b0;
      position_group <= '0;
      position_beat  <= '0;
    end else if (srs_start) begin
      in_valid       <= 1'b0;
      srs_ready      <= 1'b0;
      srs_enabled    <= 1'b1;
      position_group <= '0;
      position_beat  <= '0;
    end else begin
      in_valid       <= accept;
      srs_ready      <= srs_enabled & ~group_full[next_group];
      position_group <= next_group;
      position_beat  <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data  <= srs_data;
      in_group <= position_group;
      in_beat  <= position_beat;
    end
  end

  assign srs_position = {position_group, position_beat};

  // Unit clock gate
  logic core_clk;
  logic write_valid;
  logic read_pending;
  logic read_issued;
  logic core_enable;

  assign core_enable = ~rst_n | srs_start | in_valid | hrd_req | hload_done
                     | write_valid | read_pending | read_issued | hrd_valid;

  clock_gate u_core_gate (
    .clk     (clk),
    .en      (core_enable),
    .test_en (scan_en),
    .gclk    (core_clk)
  );

  // Row assembly
  // A beat holds estimates 2b and 2b+1 of its group, so it can complete a row with
  // either estimate, and beat 63 closes row 25 after three estimates.
  logic [4:0][23:0] assembly;
  logic [2:0]       assembly_slot;
  logic [4:0]       assembly_row;

  logic [4:0][23:0] filled;
  logic [2:0]       first_slot;
  logic [4:0]       first_row;
  logic             first_closes;
  logic             second_closes;
  logic [4:0]       closed_row;

  always_comb begin
    first_slot = (in_beat == 6'd0) ? 3'd0 : assembly_slot;
    first_row  = (in_beat == 6'd0) ? 5'd0 : assembly_row;
    filled     = assembly;
    filled[first_slot] = in_data[23:0];
    first_closes  = first_slot == 3'd4;
    second_closes = (first_slot == 3'd3) | (in_beat == 6'd63);
    if (!first_closes) begin
      filled[first_slot + 3'd1] = in_data[47:24];
    end
    closed_row = first_row;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || srs_start) begin
      assembly_slot <= '0;
      assembly_row  <= '0;
    end else if (in_valid) begin
      if (first_closes) begin
        assembly_slot <= 3'd1;
        assembly_row  <= first_row + 5'd1;
      end else if (second_closes) begin
        assembly_slot <= 3'd0;
        assembly_row  <= first_row + 5'd1;
      end else begin
        assembly_slot <= first_slot + 3'd2;
        assembly_row  <= first_row;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      assembly <= filled;
      if (first_closes) begin
        assembly[0] <= in_data[47:24];
      end
    end
  end

  // Row addresses
  function automatic logic [1:0] group_macro(logic [5:0] group);
    if (group >= 6'd27) begin
      return 2'd3;
    end
    if (group >= 6'd18) begin
      return 2'd2;
    end
    if (group >= 6'd9) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [7:0] group_row(logic [5:0] group, logic [4:0] row);
    logic [5:0] local_group;
    local_group = group - 6'(group_macro(group)) * 6'd9;
    return 8'(local_group) * 8'd26 + 8'(row);
  endfunction

  // Row writes
  logic [1:0]   write_macro;
  logic [7:0]   write_addr;
  logic [119:0] write_data;
  logic [5:0]   write_group;
  logic         write_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n || srs_start) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid & (first_closes | second_closes);
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      write_macro <= group_macro(in_group);
      write_addr  <= group_row(in_group, closed_row);
      write_data  <= filled;
      write_group <= in_group;
      write_last  <= in_beat == 6'd63;
    end
  end

  // Full flags
  always_ff @(posedge core_clk) begin
    if (!rst_n || srs_start) begin
      group_full <= '0;
    end else begin
      if (write_valid && write_last) begin
        group_full[write_group] <= 1'b1;
      end
      if (hload_done) begin
        group_full[hrd_group] <= 1'b0;
      end
    end
  end

  // Gram-Schmidt reads
  // A read that meets a write to the same macro waits one cycle. Rows are written
  // at most every second cycle, so one waiting request is enough.
  logic [1:0] read_macro;
  logic [7:0] read_addr;
  logic       read_go;
  logic [1:0] issued_macro;

  assign read_go = read_pending & ~(write_valid & (write_macro == read_macro));

  always_ff @(posedge core_clk) begin
    if (!rst_n || srs_start) begin
      read_pending <= 1'b0;
      read_issued  <= 1'b0;
    end else begin
      if (hrd_req) begin
        read_pending <= 1'b1;
      end else if (read_go) begin
        read_pending <= 1'b0;
      end
      read_issued <= read_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hrd_req) begin
      read_macro <= group_macro(hrd_group);
      read_addr  <= group_row(hrd_group, hrd_row);
    end
    if (read_go) begin
      issued_macro <= read_macro;
    end
  end

  // Macros
  logic [3:0][127:0] macro_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic macro_write;
    logic macro_read;

    assign macro_write = write_valid & (write_macro == 2'(m));
    assign macro_read  = read_go & (read_macro == 2'(m));

    sram_256x128 u_sram (
      .clk   (core_clk),
      .ce    (macro_write | macro_read),
      .we    (macro_write),
      .addr  (macro_write ? write_addr : read_addr),
      .wdata ({8'h00, write_data}),
      .rdata (macro_rdata[m])
    );
  end

  // Read data register
  logic [127:0] issued_rdata;

  assign issued_rdata = macro_rdata[issued_macro];

  always_ff @(posedge core_clk) begin
    if (!rst_n || srs_start) begin
      hrd_valid <= 1'b0;
    end else begin
      hrd_valid <= read_issued;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issued) begin
      hrd_data <= issued_rdata[119:0];
    end
  end

endmodule
