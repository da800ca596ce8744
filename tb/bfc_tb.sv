// Self-checking top-level testbench of bfc_top
`timescale 1ns/1ps

module bfc_tb;

  localparam int PRBS = 273;
  localparam int PORTS = 16;
  localparam int PAIRS = 6;
  localparam int PRB_BEATS = PORTS * PAIRS;
  localparam int SYMBOL_BEATS = PRBS * PRB_BEATS;
  localparam int GROUPS = 35;
  localparam int SRS_BEATS = 2240;
  localparam int SET_WEIGHTS = GROUPS * 128;
  localparam int COMB_LINES = 1536;
  localparam int SETS = 5;
  localparam int NO_SET = -1;

  localparam int SYMBOL_LIMIT = 39245;
  localparam int REFRESH_LIMIT = 2200;
  localparam int READY_LIMIT = 2 * SYMBOL_LIMIT;
  localparam int GATE_HANG = 32;

  localparam int SET_TYPICAL = 0;
  localparam int SET_TINY = 1;
  localparam int SET_FULLSCALE = 2;
  localparam int SET_ILLCOND = 3;
  localparam int SET_CORRELATED = 4;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_SRS_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_SRS_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_GS_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_REFRESH_LAST = 16'h0014;
  localparam logic [15:0] ADDR_REFRESH_MAX = 16'h0018;
  localparam logic [15:0] ADDR_SLOT_CYCLES = 16'h001C;
  localparam logic [15:0] ADDR_SWAP_COUNT = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h4246_4301;

  localparam int SOURCE_FULL = 0;
  localparam int SOURCE_LINE = 1;

  localparam int EGRESS_READY = 0;
  localparam int EGRESS_RANDOM = 1;
  localparam int EGRESS_HOLD = 2;

  // Clocks

  real clk_period = 0.909;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // cfg_clk starts off a clk edge, since the two clocks are unrelated
  initial begin
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Design

  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [47:0]  s_axis_ant_tdata = '0;
  logic [23:0]  s_axis_ant_tuser = '0;
  logic         s_axis_ant_tvalid = 1'b0;
  logic         s_axis_ant_tlast = 1'b0;
  logic         s_axis_ant_tready;
  logic [47:0]  srs_data = '0;
  logic         srs_valid = 1'b0;
  logic         srs_ready;
  logic         slot_strobe = 1'b0;
  logic [63:0]  m_axis_lyr_tdata;
  logic [23:0]  m_axis_lyr_tuser;
  logic         m_axis_lyr_tvalid;
  logic         m_axis_lyr_tlast;
  logic         m_axis_lyr_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  bfc_top dut (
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
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Verdict

  string test_name = "workload";
  int errors = 0;
  string first_error = "";
  longint cycle = 0;
  longint watchdog_cycles = 700000;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s, first: %s", errors, test_name, first_error);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) $display("ERROR cycle %0d: %s", cycle, message);
    if (first_error == "") first_error = message;
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (errors >= 100) finish_run();
  end

  // Case files

  logic [47:0] srs_mem [0:SETS*SRS_BEATS-1];
  logic [19:0] weight_mem [0:SETS*SET_WEIGHTS-1];
  logic [7:0]  exponent_mem [0:SETS*GROUPS-1];
  logic [87:0] comb_mem [0:SETS*COMB_LINES-1];
  int          comb_seed [SETS];
  int          set_shift [SETS];
  string       set_names [SETS] = '{"typical", "tiny", "fullscale", "illcond", "correlated"};
  int          set_count = SETS;

  // The seed and OUT_SHIFT of a set are read from the comment line of its
  // comb file, so that the bench follows the generator's table.
  task automatic read_comb_header(input int set);
    int handle;
    string line;
    int position;
    handle = $fopen($sformatf("tests/cases/comb_%s.hex", set_names[set]), "r");
    if (handle == 0) begin
      fail($sformatf("cannot open tests/cases/comb_%s.hex", set_names[set]));
      return;
    end
    void'($fgets(line, handle));
    $fclose(handle);
    comb_seed[set] = -1;
    set_shift[set] = -1;
    for (position = 0; position + 10 <= line.len(); position++) begin
      if (line.substr(position, position + 4) == "seed ") begin
        void'($sscanf(line.substr(position + 5, line.len() - 1), "%d", comb_seed[set]));
      end
      if (line.substr(position, position + 9) == "OUT_SHIFT ") begin
        void'($sscanf(line.substr(position + 10, line.len() - 1), "%d", set_shift[set]));
      end
    end
    if (comb_seed[set] <= 0 || set_shift[set] < 0 || set_shift[set] > 15) begin
      fail($sformatf("comb_%s.hex: no seed or OUT_SHIFT in its first line", set_names[set]));
    end
  endtask

  task automatic load_cases();
    for (int set = 0; set < set_count; set++) begin
      $readmemh($sformatf("tests/cases/srs_%s.hex", set_names[set]), srs_mem,
                set * SRS_BEATS, (set + 1) * SRS_BEATS - 1);
      $readmemh($sformatf("tests/cases/weights_%s.hex", set_names[set]), weight_mem,
                set * SET_WEIGHTS, (set + 1) * SET_WEIGHTS - 1);
      $readmemh($sformatf("tests/cases/exponents_%s.hex", set_names[set]), exponent_mem,
                set * GROUPS, (set + 1) * GROUPS - 1);
      $readmemh($sformatf("tests/cases/comb_%s.hex", set_names[set]), comb_mem,
                set * COMB_LINES, (set + 1) * COMB_LINES - 1);
      read_comb_header(set);
    end
  endtask

  // Sample generator

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [23:0] sample_of(input logic [31:0] draw);
    return {draw[27:16], draw[11:0]};
  endfunction

  function automatic logic [23:0] ingress_tag(input int prb, input int port, input int pair,
                                              input int symbol, input bit muted);
    logic [23:0] tag;
    tag = '0;
    tag[8:0] = prb[8:0];
    tag[12:9] = port[3:0];
    tag[15:13] = pair[2:0];
    tag[19:16] = symbol[3:0];
    tag[20] = muted;
    return tag;
  endfunction

  // Combiner reference

  // These loop bounds are variables because Verilator unrolls loops with
  // constant bounds and inlines every call, which makes the C++ too large.
  int port_count = PORTS;
  int pair_count = PAIRS;
  int layer_count = 8;
  int subcarrier_count = 12;
  int packet_beats = 4;
  int checked_prbs = 32;

  function automatic longint round_shift(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // One layer of one subcarrier as {Q, I}; samples holds the 16 ports' {Q, I}
  function automatic logic [31:0] combine_layer(input int set, input int group, input int layer,
                                                input int shift, input logic [PORTS*24-1:0] samples);
    longint sum_i;
    longint sum_q;
    int weight_i;
    int weight_q;
    int sample_i;
    int sample_q;
    int total_shift;
    logic [19:0] weight;
    if (set == NO_SET) return '0;
    sum_i = 0;
    sum_q = 0;
    for (int port = 0; port < port_count; port++) begin
      weight = weight_mem[set * SET_WEIGHTS + 128 * group + 16 * layer + port];
      weight_i = int'($signed(weight[9:0]));
      weight_q = int'($signed(weight[19:10]));
      sample_i = int'($signed(samples[24 * port +: 12]));
      sample_q = int'($signed(samples[24 * port + 12 +: 12]));
      sum_i += longint'(weight_i * sample_i - weight_q * sample_q);
      sum_q += longint'(weight_i * sample_q + weight_q * sample_i);
    end
    total_shift = shift + int'(exponent_mem[set * GROUPS + group]);
    return {sat16(round_shift(sum_q, total_shift)), sat16(round_shift(sum_i, total_shift))};
  endfunction

  function automatic logic [255:0] combine_subcarrier(input int set, input int group, input int shift,
                                                      input logic [PORTS*24-1:0] samples);
    logic [255:0] packet;
    for (int layer = 0; layer < layer_count; layer++) begin
      packet[32 * layer +: 32] = combine_layer(set, group, layer, shift, samples);
    end
    return packet;
  endfunction

  // The bench's reference must reproduce the model's own egress beats first
  task automatic check_reference(input int set);
    logic [31:0] state;
    logic [23:0] samples [32][PORTS][12];
    logic [PORTS*24-1:0] vector;
    logic [255:0] packet;
    logic [87:0] line;
    logic [23:0] tag;
    int mismatches;
    state = comb_seed[set];
    for (int prb = 0; prb < checked_prbs; prb++) begin
      for (int port = 0; port < port_count; port++) begin
        for (int pair = 0; pair < pair_count; pair++) begin
          state = xorshift(state);
          samples[prb][port][2 * pair] = sample_of(state);
          state = xorshift(state);
          samples[prb][port][2 * pair + 1] = sample_of(state);
        end
      end
    end
    mismatches = 0;
    for (int prb = 0; prb < checked_prbs; prb++) begin
      for (int subcarrier = 0; subcarrier < subcarrier_count; subcarrier++) begin
        for (int port = 0; port < port_count; port++) vector[24 * port +: 24] = samples[prb][port][subcarrier];
        packet = combine_subcarrier(set, prb / 8, set_shift[set], vector);
        for (int pair = 0; pair < packet_beats; pair++) begin
          line = comb_mem[set * COMB_LINES + 48 * prb + 4 * subcarrier + pair];
          tag = {5'd0, 4'd0, pair[1:0], subcarrier[3:0], prb[8:0]};
          if (line[87:64] != tag || line[63:0] != packet[64 * pair +: 64]) begin
            mismatches++;
            if (mismatches == 1) begin
              fail($sformatf("bench reference differs from comb_%s.hex at PRB %0d subcarrier %0d pair %0d: file %h, bench %h_%h",
                             set_names[set], prb, subcarrier, pair, line, tag, packet[64 * pair +: 64]));
            end
          end
        end
      end
    end
  endtask

  // Expected egress

  typedef struct packed {
    logic [3:0]   symbol;
    logic [8:0]   prb;
    logic [3:0]   subcarrier;
    logic [255:0] data;
  } packet_t;

  packet_t expected [4][$];
  longint packets_seen = 0;
  longint packets_expected = 0;

  int active_set = NO_SET;
  int out_shift = 0;
  bit set_ready_seen = 1'b0;
  int ready_set = NO_SET;
  bit swap_armed = 1'b0;
  int swaps_marked = 0;
  longint marking_end_beat = 0;
  int previous_symbol = -1;

  // Ingress source

  typedef struct packed {
    logic [3:0] symbol;
    logic       muted;
    logic       mode;
  } symbol_entry_t;

  symbol_entry_t symbol_queue [$];
  bit          source_active = 1'b0;
  bit          source_hold = 1'b0;
  int          hold_before_beat = -1;
  int          source_mode = SOURCE_FULL;
  int          source_beat = 0;
  int          source_symbol = 0;
  bit          source_muted = 1'b0;
  longint      source_backlog = 0;
  int          source_phase = 0;
  logic [47:0] source_data = '0;
  logic [31:0] generator = 32'd1;
  longint      beats_accepted = 0;

  bit          measure_symbols = 1'b0;
  longint      symbol_first_cycle = 0;
  longint      symbol_durations [$];
  bit          measure_ready_low = 1'b0;
  longint      ready_low_run = 0;
  longint      ready_low_max = 0;
  longint      backlog_max = 0;

  bit          in_reset = 1'b0;
  bit          reset_window = 1'b0;

  logic [23:0] prb_samples [PORTS][12];
  int          symbol_set = NO_SET;
  int          symbol_shift = 0;

  // Cycle of each PRB's last beat in and first packet out
  longint      prb_in_cycle [PRBS];
  longint      prb_out_cycle [PRBS];

  function automatic longint beats_remaining();
    longint remaining;
    remaining = source_active ? longint'(SYMBOL_BEATS - source_beat) : 0;
    return remaining + longint'(symbol_queue.size()) * SYMBOL_BEATS;
  endfunction

  function automatic logic [47:0] next_beat_data();
    logic [23:0] even;
    generator = xorshift(generator);
    even = sample_of(generator);
    generator = xorshift(generator);
    return {sample_of(generator), even};
  endfunction

  function automatic void start_symbol();
    symbol_entry_t entry;
    entry = symbol_queue.pop_front();
    source_active = 1'b1;
    source_beat = 0;
    source_symbol = int'(entry.symbol);
    source_muted = entry.muted;
    source_mode = entry.mode ? SOURCE_LINE : SOURCE_FULL;
    source_data = next_beat_data();
  endfunction

  function automatic void push_prb_packets(input int prb);
    packet_t packet;
    logic [PORTS*24-1:0] vector;
    for (int subcarrier = 0; subcarrier < subcarrier_count; subcarrier++) begin
      for (int port = 0; port < port_count; port++) vector[24 * port +: 24] = prb_samples[port][subcarrier];
      packet.symbol = source_symbol[3:0];
      packet.prb = prb[8:0];
      packet.subcarrier = subcarrier[3:0];
      packet.data = combine_subcarrier(symbol_set, prb / 8, symbol_shift, vector);
      expected[(prb >> 3) & 3].push_back(packet);
      packets_expected++;
    end
  endfunction

  function automatic void ingress_beat_taken(input logic [47:0] data, input logic [23:0] user);
    int prb;
    int port;
    int pair;
    bit slot_start;
    prb = source_beat / PRB_BEATS;
    port = (source_beat % PRB_BEATS) / PAIRS;
    pair = source_beat % PAIRS;
    if (user != ingress_tag(prb, port, pair, source_symbol, source_muted) || data != source_data) begin
      fail("the accepted ingress beat is not the one the source offered");
    end

    // A symbol whose number does not rise, or the first since reset, starts a slot
    if (source_beat == 0) begin
      slot_start = previous_symbol < 0 || source_symbol <= previous_symbol;
      previous_symbol = source_symbol;
      if (slot_start && swap_armed) begin
        active_set = ready_set;
        swap_armed = 1'b0;
        set_ready_seen = 1'b0;
        swaps_marked++;
        marking_end_beat = beats_accepted + 3 * 8 * PRB_BEATS + 1;
      end
      symbol_set = active_set;
      symbol_shift = out_shift;
      symbol_first_cycle = cycle;
    end

    prb_samples[port][2 * pair] = data[23:0];
    prb_samples[port][2 * pair + 1] = data[47:24];
    if (port == PORTS - 1 && pair == PAIRS - 1) begin
      prb_in_cycle[prb] = cycle;
      push_prb_packets(prb);
    end

    beats_accepted++;
    source_beat++;
    if (source_beat == SYMBOL_BEATS) begin
      if (measure_symbols) symbol_durations.push_back(cycle - symbol_first_cycle + 1);
      source_active = 1'b0;
    end else begin
      source_data = next_beat_data();
    end
  endfunction

  always @(posedge clk) begin
    int prb;
    int port;
    int pair;
    bit offer;

    if (s_axis_ant_tvalid && s_axis_ant_tready) begin
      if (in_reset) fail("ingress beat accepted during rst_n");
      ingress_beat_taken(s_axis_ant_tdata, s_axis_ant_tuser);
    end

    if (measure_ready_low && s_axis_ant_tvalid && !s_axis_ant_tready) begin
      ready_low_run++;
      if (ready_low_run > ready_low_max) ready_low_max = ready_low_run;
    end else begin
      ready_low_run = 0;
    end

    if (!source_active && symbol_queue.size() > 0 && !source_hold) start_symbol();

    if (source_active && source_mode == SOURCE_LINE) begin
      if (source_phase != 2 && source_backlog < beats_remaining()) source_backlog++;
      source_phase = (source_phase + 1) % 3;
      if (s_axis_ant_tvalid && s_axis_ant_tready && source_backlog > 0) source_backlog--;
      if (measure_ready_low && source_backlog > backlog_max) backlog_max = source_backlog;
    end else begin
      source_backlog = 0;
      source_phase = 0;
    end

    offer = source_active && !source_hold && source_beat != hold_before_beat
            && (source_mode == SOURCE_FULL || source_backlog > 0);
    prb = source_beat / PRB_BEATS;
    port = (source_beat % PRB_BEATS) / PAIRS;
    pair = source_beat % PAIRS;
    s_axis_ant_tvalid <= offer;
    s_axis_ant_tdata <= source_data;
    s_axis_ant_tuser <= ingress_tag(prb, port, pair, source_symbol, source_muted);
    s_axis_ant_tlast <= (source_beat == SYMBOL_BEATS - 1);
  end

  task automatic queue_symbol(input int symbol, input int mode, input bit muted = 1'b0);
    symbol_entry_t entry;
    entry.symbol = symbol[3:0];
    entry.muted = muted;
    entry.mode = (mode == SOURCE_LINE);
    symbol_queue.push_back(entry);
  endtask

  task automatic wait_source_done(input longint limit);
    longint start;
    start = cycle;
    while ((source_active || symbol_queue.size() > 0) && cycle - start < limit) @(negedge clk);
    if (source_active || symbol_queue.size() > 0) begin
      fail($sformatf("ingress still blocked after %0d cycles, beat %0d of symbol %0d", limit, source_beat, source_symbol));
    end
  endtask

  task automatic wait_beat(input int beat);
    while (!(source_active && source_beat >= beat)) @(negedge clk);
  endtask

  // Egress sink and checks

  int          egress_mode = EGRESS_READY;
  logic [31:0] egress_random = 32'h1234_5678;
  bit          egress_previous_valid = 1'b0;
  bit          egress_previous_taken = 1'b0;
  logic [63:0] egress_previous_data = '0;
  logic [23:0] egress_previous_user = '0;
  logic        egress_previous_last = 1'b0;
  int          packet_beat = 0;
  packet_t     current_packet;
  bit          monitors_on = 1'b0;

  function automatic void egress_beat_taken(input logic [63:0] data, input logic [23:0] user, input logic last);
    int prb;
    int subcarrier;
    int pair;
    int symbol;
    int partition;
    prb = int'(user[8:0]);
    subcarrier = int'(user[12:9]);
    pair = int'(user[14:13]);
    symbol = int'(user[18:15]);
    partition = (prb >> 3) & 3;

    if (user[23:19] != 0) fail($sformatf("egress tuser %h has nonzero bits [23:19]", user));
    if (pair != packet_beat) fail($sformatf("egress beat %0d of a packet has layer pair %0d (tuser %h)", packet_beat, pair, user));
    if (last != (packet_beat == 3)) fail($sformatf("egress tlast is %0d on beat %0d of a packet (tuser %h)", last, packet_beat, user));

    if (packet_beat == 0 && subcarrier == 0) prb_out_cycle[prb] = cycle;
    if (packet_beat == 0) begin
      if (expected[partition].size() == 0) begin
        fail($sformatf("unexpected packet PRB %0d subcarrier %0d symbol %0d", prb, subcarrier, symbol));
        current_packet = '0;
      end else begin
        current_packet = expected[partition].pop_front();
        if (current_packet.prb != prb[8:0] || current_packet.subcarrier != subcarrier[3:0] || current_packet.symbol != symbol[3:0]) begin
          fail($sformatf("partition %0d order: expected PRB %0d subcarrier %0d symbol %0d, got PRB %0d subcarrier %0d symbol %0d",
                         partition, current_packet.prb, current_packet.subcarrier, current_packet.symbol, prb, subcarrier, symbol));
        end
      end
    end else if (user[8:0] != current_packet.prb || user[12:9] != current_packet.subcarrier || user[18:15] != current_packet.symbol) begin
      fail($sformatf("packet broken up: beat %0d has tuser %h", packet_beat, user));
    end

    if (data != current_packet.data[64 * packet_beat +: 64]) begin
      fail($sformatf("data: PRB %0d subcarrier %0d symbol %0d pair %0d expected %h got %h",
                     prb, subcarrier, symbol, packet_beat, current_packet.data[64 * packet_beat +: 64], data));
    end

    packet_beat = (packet_beat + 1) % 4;
    if (packet_beat == 0) packets_seen++;
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = m_axis_lyr_tvalid && m_axis_lyr_tready;

    if (monitors_on && !reset_window) begin
      if (egress_previous_valid && !egress_previous_taken) begin
        if (!m_axis_lyr_tvalid) fail("egress tvalid fell before its beat was taken");
        else if (m_axis_lyr_tdata != egress_previous_data || m_axis_lyr_tuser != egress_previous_user
                 || m_axis_lyr_tlast != egress_previous_last) begin
          fail("egress beat changed before it was taken");
        end
      end
      if (taken) egress_beat_taken(m_axis_lyr_tdata, m_axis_lyr_tuser, m_axis_lyr_tlast);
    end
    if (in_reset) begin
      if (m_axis_lyr_tvalid) fail("m_axis_lyr_tvalid high during rst_n");
      if (s_axis_ant_tready) fail("s_axis_ant_tready high during rst_n");
    end
    egress_previous_valid = m_axis_lyr_tvalid;
    egress_previous_taken = taken;
    egress_previous_data = m_axis_lyr_tdata;
    egress_previous_user = m_axis_lyr_tuser;
    egress_previous_last = m_axis_lyr_tlast;

    egress_random = xorshift(egress_random);
    case (egress_mode)
      EGRESS_READY: m_axis_lyr_tready <= 1'b1;
      EGRESS_RANDOM: m_axis_lyr_tready <= (egress_random[1:0] != 2'b00);
      default: m_axis_lyr_tready <= 1'b0;
    endcase
  end

  function automatic int packets_pending();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  task automatic wait_egress_drained(input longint limit);
    longint start;
    start = cycle;
    while ((packets_pending() > 0 || packet_beat != 0) && cycle - start < limit) @(negedge clk);
    if (packets_pending() > 0 || packet_beat != 0) begin
      for (int partition = 0; partition < 4; partition++) begin
        if (expected[partition].size() > 0) begin
          fail($sformatf("partition %0d: %0d packets still missing after %0d cycles, first PRB %0d subcarrier %0d symbol %0d",
                         partition, expected[partition].size(), limit, expected[partition][0].prb,
                         expected[partition][0].subcarrier, expected[partition][0].symbol));
        end
      end
    end
  endtask

  // SRS source

  bit     srs_active = 1'b0;
  int     srs_set = 0;
  int     srs_beat = 0;
  int     srs_end = 0;
  longint srs_last_cycle = 0;
  longint srs_group0_cycle = 0;
  longint srs_wait_cycles = 0;
  bit     srs_enabled = 1'b0;
  bit     srs_start_pending = 1'b0;

  // Pauses between beats
  // After each beat taken, the source idles for 1 to srs_gap_longest cycles with a
  // chance of srs_gap_chance in 256. srs_pause_beat adds a fixed pause before one beat.
  int          srs_gap_chance = 0;
  int          srs_gap_longest = 1;
  int          srs_pause_beat = -1;
  int          srs_pause_length = 0;
  int          srs_idle = 0;
  logic [31:0] srs_random = 32'h9E37_79B9;

  function automatic int srs_gap();
    srs_random = xorshift(srs_random);
    if (int'(srs_random[15:8]) >= srs_gap_chance) return 0;
    return 1 + int'(srs_random[31:16]) % srs_gap_longest;
  endfunction

  task automatic srs_gaps(input int chance, input int longest);
    srs_gap_chance = chance;
    srs_gap_longest = longest;
  endtask

  always @(posedge clk) begin
    if (srs_valid && srs_ready) begin
      if (in_reset) fail("SRS beat accepted during rst_n");
      srs_last_cycle = cycle;
      srs_beat++;
      if (srs_beat == 64) srs_group0_cycle = cycle;
      if (srs_beat >= srs_end) srs_active = 1'b0;
      srs_idle = srs_gap();
      if (srs_beat == srs_pause_beat) srs_idle += srs_pause_length;
    end
    if (srs_valid && !srs_ready) srs_wait_cycles++;
    if (monitors_on && !reset_window && srs_ready && !srs_enabled && !srs_start_pending) begin
      fail("srs_ready high before START was written");
    end
    if (srs_idle > 0) begin
      srs_idle--;
      srs_valid <= 1'b0;
    end else begin
      srs_valid <= srs_active;
    end
    srs_data <= srs_mem[srs_set * SRS_BEATS + (srs_beat < SRS_BEATS ? srs_beat : 0)];
  end

  task automatic send_srs(input int set, input int first, input int count);
    @(negedge clk);
    srs_set = set;
    srs_beat = first;
    srs_end = first + count;
    srs_idle = 0;
    srs_active = 1'b1;
  endtask

  task automatic wait_srs_done(input longint limit);
    longint start;
    start = cycle;
    while (srs_active && cycle - start < limit) @(negedge clk);
    if (srs_active) fail($sformatf("SRS beat %0d not accepted after %0d cycles", srs_beat, limit));
  endtask

  // Register port

  bit reg_busy = 1'b0;
  bit reg_abort = 1'b0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit immediate = 1'b0);
    int waited;
    while (reg_busy) @(negedge cfg_clk);
    reg_busy = 1'b1;
    if (!immediate) @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    read_data = '0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!reg_ack && !reg_abort && waited < 400);
    if (reg_abort) begin
      reg_req = 1'b0;
      reg_busy = 1'b0;
      return;
    end
    if (!reg_ack) fail($sformatf("no reg_ack for the %0s of %h", write ? "write" : "read", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack && waited < 400);
    if (reg_ack) fail($sformatf("reg_ack stays high after %h", address));
    reg_busy = 1'b0;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
    if (address[15:2] == ADDR_CTRL[15:2]) out_shift = int'(value[3:0]);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] seen;
    read_reg(address, seen);
    if ((seen & mask) != (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, seen, value, mask));
    end
  endtask

  task automatic start_srs();
    srs_start_pending = 1'b1;
    write_reg(ADDR_SRS_CTRL, 32'h1);
    srs_enabled = 1'b1;
    srs_start_pending = 1'b0;
  endtask

  bit cfg_in_reset = 1'b0;
  bit cfg_reset_window = 1'b0;

  always @(posedge cfg_clk) begin
    if (monitors_on && !cfg_reset_window && reg_ack && !reg_req && !reg_busy) fail("reg_ack without a request");
    if (cfg_in_reset && reg_ack) fail("reg_ack high during cfg_rst_n");
  end

  // The reset needs two cfg_clk cycles to reach the logic and one more edge
  // to clear reg_ack, so reg_ack is judged from the fourth edge on.
  task automatic apply_cfg_rst(input int low_cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_reset_window = 1'b1;
    reg_abort = 1'b1;
    repeat (3) @(negedge cfg_clk);
    cfg_in_reset = 1'b1;
    repeat (low_cycles - 3) @(negedge cfg_clk);
    cfg_in_reset = 1'b0;
    reg_abort = 1'b0;
    cfg_rst_n = 1'b1;
    cfg_reset_window = 1'b0;
  endtask

  // Slot strobe

  longint strobe_cycle = 0;

  task automatic strobe(input int length = 1);
    @(negedge clk);
    slot_strobe = 1'b1;
    strobe_cycle = cycle;
    if (set_ready_seen && !swap_armed && beats_accepted >= marking_end_beat) swap_armed = 1'b1;
    repeat (length) @(negedge clk);
    slot_strobe = 1'b0;
  endtask

  // GS_STATUS fields
  function automatic int groups_done(input logic [31:0] status);
    return int'(status[5:0]);
  endfunction

  // Strobes while waiting are given only when the set is clearly incomplete,
  // because the bench learns of a finished set a register read late.
  task automatic wait_set_ready(input longint limit, input int set, output longint ready_cycle,
                                input longint strobe_period = 0);
    logic [31:0] status;
    logic [31:0] refresh;
    longint start;
    longint last_strobe;
    longint first_poll;
    int first_groups;
    longint refresh_low;
    longint spacing;
    start = cycle;
    last_strobe = cycle;
    first_poll = -1;
    first_groups = 0;
    refresh_low = REFRESH_LIMIT + 1;
    ready_cycle = 0;
    do begin
      read_reg(ADDR_GS_STATUS, status);
      if (strobe_period > 0 && !status[8] && groups_done(status) <= GROUPS - 3 && cycle - last_strobe >= strobe_period) begin
        strobe();
        last_strobe = cycle;
      end

      // every group's count, whichever working area it used
      if (groups_done(status) > 0 && !status[8]) begin
        read_reg(ADDR_REFRESH_LAST, refresh);
        if (refresh == 0 || refresh > REFRESH_LIMIT) begin
          fail($sformatf("REFRESH_LAST %0d with %0d groups written", refresh, groups_done(status)));
        end
        if (refresh < refresh_low) refresh_low = refresh;
        if (first_poll < 0) begin
          first_poll = cycle;
          first_groups = groups_done(status);
        end
      end
    end while (!status[8] && cycle - start < limit);
    if (!status[8]) begin
      fail($sformatf("SRS set %s not ready after %0d cycles, %0d groups written", set_names[set], limit, groups_done(status)));
      return;
    end
    ready_cycle = cycle;
    if (groups_done(status) != GROUPS) fail($sformatf("GS_STATUS %h: SET_READY with %0d groups", status, groups_done(status)));

    // A group's count covers at least its own computation, and the unit works
    // on one group at a time, so no count can be much shorter than the spacing
    // of finished groups. The margin covers the register reads.
    if (first_poll >= 0 && GROUPS - first_groups >= 8) begin
      spacing = (ready_cycle - first_poll) / (GROUPS - first_groups);
      if (refresh_low + 256 < spacing) begin
        fail($sformatf("REFRESH_LAST went down to %0d while groups finished %0d cycles apart", refresh_low, spacing));
      end
    end
    set_ready_seen = 1'b1;
    ready_set = set;
  endtask

  // Resets

  // Whatever was in flight when rst_n fell is dropped from the expected
  // streams, and the next symbol, if any, is offered during the reset.
  task automatic apply_rst(input int low_cycles, input int resume_symbol = -1);
    @(negedge clk);
    rst_n = 1'b0;
    reset_window = 1'b1;
    source_hold = 1'b1;
    srs_active = 1'b0;
    repeat (3) @(negedge clk);
    in_reset = 1'b1;
    @(negedge clk);

    // flush the bench's state
    source_active = 1'b0;
    symbol_queue.delete();
    source_backlog = 0;
    for (int partition = 0; partition < 4; partition++) expected[partition].delete();
    packet_beat = 0;
    active_set = NO_SET;
    swap_armed = 1'b0;
    set_ready_seen = 1'b0;
    srs_enabled = 1'b0;
    out_shift = 0;
    marking_end_beat = 0;
    previous_symbol = -1;
    if (resume_symbol >= 0) queue_symbol(resume_symbol, SOURCE_FULL);
    source_hold = 1'b0;

    if (low_cycles > 4) repeat (low_cycles - 4) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (2) @(negedge clk);
    reset_window = 1'b0;
  endtask

  task automatic expect_reset_values(input string what);
    expect_reg(ADDR_ID, '1, ID_VALUE, what);
    expect_reg(ADDR_CTRL, '1, 32'h0, what);
    expect_reg(ADDR_SRS_CTRL, '1, 32'h0, what);
    expect_reg(ADDR_SRS_STATUS, '1, 32'h0, what);
    expect_reg(ADDR_GS_STATUS, '1, 32'h0, what);
    expect_reg(ADDR_REFRESH_LAST, '1, 32'h0, what);
    expect_reg(ADDR_REFRESH_MAX, '1, 32'h0, what);
    expect_reg(ADDR_SLOT_CYCLES, '1, 32'h0, what);
    expect_reg(ADDR_SWAP_COUNT, '1, 32'h0, what);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    monitors_on = 1'b1;
  endtask

  // Status after a swap
  task automatic expect_swapped(input int count, input int bank, input string what);
    expect_reg(ADDR_SWAP_COUNT, 32'hFFFF, count, what);
    expect_reg(ADDR_GS_STATUS, 32'h000F_1300, {12'h0, {4{bank[0]}}, 4'h1, 4'h0, 8'h0}, what);
  endtask

  // START, one SRS set and the wait for its weights
  task automatic prepare_set(input int set, input longint limit);
    longint ready_cycle;
    if (!srs_enabled) start_srs();
    send_srs(set, 0, SRS_BEATS);
    wait_srs_done(20000);
    wait_set_ready(limit, set, ready_cycle);
  endtask

  `include "bfc_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    begin
      int seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      generator = seed;
      egress_random = 32'h1234_5678 ^ seed;
      srs_random = 32'h9E37_79B9 ^ seed;
    end
    load_cases();
    for (int set = 0; set < set_count; set++) check_reference(set);
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "reset_clk": begin
        test_reset_clk();
        test_reset_ports();
      end
      "reset_cfg": begin
        test_reset_cfg();
        test_cfg_reset_phases();
      end
      "cfg_reset_phases": test_cfg_reset_phases();
      "srs_reset": begin
        test_srs_reset();
        test_correlated_set();
      end
      "regs": begin
        test_regs();
        test_reg_reset_ack();
      end
      "egress_hold": test_egress_hold();
      "short_group_muted": test_short_group_muted();
      "strobe_cases": begin
        test_strobe_cases();
        test_strobe_through_reset();
      end
      "srs_overlap": test_srs_overlap();
      "srs_restart": test_srs_restart();
      "muted_symbol0": test_muted_symbol0();
      "start_while_gated": test_start_while_gated();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (packets_seen == 0 && test_name != "regs" && test_name != "reset_cfg") begin
      fail("no egress packet seen");
    end
    $display("run %s: %0d of %0d packets checked, %0d beats in, %0d swaps, %0d cycles", test_name, packets_seen,
             packets_expected, beats_accepted, swaps_marked, cycle);
    finish_run();
  end

endmodule
