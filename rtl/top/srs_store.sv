// SRS estimate store: four 256 x 128 macros holding one set of 35 groups.
//
// Beats are counted from the start bit, so each beat's group and position are
// known without a header. Its two estimates are packed five to a row, 26 rows per
// group, and group g sits in macro g div 9 at rows (g mod 9) * 26 + r. A group is
// full once its last row is written and stays full until the Gram-Schmidt unit has
// loaded it, which is what holds back the next set. The port registers, the beat
// count and srs_ready run on the free clock, the rest behind the unit's clock gate.
module srs_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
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

  // Port registers, free clock
  // srs_valid and srs_data are only registered here. A beat is taken one cycle
  // later if srs_ready was high with it, so srs_ready is decided a cycle ahead.
  logic        port_valid;
  logic        port_taken;
  logic        ready_q;
  logic [47:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= srs_valid;
      port_taken <= ready_q & ~srs_start;
    end
  end

  always_ff @(posedge clk) begin
    if (srs_valid) begin
      port_data <= srs_data;
    end
  end

  // Beat count
  logic        in_valid;
  logic [47:0] in_data;
  logic [5:0]  in_group;
  logic [5:0]  in_beat;
  logic [5:0]  next_group;
  logic [5:0]  next_beat;
  logic [5:0]  following_group;

  assign in_valid = port_valid & port_taken;
  assign in_data  = port_data;

  function automatic logic [5:0] group_after(logic [5:0] group);
    return (group == LAST_GROUP) ? 6'd0 : group + 6'd1;
  endfunction

  always_comb begin
    next_group = in_group;
    next_beat  = in_beat;
    if (in_valid) begin
      next_beat = in_beat + 6'd1;
      if (in_beat == 6'd63) begin
        next_group = group_after(in_group);
      end
    end
    following_group = (next_beat == 6'd63) ? group_after(next_group) : next_group;
  end

  // Ready
  // The beat on the port in this cycle is seen only in the next one. While
  // srs_ready is high it may be taken, so the beat after it must find room too.
  logic ready_next;

  assign ready_next = srs_enabled & ~group_full[next_group] & (~ready_q | ~group_full[following_group]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      srs_enabled <= 1'b0;
      in_group    <= '0;
      in_beat     <= '0;
    end else if (srs_start) begin
      ready_q     <= 1'b0;
      srs_enabled <= 1'b1;
      in_group    <= '0;
      in_beat     <= '0;
    end else begin
      ready_q   <= ready_next;
      in_group  <= next_group;
      in_beat   <= next_beat;
    end
  end

  // As at the ingress, the internal reset closes the port a cycle before ready_q
  assign srs_ready = ready_q & port_rst_n;

  assign srs_position = {in_group, in_beat};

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
  // A read that meets a write to the same macro waits. Rows 24 and 25 of a group
  // are written in consecutive cycles, so a read can wait two cycles, and the
  // next request, two cycles behind it, is held in a second register.
  logic [1:0] read_macro;
  logic [7:0] read_addr;
  logic       read_go;
  logic       queued;
  logic [1:0] queued_macro;
  logic [7:0] queued_addr;
  logic [1:0] issued_macro;
  logic       request_waits;

  assign read_go       = read_pending & ~(write_valid & (write_macro == read_macro));
  assign request_waits = read_pending & ~read_go;

  always_ff @(posedge core_clk) begin
    if (!rst_n || srs_start) begin
      read_pending <= 1'b0;
      queued       <= 1'b0;
      read_issued  <= 1'b0;
    end else begin
      if (hrd_req && request_waits) begin
        queued <= 1'b1;
      end else if (read_go) begin
        read_pending <= hrd_req | queued;
        queued       <= 1'b0;
      end else if (hrd_req) begin
        read_pending <= 1'b1;
      end
      read_issued <= read_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hrd_req && request_waits) begin
      queued_macro <= group_macro(hrd_group);
      queued_addr  <= group_row(hrd_group, hrd_row);
    end else if (hrd_req) begin
      read_macro <= group_macro(hrd_group);
      read_addr  <= group_row(hrd_group, hrd_row);
    end else if (read_go && queued) begin
      read_macro <= queued_macro;
      read_addr  <= queued_addr;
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
