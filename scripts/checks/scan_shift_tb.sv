// Scan shift bench: a pseudo-random pattern through every chain in shift mode
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam int OBSERVED = 256;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift runs every clock at 200 MHz
  always #2.5 clk = ~clk;

`ifdef SCAN_TOP
  bfc_top dut (
    .clk       (clk),
    .cfg_clk   (clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (scan_en),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  bfc_part dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Chain table: flops and inverting stages of each chain
  int length [CHAINS];
  int inversions [CHAINS];
  int longest = 0;

  initial begin
    string table_file;
    int handle;
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "scan_shift: no +chains=FILE");
    handle = $fopen(table_file, "r");
    if (handle == 0) $fatal(1, "scan_shift: cannot open %s", table_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d\n", length[chain], inversions[chain]) != 2) $fatal(1, "scan_shift: short chain table");
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(handle);
  end

  // Pattern and check
  // Each chain gets its own 32-bit xorshift stream. Every pattern bit is kept,
  // so the output of cycle t can be held against the input of cycle t - length.
  logic [31:0] state [CHAINS];
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int failures = 0;

  initial begin
    int cycles;
    #1;
    cycles = longest + OBSERVED;
    if (cycles > MAX_CYCLES) $fatal(1, "scan_shift: a chain of %0d flops is longer than the bench allows", longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // A tester strobes late in the cycle, after a lock-up latch at the end
      // of a chain has opened on the low phase.
      @(negedge clk);
      #2.0;

      // Output of the state after cycle posedges
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ (inversions[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("FAIL scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end

      // Next input bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        pattern[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d inverting stages, %0d of %0d bits wrong", chain,
               length[chain], inversions[chain], mismatches[chain], checked[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) failures++;
    end
    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains shifted %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
