// Runs of bfc_tb, one task each

task automatic wait_cycles(input longint count);
  repeat (count) @(negedge clk);
endtask

task automatic wait_groups(input int at_least, input longint limit, output logic [31:0] status);
  longint start;
  start = cycle;
  do begin
    read_reg(ADDR_GS_STATUS, status);
  end while (groups_done(status) < at_least && !status[8] && cycle - start < limit);
  if (groups_done(status) < at_least && !status[8]) begin
    fail($sformatf("only %0d groups written after %0d cycles", groups_done(status), limit));
  end
endtask

task automatic run_symbols(input longint limit);
  wait_source_done(limit);
  wait_egress_drained(20000);
endtask

task automatic test_workload();
  longint worst;
  longint ready_cycle;
  longint srs_first_full;
  longint srs_done;
  longint window_start;
  logic [31:0] refresh_max;
  logic [31:0] refresh_last;

  write_reg(ADDR_CTRL, set_shift[SET_TYPICAL]);
  start_srs();
  egress_mode = EGRESS_READY;

  // three symbols, source never idle
  measure_symbols = 1'b1;
  queue_symbol(9, SOURCE_FULL);
  queue_symbol(10, SOURCE_FULL);
  queue_symbol(11, SOURCE_FULL);
  wait_source_done(4 * SYMBOL_LIMIT);
  measure_symbols = 1'b0;
  worst = 0;
  for (int index = 1; index < symbol_durations.size(); index++) begin
    if (symbol_durations[index] > worst) worst = symbol_durations[index];
  end
  $display("FIGURE symbol_cycles %0d", worst);
  if (symbol_durations.size() != 3) fail($sformatf("%0d back-to-back symbols timed, not 3", symbol_durations.size()));
  if (worst > SYMBOL_LIMIT) fail($sformatf("a symbol took %0d cycles, over %0d", worst, SYMBOL_LIMIT));

  // Line rate, with the SRS set sent at the start of the second symbol. The
  // stall figures start halfway into the first symbol, because its start still
  // drains the windows that the back-to-back symbols left full.
  queue_symbol(12, SOURCE_LINE);
  queue_symbol(13, SOURCE_LINE);
  wait_beat(SYMBOL_BEATS / 2);
  measure_ready_low = 1'b1;
  while (!(source_active && source_symbol == 13)) @(negedge clk);
  send_srs(SET_TYPICAL, 0, SRS_BEATS);
  wait_srs_done(20000);
  srs_first_full = srs_group0_cycle;
  srs_done = srs_last_cycle;
  wait_source_done(3 * SYMBOL_LIMIT);
  measure_ready_low = 1'b0;
  $display("FIGURE ready_low_max %0d", ready_low_max);
  $display("FIGURE source_backlog_max %0d", backlog_max);
  wait_egress_drained(20000);

  // idle, slot strobe running, until the set is ready
  wait_set_ready(3 * SYMBOL_LIMIT, SET_TYPICAL, ready_cycle, 12000);
  if (ready_cycle - srs_done > READY_LIMIT) begin
    fail($sformatf("set ready %0d cycles after the last SRS estimate, over %0d", ready_cycle - srs_done, READY_LIMIT));
  end
  read_reg(ADDR_REFRESH_MAX, refresh_max);
  read_reg(ADDR_REFRESH_LAST, refresh_last);
  $display("FIGURE refresh_cycles %0d", refresh_max[11:0]);
  $display("set ready %0d cycles after the last SRS estimate, %0d after group 0 was complete",
           ready_cycle - srs_done, ready_cycle - srs_first_full);
  if (refresh_max[11:0] == 0 || refresh_max[11:0] > REFRESH_LIMIT) begin
    fail($sformatf("REFRESH_MAX %0d outside 1 to %0d", refresh_max[11:0], REFRESH_LIMIT));
  end
  if (refresh_last[11:0] == 0 || refresh_last[11:0] > refresh_max[11:0]) begin
    fail($sformatf("REFRESH_LAST %0d against REFRESH_MAX %0d", refresh_last[11:0], refresh_max[11:0]));
  end

  // The groups run one after another, so 35 counts of at most REFRESH_MAX
  // cover the whole set, less the load overlap. The slack is for the gaps
  // between groups and the register read.
  if (ready_cycle - srs_first_full > GROUPS * (longint'(refresh_max[11:0]) + 16) + 400) begin
    fail($sformatf("the set took %0d cycles, more than 35 groups of REFRESH_MAX %0d", ready_cycle - srs_first_full,
                   refresh_max[11:0]));
  end

  // idle power window
  wait_cycles(2000);
  $display("FIGURE idle_start_ns %0.1f", $realtime);
  window_start = cycle;
  wait_cycles(1000);
  strobe();
  expect_reg(ADDR_GS_STATUS, 32'h0000_0300, 32'h0000_0300, "strobe with a ready set");
  while (cycle - window_start < 7000) @(negedge clk);
  strobe();
  while (cycle - window_start < 12000) @(negedge clk);
  $display("FIGURE idle_end_ns %0.1f", $realtime);

  // line rate after the swap
  queue_symbol(0, SOURCE_LINE);
  wait_beat(1);
  wait_cycles(4000);
  $display("FIGURE load_start_ns %0.1f", $realtime);
  wait_cycles(30000);
  $display("FIGURE load_end_ns %0.1f", $realtime);
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(1, 1, "after the swap");
  if (swaps_marked != 1) fail($sformatf("%0d swaps expected by the bench, not 1", swaps_marked));

  // Egress held from the first beat of a symbol
  // Every window fills and none can drain, so the stream must stop on the
  // window credits. The last two passes start a cycle apart to shift the phase.
  hold_from_first_beat(1, 3000);
  hold_from_first_beat(2, 3000);
  hold_from_first_beat(3, 3001);

  gate_hang_probe(4);

  // The cell-DTX stretch runs only for the power record (+dtx)
  if ($test$plusargs("dtx")) dtx_stretch(6);
endtask

// Cell DTX: every other symbol muted at line rate, with an SRS set and its
// weight computation going on. Each sent symbol's last beat marks the next
// symbol muted, and nothing is sent for that symbol's time. The window
// between the two figures holds two such pairs, and the bound gate-closing
// check counts each partition's gated cycles inside it.
bit dtx_window = 1'b0;

task automatic dtx_stretch(input int first_symbol);
  egress_mode = EGRESS_READY;
  wait_egress_drained(20000);
  wait_cycles(2 * GATE_HANG);
  $display("FIGURE dtx_start_ns %0.1f", $realtime);
  dtx_window = 1'b1;
  for (int pair = 0; pair < 2; pair++) begin
    queue_symbol(first_symbol + 2 * pair, SOURCE_LINE, 1'b1);
    if (pair == 0) begin
      wait_beat(1);
      send_srs(SET_TYPICAL, 0, SRS_BEATS);
    end
    wait_source_done(2 * SYMBOL_LIMIT);
    wait_cycles(SYMBOL_LIMIT);
  end
  dtx_window = 1'b0;
  $display("FIGURE dtx_end_ns %0.1f", $realtime);
  wait_srs_done(20000);
  wait_egress_drained(20000);
endtask

task automatic hold_from_first_beat(input int symbol, input int idle_cycles);
  longint accepted;

  wait_cycles(idle_cycles);
  egress_mode = EGRESS_HOLD;
  queue_symbol(symbol, SOURCE_FULL);
  wait_beat(1);
  do begin
    accepted = beats_accepted;
    wait_cycles(1000);
  end while (beats_accepted != accepted && source_active);
  if (!source_active) fail("a whole symbol was accepted with the egress held");
  $display("egress held from the first beat: the ingress stopped after %0d beats", source_beat);
  egress_mode = EGRESS_READY;
  run_symbols(2 * SYMBOL_LIMIT);
endtask

task automatic wait_held();
  while (!(source_active && source_beat == hold_before_beat)) @(negedge clk);
endtask

// Root gate hang of partition 3
// The source stops before PRB 24 until every packet is out, so the partition's
// first window starts behind a closed gate. It stops again before PRB 28 until
// that window is out and then 23 cycles more. The gate must still be open
// then, since the partition went quiet well inside the 32-cycle hang, so the
// second window leaves sooner after its last beat than the first.
task automatic gate_hang_probe(input int symbol);
  longint closed_latency;
  longint open_latency;

  egress_mode = EGRESS_READY;
  hold_before_beat = 24 * PRB_BEATS;
  queue_symbol(symbol, SOURCE_FULL);
  wait_held();
  wait_egress_drained(20000);
  wait_cycles(2 * GATE_HANG);

  hold_before_beat = 28 * PRB_BEATS;
  wait_held();
  wait_egress_drained(20000);
  wait_cycles(23);
  hold_before_beat = -1;
  run_symbols(2 * SYMBOL_LIMIT);

  closed_latency = prb_out_cycle[24] - prb_in_cycle[27];
  open_latency = prb_out_cycle[28] - prb_in_cycle[31];
  $display("partition 3: first packet %0d cycles after the window's last beat behind a closed gate, %0d after 23 quiet cycles",
           closed_latency, open_latency);
  if (open_latency >= closed_latency) begin
    fail($sformatf("partition 3: window at PRB 28 left %0d cycles after its last beat following 23 quiet cycles, no sooner than the one at PRB 24 behind a closed gate (%0d)",
                   open_latency, closed_latency));
  end
endtask

task automatic test_reset_clk();
  logic [31:0] status;

  write_reg(ADDR_CTRL, set_shift[SET_TYPICAL]);
  prepare_set(SET_TYPICAL, 3 * SYMBOL_LIMIT);
  strobe();
  egress_mode = EGRESS_RANDOM;
  queue_symbol(0, SOURCE_FULL);
  wait_beat(10000);

  // rst_n in mid-traffic, with a register read waiting across it
  fork
    apply_rst(40, 1);
    begin
      wait_cycles(12);
      read_reg(ADDR_GS_STATUS, status);
      if (status != 0) fail($sformatf("GS_STATUS read across rst_n gives %h, not its reset value", status));
    end
  join
  expect_reset_values("after rst_n in traffic");

  // a new set while the zero-output symbol streams
  write_reg(ADDR_CTRL, set_shift[SET_ILLCOND]);
  prepare_set(SET_ILLCOND, 3 * SYMBOL_LIMIT);
  run_symbols(2 * SYMBOL_LIMIT);
  strobe();
  queue_symbol(0, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(1, 1, "before the second reset");

  // rst_n with every gate closed, then a write and a beat in the first cycle
  wait_cycles(2000);
  fork
    apply_rst(6, 2);
    begin
      @(posedge rst_n);
      write_reg(ADDR_CTRL, 32'h3);
    end
  join
  expect_reg(ADDR_CTRL, '1, 32'h3, "write in the first cycle after rst_n");
  expect_reg(ADDR_GS_STATUS, '1, 32'h0, "after rst_n with the gates closed");
  expect_reg(ADDR_SWAP_COUNT, '1, 32'h0, "after rst_n with the gates closed");
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0, "after rst_n with the gates closed");
  run_symbols(2 * SYMBOL_LIMIT);
endtask

// rst_n with every port open
// The ports are sampled at falling edges, which gives the level that the next
// rising edge sees. They must be low from the third edge after rst_n falls
// until the reset has reached the logic and run its 8 cycles there.
string  port_names [3] = '{"s_axis_ant_tready", "srs_ready", "m_axis_lyr_tvalid"};
int     ports_high_early [3] = '{default: 0};
int     reset_lengths [8] = '{2, 12, 3, 9, 5, 2, 7, 4};
int     reset_passes = 8;

function automatic logic [2:0] port_levels();
  return {m_axis_lyr_tvalid, srs_ready, s_axis_ant_tready};
endfunction

task automatic wait_ports_high(input longint limit);
  longint start;
  start = cycle;
  while (port_levels() != 3'b111 && cycle - start < limit) @(negedge clk);
  if (port_levels() != 3'b111) fail($sformatf("ports %b, not all high, after %0d cycles of traffic", port_levels(), limit));
endtask

// apply_rst's flush, repeated because eco/tb.patch takes apply_rst's lines as context
task automatic forget_traffic(input int resume_symbol);
  source_active = 1'b0;
  symbol_queue.delete();
  source_backlog = 0;
  srs_active = 1'b0;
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
endtask

// Edge k counts rising edges from the fall, which comes between edges 0 and 1
task automatic reset_in_traffic(input int low_cycles, input int resume_symbol, input int pass);
  logic [2:0] levels;
  @(negedge clk);
  rst_n = 1'b0;
  reset_window = 1'b1;
  for (int k = 2; k <= low_cycles + 10; k++) begin
    @(negedge clk);
    levels = port_levels();
    if (k == 2) begin
      for (int port = 0; port < 3; port++) ports_high_early[port] += levels[port];
    end else begin
      for (int port = 0; port < 3; port++) begin
        if (levels[port]) begin
          fail($sformatf("%s high at edge %0d after rst_n fell, pass %0d with rst_n low for %0d cycles",
                         port_names[port], k, pass, low_cycles));
        end
      end
    end
    if (k == 3) forget_traffic(resume_symbol);
    if (k == low_cycles + 1) rst_n = 1'b1;
  end
  reset_window = 1'b0;
endtask

task automatic test_reset_ports();
  egress_mode = EGRESS_READY;
  queue_symbol(0, SOURCE_FULL);
  for (int pass = 0; pass < reset_passes; pass++) begin
    start_srs();
    wait_beat(2000);
    send_srs(SET_TYPICAL, 0, SRS_BEATS);
    wait_cycles(100 + 150 * pass);

    // a different cycle of the traffic each time
    wait_ports_high(2000);
    wait_cycles(pass % 3);
    reset_in_traffic(reset_lengths[pass], pass + 1, pass);
    expect_reset_values($sformatf("after rst_n of %0d cycles in traffic", reset_lengths[pass]));
  end
  run_symbols(2 * SYMBOL_LIMIT);

  $display("%0d resets in traffic, high at the second edge after the fall: %s %0d, %s %0d, %s %0d", reset_passes,
           port_names[0], ports_high_early[0], port_names[1], ports_high_early[1], port_names[2], ports_high_early[2]);
  for (int port = 0; port < 3; port++) begin
    if (ports_high_early[port] == 0) fail($sformatf("%s was never high when rst_n fell, so its check saw nothing", port_names[port]));
  end
endtask

task automatic test_reset_cfg();
  logic [31:0] value;
  logic [31:0] ignored;

  write_reg(ADDR_CTRL, 32'h1);
  start_srs();
  egress_mode = EGRESS_RANDOM;
  queue_symbol(0, SOURCE_FULL);
  wait_beat(3000);

  // cfg_rst_n during a read, then a read in the first cycle after it
  fork
    read_reg(ADDR_ID, ignored);
    begin
      @(posedge reg_req);
      repeat (2) @(negedge cfg_clk);
      apply_cfg_rst(5);
      reg_access(1'b0, ADDR_CTRL, '0, value, 1'b1);
      if (value != 32'h1) fail($sformatf("CTRL reads %h after cfg_rst_n, not 1", value));
    end
  join
  expect_reg(ADDR_SRS_STATUS, 32'h0001_0000, 32'h0001_0000, "cfg_rst_n left SRS enabled");
  expect_reg(ADDR_ID, '1, ID_VALUE, "after cfg_rst_n");
  run_symbols(2 * SYMBOL_LIMIT);

  // cfg_rst_n during a write with the carrier idle, which may land once or not at all
  fork
    write_reg(ADDR_CTRL, 32'h2);
    begin
      @(posedge reg_req);
      repeat (3) @(negedge cfg_clk);
      apply_cfg_rst(5);
      reg_access(1'b0, ADDR_CTRL, '0, value, 1'b1);
      if (value != 32'h1 && value != 32'h2) fail($sformatf("CTRL reads %h after an interrupted write", value));
    end
  join
  write_reg(ADDR_CTRL, 32'h1);
  expect_reg(ADDR_CTRL, '1, 32'h1, "write after cfg_rst_n");
  queue_symbol(1, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
endtask

task automatic test_srs_reset();
  write_reg(ADDR_CTRL, set_shift[SET_FULLSCALE]);
  srs_gaps(32, 12);
  start_srs();
  send_srs(SET_TYPICAL, 0, SRS_BEATS);
  while (srs_beat < 1000) @(negedge clk);
  apply_rst(20);

  // the source offers beat 0 of a new set, which must wait for START
  send_srs(SET_FULLSCALE, 0, SRS_BEATS);
  wait_cycles(400);
  if (srs_beat != 0) fail($sformatf("%0d SRS beats accepted after rst_n without START", srs_beat));
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0, "SRS after rst_n");
  write_reg(ADDR_CTRL, set_shift[SET_FULLSCALE]);
  start_srs();
  wait_srs_done(20000);
  begin
    longint ready_cycle;
    wait_set_ready(3 * SYMBOL_LIMIT, SET_FULLSCALE, ready_cycle);
  end
  expect_reg(ADDR_SRS_STATUS, 32'h0001_0FFF, 32'h0001_0000, "after a whole set");

  strobe();
  egress_mode = EGRESS_RANDOM;
  queue_symbol(0, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(1, 1, "after the set that followed rst_n");
endtask

// Two nearly parallel layers in every group
// The weights of such a group span far more than those of an ordinary one,
// so the back substitution runs near the limits of its working words.
task automatic test_correlated_set();
  write_reg(ADDR_CTRL, set_shift[SET_CORRELATED]);
  start_srs();
  prepare_set(SET_CORRELATED, 3 * SYMBOL_LIMIT);

  strobe();
  wait_cycles(200);
  queue_symbol(0, SOURCE_FULL);
  queue_symbol(1, SOURCE_FULL);
  run_symbols(3 * SYMBOL_LIMIT);
  expect_swapped(2, 0, "swap to the correlated set");
endtask

logic [15:0] read_only [6] = '{ADDR_ID, ADDR_SRS_STATUS, ADDR_GS_STATUS, ADDR_REFRESH_LAST,
                               ADDR_SLOT_CYCLES, ADDR_SWAP_COUNT};
logic [15:0] unused [9] = '{16'h0024, 16'h0028, 16'h003C, 16'h0040, 16'h0044, 16'h0100,
                            16'h1004, 16'h8000, 16'hFFFC};
int read_only_count = 6;
int unused_count = 9;

task automatic test_regs();
  logic [31:0] status;
  logic [31:0] last;
  longint first;

  expect_reset_values("reset value");

  // CTRL
  write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
  expect_reg(ADDR_CTRL, '1, 32'h0000_000F, "CTRL holds OUT_SHIFT alone");
  write_reg(ADDR_CTRL, 32'h5);
  expect_reg(ADDR_CTRL, '1, 32'h5, "CTRL");
  expect_reg(16'h0003, '1, ID_VALUE, "address bits [1:0] ignored");
  write_reg(16'h0006, 32'h3);
  expect_reg(ADDR_CTRL, '1, 32'h3, "address bits [1:0] ignored on a write");

  // read-only and unused addresses
  for (int index = 0; index < read_only_count; index++) write_reg(read_only[index], 32'hFFFF_FFFF);
  expect_reg(ADDR_ID, '1, ID_VALUE, "ID after a write");
  for (int index = 1; index < read_only_count; index++) begin
    expect_reg(read_only[index], '1, 32'h0, "read-only register after a write");
  end
  for (int index = 0; index < unused_count; index++) begin
    write_reg(unused[index], 32'hFFFF_FFFF);
    expect_reg(unused[index], '1, 32'h0, "unused address");
  end
  expect_reg(ADDR_CTRL, '1, 32'h3, "CTRL after writes to other addresses");

  // SRS_CTRL and SRS_STATUS
  send_srs(SET_TYPICAL, 0, 128);
  write_reg(ADDR_SRS_CTRL, 32'h0);
  wait_cycles(200);
  if (srs_beat != 0) fail("SRS beats accepted after a write of 0 to SRS_CTRL");
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0, "SRS_CTRL written 0");
  srs_active = 1'b0;
  wait_cycles(4);
  start_srs();
  expect_reg(ADDR_SRS_CTRL, '1, 32'h0, "SRS_CTRL reads 0");
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0001_0000, "SRS enabled");
  send_srs(SET_TYPICAL, 0, 100);
  wait_srs_done(2000);
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0001_0000 | 100, "SRS count");
  send_srs(SET_TYPICAL, 100, 28);
  wait_srs_done(2000);
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0001_0000 | 128, "SRS count");

  // SLOT_CYCLES, and strobes with the set incomplete
  strobe();
  first = strobe_cycle;
  wait_cycles(1000);
  strobe();
  expect_reg(ADDR_SLOT_CYCLES, '1, strobe_cycle - first, "SLOT_CYCLES");
  strobe(5);
  first = strobe_cycle;
  wait_cycles(600);
  strobe();
  expect_reg(ADDR_SLOT_CYCLES, '1, strobe_cycle - first, "SLOT_CYCLES after a five-cycle strobe");

  // refresh counters
  wait_groups(2, 10000, status);
  if (groups_done(status) != 2) fail($sformatf("GS_STATUS %h after two groups of estimates", status));
  if (status[9] || status[8] || status[12]) fail($sformatf("GS_STATUS %h: strobes with an incomplete set changed it", status));
  read_reg(ADDR_REFRESH_LAST, last);
  if (last == 0 || last > REFRESH_LIMIT) fail($sformatf("REFRESH_LAST %0d", last));
  expect_reg(ADDR_REFRESH_MAX, 32'hFFFF_F000, 32'h0, "REFRESH_MAX upper bits");
  read_reg(ADDR_REFRESH_MAX, status);
  if (status < last || status > REFRESH_LIMIT) fail($sformatf("REFRESH_MAX %0d against REFRESH_LAST %0d", status, last));
  write_reg(ADDR_REFRESH_MAX, 32'hABC);
  expect_reg(ADDR_REFRESH_MAX, '1, 32'h0, "REFRESH_MAX cleared by a write");
  expect_reg(ADDR_REFRESH_LAST, '1, last, "REFRESH_LAST after clearing REFRESH_MAX");
  expect_reg(ADDR_SWAP_COUNT, '1, 32'h0, "SWAP_COUNT");

  // START restarts the count
  start_srs();
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0001_0000, "SRS count after START");
  expect_reg(ADDR_ID, '1, ID_VALUE, "ID");

  refresh_phases();
endtask

// Group 0 at each phase of the op slot
// The unit's slot counter stops with its clock gate, and each REFRESH_MAX write
// opens the gate for two cycles, so one to eight writes after START move group 0
// through every even phase of the slot. The counts then lie on both sides of
// 2,048, and some of them set bits [7:6], which no other run reaches.
task automatic refresh_phases();
  logic [31:0] status;
  logic [31:0] last;
  logic [31:0] most;
  int lowest;
  int highest;

  lowest = REFRESH_LIMIT;
  highest = 0;
  for (int writes = 1; writes <= 8; writes++) begin
    start_srs();
    repeat (writes) write_reg(ADDR_REFRESH_MAX, 32'h0);
    send_srs(SET_TYPICAL, 0, 64);
    wait_srs_done(2000);
    wait_groups(1, 2 * REFRESH_LIMIT, status);
    read_reg(ADDR_REFRESH_LAST, last);
    read_reg(ADDR_REFRESH_MAX, most);
    expect_reg(ADDR_GS_STATUS, '1, 32'h1, $sformatf("GS_STATUS after group 0 alone, phase pass %0d", writes));
    if (last == 0 || last > REFRESH_LIMIT || most != last) begin
      fail($sformatf("REFRESH_MAX %0d after group 0 alone, whose count is %0d, phase pass %0d", most, last, writes));
    end
    if (int'(last) < lowest) lowest = int'(last);
    if (int'(last) > highest) highest = int'(last);
  end
  $display("group 0 alone took %0d to %0d cycles over the slot phases", lowest, highest);
endtask

task automatic test_egress_hold();
  longint accepted;

  write_reg(ADDR_CTRL, 32'h0);
  egress_mode = EGRESS_RANDOM;
  queue_symbol(0, SOURCE_FULL);
  queue_symbol(1, SOURCE_FULL);
  wait_beat(8000);

  // Hold in mid-traffic until the ingress backs up. Eight free windows are
  // at most 3,072 beats, so the ingress must have stopped after 5,000 cycles.
  egress_mode = EGRESS_HOLD;
  wait_cycles(5000);
  accepted = beats_accepted;
  wait_cycles(1000);
  if (beats_accepted != accepted) begin
    fail($sformatf("%0d beats accepted 5,000 cycles into an egress hold", beats_accepted - accepted));
  end
  egress_mode = EGRESS_RANDOM;
  wait_source_done(3 * SYMBOL_LIMIT);

  // hold right after the last beat, with the last windows still combining
  egress_mode = EGRESS_HOLD;
  wait_cycles(20 * GATE_HANG + 3000);
  if (packets_pending() == 0) fail("no packet pending during the final hold");
  egress_mode = EGRESS_RANDOM;
  wait_egress_drained(20000);

  // the ingress still works
  queue_symbol(2, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
endtask

task automatic test_short_group_muted();
  longint last_beat;

  egress_mode = EGRESS_RANDOM;
  queue_symbol(12, SOURCE_FULL, 1'b1);
  wait_source_done(2 * SYMBOL_LIMIT);
  last_beat = cycle;

  // symbol 13 is muted, and every packet must still leave
  wait_egress_drained(12000);
  $display("last packet %0d cycles after the last beat", cycle - last_beat);
  wait_cycles(2000);
  queue_symbol(0, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
endtask

task automatic test_strobe_cases();
  logic [31:0] status;
  longint ready_cycle;

  write_reg(ADDR_CTRL, set_shift[SET_TYPICAL]);
  start_srs();
  send_srs(SET_TYPICAL, 0, SRS_BEATS);
  wait_srs_done(20000);

  // strobe with the set incomplete
  wait_groups(3, 20000, status);
  if (groups_done(status) > GROUPS - 3 || status[8]) fail("set finished too early for the incomplete-set strobe");
  strobe();
  expect_reg(ADDR_GS_STATUS, 32'h0000_0200, 32'h0, "strobe with the set incomplete");
  wait_set_ready(3 * SYMBOL_LIMIT, SET_TYPICAL, ready_cycle);
  expect_reg(ADDR_GS_STATUS, 32'h0000_0300, 32'h0000_0100, "set ready after an early strobe");
  send_srs(SET_ILLCOND, 0, SRS_BEATS);
  wait_srs_done(20000);

  // late strobe, so symbol 0 keeps the old weights
  egress_mode = EGRESS_RANDOM;
  queue_symbol(0, SOURCE_FULL);
  wait_beat(5 * 8 * PRB_BEATS);
  strobe();
  expect_reg(ADDR_GS_STATUS, 32'h0000_0200, 32'h0000_0200, "late strobe arms the swap");
  queue_symbol(1, SOURCE_FULL);
  run_symbols(3 * SYMBOL_LIMIT);
  expect_reg(ADDR_SWAP_COUNT, '1, 32'h0, "no swap in the slot of a late strobe");

  // next slot, where the strobe finds the swap armed
  strobe();
  queue_symbol(0, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(1, 1, "swap a slot after the late strobe");

  // early and doubled strobe, and a strobe while the swap is marked
  wait_set_ready(3 * SYMBOL_LIMIT, SET_ILLCOND, ready_cycle);
  strobe();
  wait_cycles(200);
  strobe(3);
  expect_reg(ADDR_GS_STATUS, 32'h0000_0300, 32'h0000_0300, "doubled strobe");
  wait_cycles(1000);
  queue_symbol(0, SOURCE_FULL);
  wait_beat(500);
  strobe();
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(2, 0, "swap after an early and a doubled strobe");
  if (swaps_marked != 2) fail($sformatf("%0d swaps expected by the bench, not 2", swaps_marked));
endtask

// Strobe held high through rst_n
// Its rising edge came before the reset, so it must not count when the reset
// ends. SLOT_CYCLES then reads 0 until two more strobes have been seen.
task automatic test_strobe_through_reset();
  longint first;

  // high from 30 cycles before rst_n falls to 45 cycles after it rises
  @(negedge clk);
  slot_strobe = 1'b1;
  wait_cycles(29);
  apply_rst(5);
  wait_cycles(43);
  slot_strobe = 1'b0;

  wait_cycles(200);
  strobe();
  expect_reg(ADDR_SLOT_CYCLES, '1, 32'h0, "one strobe since a reset that a held strobe spanned");
  first = strobe_cycle;
  wait_cycles(300);
  strobe();
  expect_reg(ADDR_SLOT_CYCLES, '1, strobe_cycle - first, "SLOT_CYCLES after a held strobe and two more");
endtask

task automatic test_srs_overlap();
  longint ready_cycle;
  longint held_start;

  write_reg(ADDR_CTRL, set_shift[SET_FULLSCALE]);
  srs_gaps(32, 12);
  start_srs();
  send_srs(SET_FULLSCALE, 0, SRS_BEATS);
  wait_srs_done(20000);

  // the next set follows at once and is held back group by group
  srs_wait_cycles = 0;
  held_start = cycle;
  send_srs(SET_ILLCOND, 0, 1000);
  wait_srs_done(2 * SYMBOL_LIMIT);
  $display("1000 beats of the next set took %0d cycles, %0d of them waiting", cycle - held_start, srs_wait_cycles);
  if (srs_wait_cycles < 10 * 1000) fail($sformatf("the next set was held back only %0d cycles", srs_wait_cycles));
  wait_set_ready(3 * SYMBOL_LIMIT, SET_FULLSCALE, ready_cycle);

  // START in the middle of that set keeps the finished one
  start_srs();
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0001_0000, "START in the middle of a set");
  expect_reg(ADDR_GS_STATUS, 32'h0000_0100, 32'h0000_0100, "finished set kept across START");
  send_srs(SET_TINY, 0, SRS_BEATS);
  wait_srs_done(20000);

  strobe();
  egress_mode = EGRESS_RANDOM;
  queue_symbol(0, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(1, 1, "first swap");

  wait_set_ready(3 * SYMBOL_LIMIT, SET_TINY, ready_cycle);
  write_reg(ADDR_CTRL, set_shift[SET_TINY]);
  strobe();
  queue_symbol(0, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(2, 0, "second swap");
endtask

// Restarts with group 1 a cycle later each time
// Group 0 is loaded as soon as its last beat is in, while group 1 is still being
// written into the same SRS macro, and reads wait behind writes there. Each pass
// moves the last beats of group 1 one cycle further into the load, so a read
// lost behind them shows as a group that is never written.
task automatic restart_sweep(input int passes);
  logic [31:0] status;
  longint start;

  for (int pause = 0; pause < passes; pause++) begin
    start_srs();
    expect_reg(ADDR_GS_STATUS, 32'h0000_003F, 32'h0, $sformatf("group count after START, pass %0d", pause));
    srs_pause_beat = 64;
    srs_pause_length = pause;
    send_srs(SET_TYPICAL, 0, 128);
    wait_srs_done(2000);

    start = cycle;
    do begin
      read_reg(ADDR_GS_STATUS, status);
    end while (groups_done(status) == 0 && cycle - start < 2 * REFRESH_LIMIT);
    if (groups_done(status) == 0) begin
      fail($sformatf("group 0 not written %0d cycles after group 1 came in with a pause of %0d cycles",
                     2 * REFRESH_LIMIT, pause));
    end
  end
  srs_pause_beat = -1;
  $display("%0d restarts with group 1 delayed by 0 to %0d cycles", passes, passes - 1);
endtask

task automatic test_srs_restart();
  logic [31:0] status;
  longint ready_cycle;

  write_reg(ADDR_CTRL, set_shift[SET_FULLSCALE]);

  // Group 1 ends about 60 cycles into the 85-cycle load, so 32 passes reach past the load
  restart_sweep(32);

  // sets with pauses from here on
  srs_gaps(32, 12);
  start_srs();
  send_srs(SET_TYPICAL, 0, SRS_BEATS);
  wait_srs_done(20000);

  // START five groups into the computation
  wait_groups(5, 3 * SYMBOL_LIMIT, status);
  if (groups_done(status) > 8 || status[8]) fail($sformatf("GS_STATUS %h: too late for a START in mid-set", status));
  start_srs();
  expect_reg(ADDR_GS_STATUS, 32'h0000_033F, 32'h0, "group count after START in mid-set");
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0001_0000, "SRS count after START in mid-set");

  // the new set, with a third one right behind it
  send_srs(SET_FULLSCALE, 0, SRS_BEATS);
  wait_srs_done(20000);
  send_srs(SET_TINY, 0, SRS_BEATS);
  wait_set_ready(3 * SYMBOL_LIMIT, SET_FULLSCALE, ready_cycle);

  // every group of the swapped set is the new set's
  strobe();
  egress_mode = EGRESS_RANDOM;
  wait_cycles(200);
  queue_symbol(0, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(1, 1, "swap of the set sent after START");
endtask

task automatic test_muted_symbol0();
  longint ready_cycle;

  write_reg(ADDR_CTRL, set_shift[SET_TYPICAL]);
  start_srs();
  send_srs(SET_TYPICAL, 0, SRS_BEATS);
  egress_mode = EGRESS_RANDOM;
  queue_symbol(13, SOURCE_FULL, 1'b1);
  wait_srs_done(20000);
  send_srs(SET_FULLSCALE, 0, SRS_BEATS);
  wait_set_ready(3 * SYMBOL_LIMIT, SET_TYPICAL, ready_cycle);
  run_symbols(2 * SYMBOL_LIMIT);

  // symbol 0 muted, so symbol 1 opens the slot and carries the swap
  strobe();
  wait_cycles(200);
  queue_symbol(1, SOURCE_FULL, 1'b1);
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(1, 1, "swap at symbol 1 with symbol 0 muted");
  if (swaps_marked != 1) fail($sformatf("%0d swaps expected by the bench, not 1", swaps_marked));

  // late strobe in a slot that again starts at symbol 1
  wait_set_ready(3 * SYMBOL_LIMIT, SET_FULLSCALE, ready_cycle);
  queue_symbol(1, SOURCE_FULL, 1'b1);
  wait_beat(5 * 8 * PRB_BEATS);
  strobe();
  expect_reg(ADDR_GS_STATUS, 32'h0000_0200, 32'h0000_0200, "late strobe arms the swap");
  run_symbols(2 * SYMBOL_LIMIT);
  expect_reg(ADDR_SWAP_COUNT, '1, 32'h1, "no swap in the slot of a late strobe");

  // A whole slot muted and a rising number (1, then 4) hide the slot
  // boundary, so the swap waits for symbol 2, whose number falls.
  queue_symbol(4, SOURCE_FULL, 1'b1);
  wait_cycles(200);
  queue_symbol(2, SOURCE_FULL);
  run_symbols(3 * SYMBOL_LIMIT);
  expect_swapped(2, 0, "swap at the first symbol whose number falls");
  if (swaps_marked != 2) fail($sformatf("%0d swaps expected by the bench, not 2", swaps_marked));
endtask

// Raise a request and wait for its acknowledge, leaving reg_req high
task automatic request_until_ack(input bit write, input logic [15:0] address, input logic [31:0] data);
  int waited;
  while (reg_busy) @(negedge cfg_clk);
  reg_busy = 1'b1;
  @(negedge cfg_clk);
  reg_req = 1'b1;
  reg_we = write;
  reg_addr = address;
  reg_wdata = data;
  waited = 0;
  do begin
    @(negedge cfg_clk);
    waited++;
  end while (!reg_ack && waited < 400);
  if (!reg_ack) fail($sformatf("no reg_ack for the request to %h", address));
endtask

task automatic release_request(input string what);
  int waited;
  reg_req = 1'b0;
  waited = 0;
  do begin
    @(negedge cfg_clk);
    waited++;
  end while (reg_ack && waited < 400);
  if (reg_ack) fail($sformatf("%s: reg_ack stays high after reg_req fell", what));
  reg_busy = 1'b0;
endtask

// rst_n of 8 cycles after the acknowledge, with new inputs on the held request
task automatic reset_after_ack(input logic [15:0] address, input logic [31:0] data, input string what);
  int ack_low;
  reg_addr = address;
  reg_wdata = data;
  ack_low = 0;
  fork
    apply_rst(8);
    repeat (40) begin
      @(negedge cfg_clk);
      if (!reg_ack) ack_low++;
    end
  join
  if (ack_low > 0) fail($sformatf("%s: reg_ack low in %0d of 40 cfg_clk cycles with reg_req held", what, ack_low));
  release_request(what);
endtask

task automatic test_reg_reset_ack();
  logic [31:0] value;
  longint reset_end;
  longint ack_cycle;

  // write CTRL, then turn the held request into a START
  request_until_ack(1'b1, ADDR_CTRL, 32'h5);
  reset_after_ack(ADDR_SRS_CTRL, 32'h1, "CTRL write, then SRS_CTRL");
  expect_reg(ADDR_CTRL, '1, 32'h0, "CTRL after rst_n behind its acknowledged write");
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0, "no START after rst_n behind an acknowledged write");
  send_srs(SET_TYPICAL, 0, 64);
  wait_cycles(300);
  if (srs_beat != 0) fail($sformatf("%0d SRS beats accepted without START", srs_beat));
  srs_active = 1'b0;

  // write CTRL, then show another OUT_SHIFT
  write_reg(ADDR_CTRL, 32'h2);
  request_until_ack(1'b1, ADDR_CTRL, 32'h9);
  reset_after_ack(ADDR_CTRL, 32'h3, "CTRL write, then CTRL");
  expect_reg(ADDR_CTRL, '1, 32'h0, "CTRL after rst_n behind its acknowledged write");

  // START, then CTRL
  srs_start_pending = 1'b1;
  request_until_ack(1'b1, ADDR_SRS_CTRL, 32'h1);
  srs_enabled = 1'b1;
  srs_start_pending = 1'b0;
  reset_after_ack(ADDR_CTRL, 32'h0, "START, then CTRL");
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0, "no START served again after rst_n");

  // the next accesses work as usual
  write_reg(ADDR_CTRL, 32'h7);
  expect_reg(ADDR_CTRL, '1, 32'h7, "write after the reset");
  start_srs();
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0001_0000, "START after the reset");
  send_srs(SET_TYPICAL, 0, 64);
  wait_srs_done(2000);
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0001_0040, "SRS count after the reset");

  // a write that arrives during rst_n waits for its end and is served once
  fork
    apply_rst(40);
    begin
      wait_cycles(10);
      reg_access(1'b1, ADDR_CTRL, 32'hB, value, 1'b1);
    end
    begin
      @(posedge rst_n);
      reset_end = cycle;
    end
    begin
      @(posedge reg_ack);
      ack_cycle = cycle;
    end
  join
  if (ack_cycle <= reset_end) fail("reg_ack of a write raised during rst_n came before the reset ended");
  expect_reg(ADDR_CTRL, '1, 32'hB, "write that arrived during rst_n");
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0, "SRS after the second reset");
endtask

// Read of ID cut by a cfg_rst_n of exactly two cycles
// cfg_rst_n falls `fall` cycles after reg_req rises, and the requester drops
// reg_req as it falls, though not before an edge has seen the request. A read
// of CTRL is raised as cfg_rst_n rises. Levels are sampled at falling edges of
// cfg_clk, so each is the one that the next rising edge sees.
task automatic cut_id_read(input int fall, input logic [31:0] shift, input string where);
  int waited;

  while (reg_busy) @(negedge cfg_clk);
  reg_busy = 1'b1;
  @(negedge cfg_clk);

  // ID read up to the reset
  reg_req = 1'b1;
  reg_we = 1'b0;
  reg_addr = ADDR_ID;
  reg_wdata = '0;
  for (int k = 0; k <= fall + 1; k++) begin
    if (k > 0) @(negedge cfg_clk);
    if (reg_req && reg_ack) begin
      if (reg_rdata != ID_VALUE) fail($sformatf("%s: ID read before the reset gives %h", where, reg_rdata));
      reg_req = 1'b0;
    end
    if (k == fall) cfg_rst_n = 1'b0;
    if (k >= fall && k > 0) reg_req = 1'b0;
  end
  @(negedge cfg_clk);

  // CTRL read from the first cycle after the reset
  cfg_rst_n = 1'b1;
  reg_req = 1'b1;
  reg_addr = ADDR_CTRL;
  if (reg_ack) begin
    fail($sformatf("%s: reg_ack high in the second cycle after cfg_rst_n fell, the CTRL read's first, with reg_rdata %h",
                   where, reg_rdata));
  end
  @(negedge cfg_clk);
  if (reg_ack) begin
    fail($sformatf("%s: reg_ack high in the CTRL read's second cycle, before it could be served, with reg_rdata %h",
                   where, reg_rdata));
  end
  waited = 1;
  while (!reg_ack && waited < 400) begin
    @(negedge cfg_clk);
    waited++;
  end
  if (!reg_ack) fail($sformatf("%s: no reg_ack for the CTRL read", where));
  else if (reg_rdata != shift) fail($sformatf("%s: CTRL read after the reset gives %h, not %h", where, reg_rdata, shift));

  // acknowledge held while reg_req is
  for (int k = 0; k < 3 && reg_ack; k++) begin
    @(negedge cfg_clk);
    if (!reg_ack || reg_rdata != shift) begin
      fail($sformatf("%s: reg_ack %b with reg_rdata %h while reg_req is still high", where, reg_ack, reg_rdata));
    end
  end
  release_request(where);
endtask

task automatic test_cfg_reset_phases();
  int latency;
  int passes;
  realtime start;

  write_reg(ADDR_CTRL, 32'h6);
  egress_mode = EGRESS_RANDOM;
  queue_symbol(0, SOURCE_FULL);

  // cycles from raising a read to its reg_ack
  while (reg_busy) @(negedge cfg_clk);
  reg_busy = 1'b1;
  @(negedge cfg_clk);
  reg_req = 1'b1;
  reg_we = 1'b0;
  reg_addr = ADDR_ID;
  latency = 0;
  do begin
    @(negedge cfg_clk);
    latency++;
  end while (!reg_ack && latency < 400);
  if (!reg_ack) fail("no reg_ack for the ID read before the cuts");
  release_request("ID read before the cuts");

  // Every cut point from the raise to past the acknowledge. clk, rounded to
  // 0.910 ns here, slips against cfg_clk by only 10 ps a cycle, so the sweep
  // repeats for 10 us to meet clk at phases spread over its period.
  start = $realtime;
  passes = 0;
  while ($realtime - start < 10000.0) begin
    for (int fall = 0; fall <= latency + 3; fall++) begin
      cut_id_read(fall, 32'h6, $sformatf("cfg_rst_n %0d cycles into an ID read, pass %0d", fall, passes));
      passes++;
    end
  end
  $display("%0d reads of ID cut by a two-cycle cfg_rst_n, falling 0 to %0d cycles after the request", passes,
           latency + 3);

  expect_reg(ADDR_CTRL, '1, 32'h6, "after the cut reads");
  run_symbols(2 * SYMBOL_LIMIT);
endtask

// START and a REFRESH_MAX clear while the Gram-Schmidt unit is gated
// The old set stops after group 4, so the unit finishes what it has and its gate
// closes while it waits for group 5. Both register writes are single-cycle pulses
// inside the block and must still reach the unit's flops.
task automatic test_start_while_gated();
  logic [31:0] status;
  logic [31:0] refresh_last;
  logic [31:0] refresh_max;
  logic [31:0] old_max;
  longint ready_cycle;

  write_reg(ADDR_CTRL, set_shift[SET_ILLCOND]);
  start_srs();

  // groups 0 to 4 of the old set
  send_srs(SET_TYPICAL, 0, 5 * 64);
  wait_srs_done(2000);
  wait_groups(5, 6 * REFRESH_LIMIT, status);
  wait_cycles(300);
  expect_reg(ADDR_GS_STATUS, 32'h0000_033F, 32'h0000_0005, "waiting for group 5 of the old set");
  read_reg(ADDR_REFRESH_MAX, old_max);
  if (old_max == 0 || old_max > REFRESH_LIMIT) fail($sformatf("REFRESH_MAX %0d after five groups", old_max));

  // START while the unit waits
  start_srs();
  expect_reg(ADDR_GS_STATUS, 32'h0000_033F, 32'h0, "group count after START while the unit waits for group 5");
  expect_reg(ADDR_SRS_STATUS, '1, 32'h0001_0000, "SRS count after START while the unit waits for group 5");
  expect_reg(ADDR_REFRESH_MAX, '1, old_max, "REFRESH_MAX kept across START");

  // REFRESH_MAX clear while the unit waits for group 0 of the new set
  write_reg(ADDR_REFRESH_MAX, 32'h1);
  expect_reg(ADDR_REFRESH_MAX, '1, 32'h0, "REFRESH_MAX written while the unit waits for the new set");

  // The first group of the new set must be the only one counted. REFRESH_LAST
  // is read between two GS_STATUS reads, so that no group can end in between.
  send_srs(SET_ILLCOND, 0, SRS_BEATS);
  wait_groups(1, 3 * REFRESH_LIMIT, status);
  read_reg(ADDR_REFRESH_LAST, refresh_last);
  read_reg(ADDR_REFRESH_MAX, refresh_max);
  expect_reg(ADDR_GS_STATUS, 32'h0000_013F, 32'h0000_0001, "one group of the new set while its counts are read");
  if (refresh_max != refresh_last || refresh_last == 0 || refresh_last > REFRESH_LIMIT) begin
    fail($sformatf("REFRESH_MAX %0d after the first group of the new set, whose count is %0d", refresh_max, refresh_last));
  end

  wait_srs_done(20000);
  wait_set_ready(3 * SYMBOL_LIMIT, SET_ILLCOND, ready_cycle);
  read_reg(ADDR_REFRESH_LAST, refresh_last);
  read_reg(ADDR_REFRESH_MAX, refresh_max);
  if (refresh_max < refresh_last || refresh_max == 0 || refresh_max > REFRESH_LIMIT) begin
    fail($sformatf("REFRESH_MAX %0d after the new set, with REFRESH_LAST %0d", refresh_max, refresh_last));
  end
  $display("REFRESH_MAX %0d after five groups of the old set, %0d after the new set", old_max, refresh_max);

  // symbol 0 after the swap must use the new set in every group
  strobe();
  egress_mode = EGRESS_RANDOM;
  wait_cycles(200);
  queue_symbol(0, SOURCE_FULL);
  run_symbols(2 * SYMBOL_LIMIT);
  expect_swapped(1, 1, "swap of the set sent after START");
  if (swaps_marked != 1) fail($sformatf("%0d swaps expected by the bench, not 1", swaps_marked));
endtask
