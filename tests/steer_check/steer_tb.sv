// Sustained-workload harness for the steering comparison: drives bfc_top and writes every output each cycle
`timescale 1ps / 1ps

module steer_tb;

  localparam int  BEATS_PER_SYMBOL = 26208;
  localparam int  FULL_SYMBOLS     = 3;
  localparam int  LINE_SYMBOLS     = 2;
  localparam int  SRS_BEATS        = 2240;
  localparam int  SET_WAIT_LIMIT   = 200000;
  localparam int  DRAIN_CYCLES     = 6000;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #454 clk = ~clk;
  always #5000 cfg_clk = ~cfg_clk;

  // Device under test
  logic        rst_n = 1'b0;
  logic [47:0] s_axis_ant_tdata = '0;
  logic [23:0] s_axis_ant_tuser = '0;
  logic        s_axis_ant_tvalid = 1'b0;
  logic        s_axis_ant_tlast = 1'b0;
  logic        s_axis_ant_tready;
  logic [47:0] srs_data = '0;
  logic        srs_valid = 1'b0;
  logic        srs_ready;
  logic        slot_strobe = 1'b0;
  logic [63:0] m_axis_lyr_tdata;
  logic [23:0] m_axis_lyr_tuser;
  logic        m_axis_lyr_tvalid;
  logic        m_axis_lyr_tlast;
  logic        m_axis_lyr_tready = 1'b1;
  logic        cfg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [20:0] scan_out;

  bfc_top u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_ant_tdata  (s_axis_ant_tdata),
    .s_axis_ant_tuser  (s_axis_ant_tuser),
    .s_axis_ant_tvalid (s_axis_ant_tvalid),
    .s_axis_ant_tlast  (s_axis_ant_tlast),
    .s_axis_ant_tready (s_axis_ant_tready),
    .srs_data          (srs_data),
    .srs_valid         (srs_valid),
    .srs_ready         (srs_ready),
    .slot_strobe       (slot_strobe),
    .m_axis_lyr_tdata  (m_axis_lyr_tdata),
    .m_axis_lyr_tuser  (m_axis_lyr_tuser),
    .m_axis_lyr_tvalid (m_axis_lyr_tvalid),
    .m_axis_lyr_tlast  (m_axis_lyr_tlast),
    .m_axis_lyr_tready (m_axis_lyr_tready),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (21'd0),
    .scan_out          (scan_out)
  );

  // Trace of every output, one line per cycle
  int          trace_file;
  longint      cycle = 0;
  longint      beats_in = 0;
  longint      beats_out = 0;
  logic        trace_done = 1'b0;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      path = "trace.txt";
    end
    trace_file = $fopen(path, "w");
    if (trace_file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
  end

  always @(negedge clk) begin
    if (!trace_done) begin
      $fwrite(trace_file, "%0d %b %b %b %b %h %h %b %h %h\n", cycle, s_axis_ant_tready, srs_ready,
              m_axis_lyr_tvalid, m_axis_lyr_tlast, m_axis_lyr_tuser, m_axis_lyr_tdata,
              reg_ack, reg_rdata, scan_out);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (s_axis_ant_tvalid & s_axis_ant_tready) begin
      beats_in <= beats_in + 1;
    end
    if (m_axis_lyr_tvalid & m_axis_lyr_tready) begin
      beats_out <= beats_out + 1;
    end
  end

  // Pseudo-random numbers, fixed seeds so both builds see the same stimulus
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Register port
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge cfg_clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    do begin
      @(posedge cfg_clk);
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (reg_ack);
  endtask

  // Egress backpressure: short random stalls, and a long one past the gates' hang time
  logic [31:0] ready_random = 32'h1234_5678;
  int          stall_left = 0;

  always @(posedge clk) begin
    ready_random <= next_random(ready_random);
    if (stall_left > 0) begin
      stall_left        <= stall_left - 1;
      m_axis_lyr_tready <= 1'b0;
    end else if (cycle % 50000 == 25000) begin
      stall_left        <= 400;
      m_axis_lyr_tready <= 1'b0;
    end else if (ready_random[7:0] < 8'd6) begin
      stall_left        <= int'(ready_random[11:8]);
      m_axis_lyr_tready <= 1'b0;
    end else begin
      m_axis_lyr_tready <= 1'b1;
    end
  end

  // SRS source, with gaps
  logic        srs_go = 1'b0;
  int          srs_sent = 0;
  logic [31:0] srs_random = 32'h0BAD_5EED;

  always @(posedge clk) begin
    if (srs_valid & srs_ready) begin
      srs_sent <= srs_sent + 1;
    end
    if (srs_go & ~(srs_valid & ~srs_ready)) begin
      srs_random <= next_random(srs_random);
      if ((srs_sent + int'(srs_valid & srs_ready)) < SRS_BEATS && srs_random[2:0] != 3'd0) begin
        srs_valid <= 1'b1;
        srs_data  <= {srs_random[23:0], srs_random[31:8]};
      end else begin
        srs_valid <= 1'b0;
      end
    end
  end

  // Antenna source
  // In the line-rate phase two beats become available every three cycles and queue
  // in the source while tready is low, as an upstream buffer would.
  logic        line_rate = 1'b0;
  int          phase_count = 0;
  longint      offered = 0;
  longint      taken = 0;
  logic [31:0] ant_random = 32'hC0FF_EE01;

  task automatic send_symbol(input int symbol);
    for (int beat = 0; beat < BEATS_PER_SYMBOL; beat++) begin
      logic [8:0] prb;
      logic [3:0] port;
      logic [2:0] pair;
      prb  = 9'(beat / 96);
      port = 4'((beat / 6) % 16);
      pair = 3'(beat % 6);
      if (line_rate) begin
        while (offered == taken) begin
          @(posedge clk);
        end
      end
      ant_random        = next_random(ant_random);
      s_axis_ant_tvalid <= 1'b1;
      s_axis_ant_tdata  <= {ant_random[23:0], ant_random[31:8]};
      s_axis_ant_tuser  <= {4'd0, 4'(symbol), pair, port, prb};
      s_axis_ant_tlast  <= (beat == BEATS_PER_SYMBOL - 1);
      do begin
        @(posedge clk);
      end while (!s_axis_ant_tready);
      taken = taken + 1;
      s_axis_ant_tvalid <= 1'b0;
      s_axis_ant_tlast  <= 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (line_rate) begin
      phase_count <= (phase_count + 1) % 3;
      if (phase_count != 2) begin
        offered <= offered + 1;
      end
    end
  end

  // Slot strobes
  task automatic strobe;
    @(posedge clk);
    slot_strobe <= 1'b1;
    @(posedge clk);
    slot_strobe <= 1'b0;
  endtask

  // Sequence
  logic [31:0] value;
  logic        set_seen = 1'b0;

  initial begin
    repeat (20) @(posedge clk);
    cfg_rst_n <= 1'b1;
    rst_n     <= 1'b1;
    repeat (20) @(posedge clk);

    reg_access(1'b1, 16'h0004, 32'd3, value);
    reg_access(1'b1, 16'h0008, 32'd1, value);
    srs_go <= 1'b1;
    strobe();

    fork
      begin
        for (int s = 0; s < FULL_SYMBOLS; s++) begin
          send_symbol(11 + s);
        end
      end
      begin
        for (int wait_cycles = 0; wait_cycles < SET_WAIT_LIMIT && !set_seen; wait_cycles += 2000) begin
          repeat (2000) @(posedge clk);
          reg_access(1'b0, 16'h0010, 32'd0, value);
          set_seen = value[8];
        end
      end
    join
    if (!set_seen) begin
      $display("STEER_TB FAIL no complete weight set within %0d cycles", SET_WAIT_LIMIT);
    end

    strobe();
    taken = 0;
    line_rate <= 1'b1;
    repeat (20) @(posedge clk);
    // Symbol 0 of this slot is muted, so symbol 1 starts the slot and takes the swap.
    fork
      begin
        for (int s = 0; s < LINE_SYMBOLS; s++) begin
          send_symbol(1 + s);
        end
      end
      begin
        repeat (3000) @(posedge clk);
        strobe();
        repeat (30000) @(posedge clk);
        strobe();
      end
    join

    repeat (DRAIN_CYCLES) @(posedge clk);
    reg_access(1'b0, 16'h0020, 32'd0, value);
    $display("STEER_TB swap_count %0d", value[15:0]);
    reg_access(1'b0, 16'h001C, 32'd0, value);
    $display("STEER_TB slot_cycles %0d", value[19:0]);
    reg_access(1'b0, 16'h0018, 32'd0, value);
    $display("STEER_TB refresh_max %0d", value[11:0]);
    $display("STEER_TB beats_in %0d", beats_in);
    $display("STEER_TB beats_out %0d", beats_out);
    $display("STEER_TB cycles %0d", cycle);
    trace_done = 1'b1;
    $fwrite(trace_file, "END\n");
    $fclose(trace_file);
    $finish;
  end

endmodule
