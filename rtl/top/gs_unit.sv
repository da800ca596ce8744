// Gram-Schmidt unit: zero-forcing weights of one group at a time.
//
// Every group runs the same program of 16-word vector ops on its columns: a
// modified Gram-Schmidt QR (norms, scalings, projections, updates), then back
// substitution on conj(R) Z = Q^T, one op every 16 cycles through one complex MAC.
// Operand rows are read and result rows written at fixed cycles of the op slot, so
// the program needs no interlocks, only three empty slots where a result is not yet
// back. The next group is loaded during the last ops, and the finished weights are
// rounded and sent to wgt_tx while the next group computes.
module gs_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         srs_start,
  input  logic         srs_start_early,
  input  logic [34:0]  group_full,
  output logic         hrd_req,
  output logic [5:0]   hrd_group,
  output logic [4:0]   hrd_row,
  input  logic         hrd_valid,
  input  logic [119:0] hrd_data,
  output logic         hload_done,

  input  logic         write_ok,
  output logic         wrow_valid,
  input  logic         wrow_ready,
  output logic [5:0]   wrow_group,
  output logic [4:0]   wrow_index,
  output logic [127:0] wrow_data,
  output logic         set_done,
  output logic [5:0]   groups_done,
  output logic [11:0]  refresh_last,
  output logic [11:0]  refresh_max,
  input  logic         refresh_clear,
  input  logic         refresh_clear_early
);

  localparam logic [5:0] LAST_GROUP = 6'd34;

  // Back substitution column at which the next group's load may start
  localparam logic [2:0] LOAD_AHEAD_K = 3'd2;

  // The last row reaches the partition one cycle after pack_finished
  localparam logic [11:0] TX_CYCLES = 12'd1;

  typedef enum logic [2:0] {
    OP_NONE   = 3'd0,
    OP_NORM   = 3'd1,
    OP_SCALE  = 3'd2,
    OP_PROJ   = 3'd3,
    OP_UPDATE = 3'd4,
    OP_SOLVE  = 3'd5,
    OP_AXPY   = 3'd6
  } kind_t;

  // One op: kind, columns a and b, and the working area of its group.
  // NORM(a), SCALE(a), PROJ(a, b) and UPDATE(a, b) form the QR. SOLVE(a) scales
  // row a of the solution and AXPY(a, b) removes it from row b.
  typedef struct packed {
    kind_t      kind;
    logic [2:0] a;
    logic [2:0] b;
    logic       area;
  } op_t;

  localparam op_t NO_OP = '0;

  // Reset and unit clock gate
  logic clear;
  logic sub_rst_n;
  logic core_clk;
  logic active;
  logic load_ok;
  logic core_needed;
  logic core_enable_q;

  // The clear of the whole unit comes from a local copy of rst_n, which keeps
  // the long wire from clk_ctrl off the unit's reset paths. The unit leaves
  // reset one cycle after the rest of the top.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign clear       = ~local_rst_n | srs_start;
  assign sub_rst_n   = ~clear;
  assign core_needed = clear | refresh_clear | active | load_ok;

  // Enable flop
  // The gate clones are clocked well ahead of the unit's leaves, so their
  // enable comes straight from this flop, and the decision is made a cycle
  // early. Pulses that come from outside while the gate is closed would miss
  // that cycle, so the flop also takes the reset and both reg_if pulses a
  // cycle before they arrive here. Everything else in core_needed either
  // stays up until the unit uses it or was made by an edge of the unit
  // itself. The extra open cycle when core_needed falls leaves the state as
  // it is.
  always_ff @(posedge clk) begin
    core_enable_q <= ~rst_n | srs_start_early | refresh_clear_early | core_needed;
  end

  clock_gate u_core_gate (
    .clk     (clk),
    .en      (core_enable_q),
    .test_en (scan_en),
    .gclk    (core_clk)
  );

  // Working memory map: H areas at rows 0 and 16, W at 32, R at 48
  function automatic logic [5:0] h_row(logic area, logic [2:0] column, logic half);
    return {1'b0, area, column, half};
  endfunction

  function automatic logic [5:0] w_row(logic [2:0] column, logic half);
    return {2'b10, column, half};
  endfunction

  function automatic logic [5:0] x_row(op_t op, logic half);
    return (op.kind == OP_AXPY) ? w_row(op.a, half) : h_row(op.area, op.a, half);
  endfunction

  function automatic logic [5:0] y_row(op_t op, logic half);
    return h_row(op.area, op.b, half);
  endfunction

  function automatic logic [5:0] result_row(op_t op, logic half);
    case (op.kind)
      OP_SCALE: return h_row(op.area, op.a, half);
      OP_SOLVE: return w_row(op.a, half);
      default:  return h_row(op.area, op.b, half);
    endcase
  endfunction

  function automatic logic uses_y(op_t op);
    return (op.kind == OP_PROJ) | (op.kind == OP_UPDATE) | (op.kind == OP_AXPY);
  endfunction

  function automatic logic writes(op_t op);
    return (op.kind == OP_SCALE) | (op.kind == OP_UPDATE) | (op.kind == OP_SOLVE) | (op.kind == OP_AXPY);
  endfunction

  // Position of R[i][k] in the R rows: row i holds R[i][i+1] to R[i][7]
  function automatic logic [4:0] r_index(logic [2:0] i, logic [2:0] k);
    logic [4:0] row_base;
    case (i)
      3'd0:    row_base = 5'd0;
      3'd1:    row_base = 5'd7;
      3'd2:    row_base = 5'd13;
      3'd3:    row_base = 5'd18;
      3'd4:    row_base = 5'd22;
      3'd5:    row_base = 5'd25;
      default: row_base = 5'd27;
    endcase
    return row_base + 5'(k) - 5'(i) - 5'd1;
  endfunction

  // Op slot counter and the three ops in flight
  logic [3:0] cycle_q;
  logic       boundary;
  op_t        prev_op;
  op_t        cur_op;
  op_t        next_op;
  op_t        generated;

  assign boundary = cycle_q == 4'd15;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      cycle_q <= '0;
      prev_op <= NO_OP;
      cur_op  <= NO_OP;
      next_op <= NO_OP;
    end else begin
      cycle_q <= cycle_q + 4'd1;
      if (boundary) begin
        prev_op <= cur_op;
        cur_op  <= next_op;
        next_op <= generated;
      end
    end
  end

  // Program sequencer
  typedef enum logic [3:0] {
    GEN_IDLE,
    GEN_WAIT_NORM,
    GEN_SCALE,
    GEN_PROJ_FIRST,
    GEN_WAIT_PROJ,
    GEN_PROJ_SECOND,
    GEN_UPDATE_FIRST,
    GEN_NORM,
    GEN_WAIT_LAST,
    GEN_PROJ,
    GEN_UPDATE,
    GEN_UPDATE_LAST,
    GEN_SOLVE,
    GEN_AXPY
  } gen_state_t;

  gen_state_t gen_state;
  logic [2:0] gen_k;
  logic [2:0] gen_j;
  logic       gen_area;
  logic       ready_q;
  logic       ready_area;
  logic       pack_busy;
  logic       starting;

  assign starting = boundary & (gen_state == GEN_IDLE) & ready_q;

  always_comb begin
    generated = NO_OP;
    generated.area = gen_area;
    case (gen_state)
      GEN_IDLE: begin
        if (ready_q) begin
          generated.kind = OP_NORM;
          generated.area = ready_area;
        end
      end
      GEN_SCALE:        generated.kind = OP_SCALE;
      GEN_PROJ_FIRST:   generated.kind = OP_PROJ;
      GEN_PROJ_SECOND:  generated.kind = OP_PROJ;
      GEN_UPDATE_FIRST: generated.kind = OP_UPDATE;
      GEN_NORM:         generated.kind = OP_NORM;
      GEN_PROJ:         generated.kind = OP_PROJ;
      GEN_UPDATE:       generated.kind = OP_UPDATE;
      GEN_UPDATE_LAST:  generated.kind = OP_UPDATE;
      GEN_SOLVE: begin
        if (gen_k != 3'd7 || !pack_busy) begin
          generated.kind = OP_SOLVE;
        end
      end
      GEN_AXPY:         generated.kind = OP_AXPY;
      default:          generated.kind = OP_NONE;
    endcase

    generated.a = gen_k;
    case (gen_state)
      GEN_IDLE:         generated.a = 3'd0;
      GEN_NORM:         generated.a = gen_k + 3'd1;
      default:          generated.a = gen_k;
    endcase

    case (gen_state)
      GEN_PROJ_FIRST:   generated.b = gen_k + 3'd1;
      GEN_PROJ_SECOND:  generated.b = gen_k + 3'd2;
      GEN_UPDATE_FIRST: generated.b = gen_k + 3'd1;
      GEN_PROJ:         generated.b = gen_j;
      GEN_UPDATE:       generated.b = gen_j - 3'd1;
      GEN_UPDATE_LAST:  generated.b = 3'd7;
      GEN_AXPY:         generated.b = gen_j;
      default:          generated.b = 3'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      gen_state <= GEN_IDLE;
      gen_k     <= '0;
      gen_j     <= '0;
      gen_area  <= 1'b0;
    end else if (boundary) begin
      case (gen_state)
        GEN_IDLE: begin
          if (ready_q) begin
            gen_state <= GEN_WAIT_NORM;
            gen_k     <= '0;
            gen_area  <= ready_area;
          end
        end
        GEN_WAIT_NORM: gen_state <= GEN_SCALE;
        GEN_SCALE: begin
          if (gen_k == 3'd7) begin
            gen_state <= GEN_SOLVE;
          end else begin
            gen_state <= GEN_PROJ_FIRST;
          end
        end
        GEN_PROJ_FIRST: begin
          if (gen_k == 3'd6) begin
            gen_state <= GEN_WAIT_PROJ;
          end else begin
            gen_state <= GEN_PROJ_SECOND;
          end
        end
        GEN_WAIT_PROJ:    gen_state <= GEN_UPDATE_FIRST;
        GEN_PROJ_SECOND:  gen_state <= GEN_UPDATE_FIRST;
        GEN_UPDATE_FIRST: gen_state <= GEN_NORM;
        GEN_NORM: begin
          if (gen_k == 3'd6) begin
            gen_state <= GEN_WAIT_LAST;
          end else if (gen_k == 3'd5) begin
            gen_state <= GEN_UPDATE_LAST;
          end else begin
            gen_state <= GEN_PROJ;
            gen_j     <= gen_k + 3'd3;
          end
        end
        GEN_WAIT_LAST: begin
          gen_state <= GEN_SCALE;
          gen_k     <= 3'd7;
        end
        GEN_PROJ: gen_state <= GEN_UPDATE;
        GEN_UPDATE: begin
          if (gen_j == 3'd7) begin
            gen_state <= GEN_UPDATE_LAST;
          end else begin
            gen_state <= GEN_PROJ;
            gen_j     <= gen_j + 3'd1;
          end
        end
        GEN_UPDATE_LAST: begin
          gen_state <= GEN_SCALE;
          gen_k     <= gen_k + 3'd1;
        end
        GEN_SOLVE: begin
          if (generated.kind == OP_SOLVE) begin
            if (gen_k == 3'd0) begin
              gen_state <= GEN_IDLE;
            end else begin
              gen_state <= GEN_AXPY;
              gen_j     <= gen_k - 3'd1;
            end
          end
        end
        GEN_AXPY: begin
          if (gen_j == 3'd0) begin
            gen_state <= GEN_SOLVE;
            gen_k     <= gen_k - 3'd1;
          end else begin
            gen_j <= gen_j - 3'd1;
          end
        end
        default: gen_state <= GEN_IDLE;
      endcase
    end
  end

  // Reciprocal square roots and exponents of the current group
  logic [7:0][14:0] root_mantissa;
  logic [7:0][4:0]  root_t;

  // Working memory port
  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;

  sram_64x256 u_work (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // Engine accesses at fixed cycles of the slot
  // Cycle 5 reads the second Y row of the current op, 6 the second X row, 7 writes
  // the second result row of the previous op, 10 reads the R scalar of the next
  // op, 13 its first Y row, 14 its first X row, and 15 writes the first result row.
  typedef enum logic [2:0] {
    READ_NONE,
    READ_X,
    READ_Y,
    READ_SCALAR,
    READ_PACK
  } read_t;

  logic         engine_read;
  logic         engine_write;
  logic [5:0]   engine_addr;
  read_t        engine_target;
  logic [255:0] result_row_q;
  logic [4:0]   scalar_index;

  assign scalar_index = r_index(next_op.b, next_op.a);

  always_comb begin
    engine_read   = 1'b0;
    engine_write  = 1'b0;
    engine_addr   = '0;
    engine_target = READ_NONE;
    case (cycle_q)
      4'd5: begin
        engine_read   = uses_y(cur_op);
        engine_addr   = y_row(cur_op, 1'b1);
        engine_target = READ_Y;
      end
      4'd7: begin
        engine_write = writes(prev_op);
        engine_addr  = result_row(prev_op, 1'b1);
      end
      4'd6: begin
        engine_read   = cur_op.kind != OP_NONE;
        engine_addr   = x_row(cur_op, 1'b1);
        engine_target = READ_X;
      end
      4'd10: begin
        engine_read   = next_op.kind == OP_AXPY;
        engine_addr   = {4'b1100, scalar_index[4:3]};
        engine_target = READ_SCALAR;
      end
      4'd13: begin
        engine_read   = uses_y(next_op);
        engine_addr   = y_row(next_op, 1'b0);
        engine_target = READ_Y;
      end
      4'd14: begin
        engine_read   = next_op.kind != OP_NONE;
        engine_addr   = x_row(next_op, 1'b0);
        engine_target = READ_X;
      end
      4'd15: begin
        engine_write = writes(cur_op);
        engine_addr  = result_row(cur_op, 1'b0);
      end
      default: ;
    endcase
  end

  // Port arbitration: engine, then R row flush, then pack reads, then load writes
  logic         flush_pending;
  logic [1:0]   flush_row;
  logic [255:0] r_row_q;
  logic         pack_req;
  logic [5:0]   pack_addr;
  logic         load_req;
  logic [5:0]   load_addr;
  logic [255:0] load_wdata;
  logic         flush_grant;
  logic         pack_grant;
  logic         load_grant;
  logic         engine_access;

  assign engine_access = engine_read | engine_write;
  assign flush_grant   = ~engine_access & flush_pending;
  assign pack_grant    = ~engine_access & ~flush_pending & pack_req;
  assign load_grant    = ~engine_access & ~flush_pending & ~pack_req & load_req;

  always_comb begin
    mem_ce    = engine_access | flush_grant | pack_grant | load_grant;
    mem_we    = engine_write | flush_grant | load_grant;
    mem_addr  = engine_addr;
    mem_wdata = result_row_q;
    if (flush_grant) begin
      mem_addr  = {4'b1100, flush_row};
      mem_wdata = r_row_q;
    end else if (pack_grant) begin
      mem_addr = pack_addr;
    end else if (load_grant) begin
      mem_addr  = load_addr;
      mem_wdata = load_wdata;
    end
  end

  // X bypass
  // An op whose X column is the one the op before it writes gets its X rows from
  // the result row register, because the memory write comes a cycle after the read.
  logic x_bypass;

  always_comb begin
    x_bypass = 1'b0;
    if (cycle_q == 4'd14) begin
      x_bypass = writes(cur_op) & (result_row(cur_op, 1'b0) == x_row(next_op, 1'b0));
    end else if (cycle_q == 4'd6) begin
      x_bypass = writes(prev_op) & (result_row(prev_op, 1'b1) == x_row(cur_op, 1'b1));
    end
  end

  // Kept in its binary code: Yosys took it for a state machine and recoded it
  // one-hot, and the rtl comparison found no partner for its bits, nor then
  // for the row registers that it selects.
  (* fsm_encoding = "none" *)
  read_t      read_target_q;
  logic [2:0] read_word_q;
  logic       x_bypass_q;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      read_target_q <= READ_NONE;
    end else if (engine_read) begin
      read_target_q <= engine_target;
    end else if (pack_grant) begin
      read_target_q <= READ_PACK;
    end else begin
      read_target_q <= READ_NONE;
    end
    read_word_q <= scalar_index[2:0];
    x_bypass_q  <= x_bypass;
  end

  // Operand rows
  // One register holds the Y row in use. A new Y row lands in cycle 7 or 15,
  // when the last word of the old one is still needed, so that word is kept
  // aside in cycles 6 and 14 whether a new row comes or not.
  logic [7:0][31:0] x_row_q;
  logic [7:0][31:0] y_row_q;
  logic [31:0]      y_last_q;
  logic [31:0]      scalar_next_q;

  always_ff @(posedge core_clk) begin
    case (read_target_q)
      READ_X:      x_row_q       <= x_bypass_q ? result_row_q : mem_rdata;
      READ_Y:      y_row_q       <= mem_rdata;
      READ_SCALAR: scalar_next_q <= mem_rdata[32 * read_word_q +: 32];
      default: ;
    endcase
    if (cycle_q[2:0] == 3'd6) begin
      y_last_q <= y_row_q[7];
    end
  end

  // Per-op settings, taken at the slot boundary
  logic [31:0] scalar_q;
  logic [5:0]  shift_q;
  logic [31:0] r_value_q;
  logic [4:0]  t_min_q;
  logic [2:0]  y_scale_q;

  always_ff @(posedge core_clk) begin
    if (boundary) begin
      case (next_op.kind)
        OP_SCALE: begin
          scalar_q <= {17'd0, root_mantissa[next_op.a]};
          shift_q  <= 6'(root_t[next_op.a]) + 6'd1;
        end
        OP_UPDATE: begin
          scalar_q <= r_value_q;
          shift_q  <= 6'd14;
        end
        OP_SOLVE: begin
          scalar_q <= {17'd0, root_mantissa[next_op.a]};
          shift_q  <= 6'(root_t[next_op.a]) - 6'(t_min_q) + ((next_op.a == 3'd7) ? 6'd16 : 6'd16 - 6'(y_scale_q));
        end
        OP_AXPY: begin
          scalar_q <= scalar_next_q;
          shift_q  <= 6'(t_min_q) - 6'd1 + 6'(y_scale_q);
        end
        default: begin
          shift_q <= '0;
        end
      endcase
    end
  end

  // Operand selection and block shift
  // Raw estimates are shifted up on their first read, in the ops of column 0.
  logic [3:0]  block_shift_q [2];
  logic [31:0] x_word;
  logic [31:0] y_word;
  logic [3:0]  cur_shift;
  logic        shift_x;
  logic        shift_y;

  function automatic logic [31:0] shift_word(logic [31:0] word, logic [3:0] amount);
    return {word[31:16] << amount, word[15:0] << amount};
  endfunction

  assign cur_shift = block_shift_q[cur_op.area] + 4'd1;
  assign shift_x   = ((cur_op.kind == OP_NORM) | (cur_op.kind == OP_SCALE)) & (cur_op.a == 3'd0);
  assign shift_y   = ((cur_op.kind == OP_PROJ) | (cur_op.kind == OP_UPDATE)) & (cur_op.a == 3'd0);

  // Back substitution scale
  // Y is kept at 2^-y_scale of Q's scale, because groups with nearly equal
  // layers build up Y by about 2^(t_max - t_min), far above Q's range. Each
  // row is scaled as the first AXPY reads it, and row 7, which no AXPY
  // reads, is solved from Q at the full shift.
  function automatic logic [15:0] scale_down(logic [15:0] value, logic [2:0] amount);
    logic signed [16:0] rounded;
    rounded = (17'(signed'(value)) + (17'sd1 <<< (amount - 3'd1))) >>> amount;
    return rounded[15:0];
  endfunction

  logic        first_axpy;
  logic [31:0] addend_word;

  assign first_axpy  = (cur_op.kind == OP_AXPY) & (cur_op.a == 3'd7);
  assign addend_word = first_axpy ? {scale_down(y_word[31:16], y_scale_q), scale_down(y_word[15:0], y_scale_q)}
                                   : y_word;

  always_comb begin
    x_word = x_row_q[cycle_q[2:0]];
    y_word = (cycle_q[2:0] == 3'd7) ? y_last_q : y_row_q[cycle_q[2:0]];
    if (shift_x) begin
      x_word = shift_word(x_word, cur_shift);
    end
    if (shift_y) begin
      y_word = shift_word(y_word, cur_shift);
    end
  end

  // MAC
  logic        is_dot;
  logic        res_valid;
  logic [3:0]  res_index;
  logic [31:0] res_word;
  logic        dot_done;
  logic [39:0] acc_re;
  logic [39:0] acc_im;

  assign is_dot = (cur_op.kind == OP_NORM) | (cur_op.kind == OP_PROJ);

  gs_mac u_mac (
    .clk         (core_clk),
    .rst_n       (sub_rst_n),
    .in_valid    (cur_op.kind != OP_NONE),
    .in_a        (is_dot ? x_word : scalar_q),
    .in_b        ((cur_op.kind == OP_PROJ) ? y_word : x_word),
    .in_addend   (addend_word),
    .in_dot      (is_dot),
    .in_conj     (is_dot | (cur_op.kind == OP_AXPY)),
    .in_subtract ((cur_op.kind == OP_UPDATE) | (cur_op.kind == OP_AXPY)),
    .in_first    (cycle_q == 4'd0),
    .in_last     (cycle_q == 4'd15),
    .in_shift    (shift_q),
    .in_index    (cycle_q),
    .res_valid   (res_valid),
    .res_index   (res_index),
    .res_word    (res_word),
    .dot_done    (dot_done),
    .acc_re      (acc_re),
    .acc_im      (acc_im)
  );

  // Result rows
  // Words are written by a loop over fixed offsets, because a part-select at a
  // variable offset comes out of Yosys with a negative start that Verilator
  // then simulates wrongly in the mutant and gate-level runs.
  always_ff @(posedge core_clk) begin
    for (int word = 0; word < 8; word++) begin
      if (res_valid && res_index[2:0] == word[2:0]) begin
        result_row_q[32 * word +: 32] <= res_word;
      end
    end
  end

  // Exponent of the solution: common redundant sign bits of every SOLVE result.
  // Results in cycles 0 to 6 belong to the previous op.
  logic [14:0] z_magnitude_q;
  op_t         res_op;

  assign res_op = (cycle_q >= 4'd7) ? cur_op : prev_op;

  always_ff @(posedge core_clk) begin
    if (boundary && next_op.kind == OP_SOLVE && next_op.a == 3'd7) begin
      z_magnitude_q <= '0;
    end else if (res_valid && res_op.kind == OP_SOLVE) begin
      z_magnitude_q <= z_magnitude_q
                     | (res_word[14:0] ^ {15{res_word[15]}})
                     | (res_word[30:16] ^ {15{res_word[31]}});
    end
  end

  // Dot product results: a norm starts the reciprocal square root, a projection
  // gives R[a][b], rounded from Q.14.
  logic        root_done;
  logic [14:0] root_mantissa_new;
  logic [4:0]  root_t_new;

  gs_rsqrt u_rsqrt (
    .clk      (core_clk),
    .rst_n    (sub_rst_n),
    .start    (dot_done & (prev_op.kind == OP_NORM)),
    .n        (acc_re[35:0]),
    .done     (root_done),
    .mantissa (root_mantissa_new),
    .t        (root_t_new)
  );

  always_ff @(posedge core_clk) begin
    if (root_done) begin
      root_mantissa[prev_op.a] <= root_mantissa_new;
      root_t[prev_op.a]        <= root_t_new;
    end
  end

  // The smallest and largest t of the group, kept as the roots arrive and
  // taken as SCALE(7) starts, the smallest at least 1
  logic [4:0] t_low_q;
  logic [4:0] t_high_q;

  always_ff @(posedge core_clk) begin
    if (root_done && (prev_op.a == 3'd0 || root_t_new < t_low_q)) begin
      t_low_q <= root_t_new;
    end
  end

  always_ff @(posedge core_clk) begin
    if (root_done && (prev_op.a == 3'd0 || root_t_new > t_high_q)) begin
      t_high_q <= root_t_new;
    end
  end

  // y_scale is t_max - t_min + 1, held to 1 to 4
  logic [4:0] t_min_new;
  logic [5:0] t_spread;

  assign t_min_new = (t_low_q == 5'd0) ? 5'd1 : t_low_q;
  assign t_spread  = 6'(t_high_q) - 6'(t_min_new) + 6'd1;

  always_ff @(posedge core_clk) begin
    if (boundary && next_op.kind == OP_SCALE && next_op.a == 3'd7) begin
      t_min_q <= t_min_new;
      if (t_spread[5] || t_spread == 6'd0) begin
        y_scale_q <= 3'd1;
      end else if (t_spread >= 6'd4) begin
        y_scale_q <= 3'd4;
      end else begin
        y_scale_q <= t_spread[2:0];
      end
    end
  end

  function automatic logic [15:0] round_q14(logic [39:0] value);
    logic signed [39:0] rounded;
    rounded = (signed'(value) + 40'sd8192) >>> 14;
    if (rounded > 40'sd32767) begin
      return 16'h7FFF;
    end
    if (rounded < -40'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic       projection_done;
  logic [4:0] r_count_q;

  assign projection_done = dot_done & (prev_op.kind == OP_PROJ);

  always_ff @(posedge core_clk) begin
    if (projection_done) begin
      r_value_q <= {round_q14(acc_im), round_q14(acc_re)};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int word = 0; word < 8; word++) begin
      if (projection_done && r_count_q[2:0] == word[2:0]) begin
        r_row_q[32 * word +: 32] <= {round_q14(acc_im), round_q14(acc_re)};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      r_count_q     <= '0;
      flush_pending <= 1'b0;
      flush_row     <= '0;
    end else begin
      if (starting) begin
        r_count_q <= '0;
      end else if (projection_done) begin
        r_count_q <= r_count_q + 5'd1;
      end
      if (projection_done && (r_count_q[2:0] == 3'd7 || r_count_q == 5'd27)) begin
        flush_pending <= 1'b1;
        flush_row     <= r_count_q[4:3];
      end else if (flush_grant) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // Group bookkeeping
  logic [5:0]  load_group_q;
  logic        load_area_q;
  logic        set_open_q;
  logic [5:0]  area_group_q [2];
  logic [11:0] refresh_count_q [2];
  logic        counting_q [2];
  logic        load_busy;
  logic        load_done;
  logic [3:0]  load_shift;
  logic        load_start;
  logic        gen_near_end;

  assign gen_near_end = ((gen_state == GEN_SOLVE) | (gen_state == GEN_AXPY)) & (gen_k <= LOAD_AHEAD_K);

  // group_full and write_ok can rise while the unit is gated. Both stay up
  // until the unit itself acts (hload_done, set_done) or srs_start clears it,
  // so the enable flop opens the gate a cycle later and the load starts then.
  always_comb begin
    load_ok = ~load_busy & ~load_done & ~ready_q & group_full[load_group_q] & ((gen_state == GEN_IDLE) | gen_near_end);
    if (load_group_q == 6'd0) begin
      load_ok = load_ok & ~set_open_q & ~set_done & write_ok;
    end
  end

  assign load_start = load_ok & ~clear;

  // Load
  gs_load u_load (
    .clk         (core_clk),
    .rst_n       (sub_rst_n),
    .start       (load_start),
    .group       (load_group_q),
    .area        (load_area_q),
    .busy        (load_busy),
    .done        (load_done),
    .block_shift (load_shift),
    .hrd_req     (hrd_req),
    .hrd_group   (hrd_group),
    .hrd_row     (hrd_row),
    .hrd_valid   (hrd_valid),
    .hrd_data    (hrd_data),
    .hload_done  (hload_done),
    .mem_req     (load_req),
    .mem_addr    (load_addr),
    .mem_wdata   (load_wdata),
    .mem_grant   (load_grant)
  );

  always_ff @(posedge core_clk) begin
    if (clear) begin
      load_group_q <= '0;
      load_area_q  <= 1'b0;
      set_open_q   <= 1'b0;
      ready_q      <= 1'b0;
      ready_area   <= 1'b0;
    end else begin
      if (load_start) begin
        load_group_q <= (load_group_q == LAST_GROUP) ? 6'd0 : load_group_q + 6'd1;
        load_area_q  <= ~load_area_q;
        if (load_group_q == 6'd0) begin
          set_open_q <= 1'b1;
        end
      end else if (set_done) begin
        set_open_q <= 1'b0;
      end
      if (load_done) begin
        ready_q    <= 1'b1;
        ready_area <= load_area_q ^ 1'b1;
      end else if (starting) begin
        ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_start) begin
      area_group_q[load_area_q] <= load_group_q;
    end
    if (load_done) begin
      block_shift_q[~load_area_q] <= load_shift;
    end
  end

  // Pack, started once the last SOLVE result row is in memory
  logic        pack_start;
  logic        pack_finished;
  logic        pack_rvalid;
  logic [3:0]  pack_sign_bits;
  logic signed [7:0] exponent_raw;
  logic [4:0]  exponent;
  logic signed [7:0] drop;
  logic        pack_area_q;

  assign pack_start  = (cycle_q == 4'd7) & (prev_op.kind == OP_SOLVE) & (prev_op.a == 3'd0);
  assign pack_rvalid = read_target_q == READ_PACK;

  always_comb begin
    pack_sign_bits = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (z_magnitude_q[bit_index]) begin
        pack_sign_bits = 4'(14 - bit_index);
      end
    end
    exponent_raw = 8'(t_min_q) - 8'(block_shift_q[prev_op.area]) - 8'sd6 + 8'(pack_sign_bits);
    if (exponent_raw < 0) begin
      exponent = 5'd0;
    end else if (exponent_raw > 8'sd31) begin
      exponent = 5'd31;
    end else begin
      exponent = exponent_raw[4:0];
    end
    drop = 8'(t_min_q) - 8'(block_shift_q[prev_op.area]) - 8'(exponent);
  end

  gs_pack u_pack (
    .clk        (core_clk),
    .rst_n      (sub_rst_n),
    .scan_en    (scan_en),
    .start      (pack_start),
    .group      (area_group_q[prev_op.area]),
    .exponent   (exponent),
    .drop       (drop[6:0]),
    .busy       (pack_busy),
    .finished   (pack_finished),
    .mem_req    (pack_req),
    .mem_addr   (pack_addr),
    .mem_grant  (pack_grant),
    .mem_rvalid (pack_rvalid),
    .mem_rdata  (mem_rdata),
    .wrow_valid (wrow_valid),
    .wrow_ready (wrow_ready),
    .wrow_group (wrow_group),
    .wrow_index (wrow_index),
    .wrow_data  (wrow_data)
  );

  always_ff @(posedge core_clk) begin
    if (pack_start) begin
      pack_area_q <= prev_op.area;
    end
  end

  // Refresh counters, one per area, from load start to the last row
  always_ff @(posedge core_clk) begin
    for (int area = 0; area < 2; area++) begin
      if (clear) begin
        counting_q[area] <= 1'b0;
      end else if (load_start && load_area_q == 1'(area)) begin
        counting_q[area]      <= 1'b1;
        refresh_count_q[area] <= 12'd1;
      end else begin
        if (counting_q[area] && refresh_count_q[area] != 12'hFFF) begin
          refresh_count_q[area] <= refresh_count_q[area] + 12'd1;
        end
        if (pack_finished && pack_area_q == 1'(area)) begin
          counting_q[area] <= 1'b0;
        end
      end
    end
  end

  logic [11:0] finished_count;

  assign finished_count = refresh_count_q[pack_area_q] + TX_CYCLES;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      refresh_last <= '0;
      refresh_max  <= '0;
    end else if (pack_finished) begin
      refresh_last <= finished_count;
      if (refresh_clear || finished_count > refresh_max) begin
        refresh_max <= finished_count;
      end
    end else if (refresh_clear) begin
      refresh_max <= '0;
    end
  end

  // Set progress
  always_ff @(posedge core_clk) begin
    if (clear) begin
      groups_done <= '0;
      set_done    <= 1'b0;
    end else begin
      set_done <= pack_finished & (wrow_group == LAST_GROUP);
      if (load_start && load_group_q == 6'd0) begin
        groups_done <= '0;
      end else if (pack_finished) begin
        groups_done <= groups_done + 6'd1;
      end
    end
  end

  // Activity that keeps the unit clock running
  // Every term is a register on core_clk. It can only rise at an edge taken
  // while core_needed was high, so the enable flop keeps the gate open in the
  // cycle after. The MAC and the root are empty once prev_op is NO_OP.
  assign active = (gen_state != GEN_IDLE) | ready_q | load_busy | load_done | hload_done | pack_busy | pack_finished
                | (prev_op.kind != OP_NONE) | (cur_op.kind != OP_NONE) | (next_op.kind != OP_NONE)
                | flush_pending | set_done;

endmodule
