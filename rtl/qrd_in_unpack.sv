// Input stream unpacker: port registers, pair framing, channel distance and input-buffer writes.
module qrd_in_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,       // already gated with rst_n

  output logic [2:0]   ib_wr_en,
  output logic [255:0] ib_wr_data,
  input  logic [6:0]   ib_free_count,
  input  logic         ib_commit,           // commit from qrd_budget

  output logic         pair_valid,
  output logic [15:0]  pair_es,
  output logic         pair_sym_start,
  input  logic         pair_ready,
  input  logic         budget_hold,

  output logic         stat_dropped
);

  typedef enum logic [1:0] {
    MODE_SEEK_USER = 2'd0,                    // after reset: discard up to the first tuser
    MODE_PAIR      = 2'd1,
    MODE_SEEK_LAST = 2'd2                     // missing tlast: discard up to the next tlast
  } mode_t;

  // PORT REGISTERS

  logic         tready_q;
  logic         transfer;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;

  assign s_axis_tready = tready_q & rst_n;
  assign transfer      = s_axis_tvalid & s_axis_tready;

  // The beat registers take the ports at every edge, with no gate and no enable, so that their
  // clock arrives at the core mean and s_axis_tvalid fans out to no select. What they hold counts
  // only in the cycle after a transfer: every use below is qualified by beat_valid.
  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_user <= s_axis_tuser;
  end

  // FRAMING

  mode_t      mode_q, mode_d;
  logic [3:0] index_q, index_d;               // position of the next beat in its pair
  logic       owned_q, owned_d;               // a record is held for the pair being received
  logic       sym_q;
  logic       take;
  logic [3:0] index;
  logic       restart;
  logic       early_last;
  logic       missing_last;
  logic       complete;
  logic       keep;
  logic       claim;
  logic       skip_end;

  always_comb begin
    take         = beat_valid && (beat_user || mode_q == MODE_PAIR);
    index        = beat_user ? 4'd0 : index_q;
    restart      = beat_valid && beat_user && mode_q == MODE_PAIR && index_q != 4'd0;
    early_last   = take && beat_last && index != 4'd8;
    missing_last = take && !beat_last && index == 4'd8;
    complete     = take && beat_last && index == 4'd8;
    keep         = take && !early_last && !missing_last;
    claim        = take && index == 4'd0 && !owned_q;
    skip_end     = beat_valid && !beat_user && mode_q == MODE_SEEK_LAST && beat_last;

    mode_d  = mode_q;
    index_d = index_q;
    if (take) begin
      if (missing_last) begin
        mode_d  = MODE_SEEK_LAST;
        index_d = 4'd0;
      end else if (early_last || complete) begin
        mode_d  = MODE_PAIR;
        index_d = 4'd0;
      end else begin
        mode_d  = MODE_PAIR;
        index_d = index + 4'd1;
      end
    end else if (skip_end) begin
      mode_d  = MODE_PAIR;
      index_d = 4'd0;
    end

    owned_d = (owned_q || claim) && !complete;
  end

  // RECORD ACCOUNTING
  // pending counts completed pairs that are not committed yet; claimed counts every record held
  // by this unit or its pending pairs, and drops one cycle after a commit so that it can never
  // run ahead of the input buffer's free count.

  logic [1:0] pending_q, pending_d;
  logic [1:0] claimed_q, claimed_d;
  logic       commit_seen_q;

  always_comb begin
    pending_d = pending_q + {1'b0, complete} - {1'b0, ib_commit};
    claimed_d = claimed_q + {1'b0, claim} - {1'b0, commit_seen_q};
  end

  // INPUT-BUFFER WRITES

  logic         ib0_pending_q, ib0_pending_d;
  logic         ib0_fire;
  logic [127:0] hold_q;                       // H_new beat 2, then Q_prev beat 7
  logic [127:0] wr_low_q;
  logic [127:0] wr_high_q;
  logic         clk_wr_low;
  logic         clk_wr_high;
  logic         clk_hold;
  logic         load_low;
  logic         load_high;
  logic         load_hold;

  // IB0 of a pair goes to the record at wr_ptr, so it waits until every earlier pair is committed
  assign ib0_fire = ib0_pending_q && (pending_q == 2'd0 || (pending_q == 2'd1 && ib_commit));

  always_comb begin
    ib0_pending_d = ib0_pending_q;
    if (ib0_fire || (take && index == 4'd0) || early_last || missing_last) begin
      ib0_pending_d = 1'b0;
    end
    if (keep && index == 4'd1) begin
      ib0_pending_d = 1'b1;
    end
  end

  assign load_low  = keep && (index == 4'd0 || index == 4'd6 || index == 4'd8);
  assign load_high = keep && (index == 4'd1 || index == 4'd6 || index == 4'd8);
  assign load_hold = keep && (index == 4'd2 || index == 4'd7);

  qrd_clock_gate u_cg_wr_low (
    .clk         (clk),
    .enable      (load_low | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_wr_low)
  );

  qrd_clock_gate u_cg_wr_high (
    .clk         (clk),
    .enable      (load_high | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_wr_high)
  );

  qrd_clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (load_hold | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  // IB0 = {beat 1, beat 0}, IB1 = {beat 6, beat 2}, IB2 = {beat 8, beat 7}
  always_ff @(posedge clk_wr_low) begin
    wr_low_q <= (index == 4'd0) ? beat_data : hold_q;
  end

  always_ff @(posedge clk_wr_high) begin
    wr_high_q <= beat_data;
  end

  always_ff @(posedge clk_hold) begin
    hold_q <= beat_data;
  end

  assign ib_wr_data = {wr_high_q, wr_low_q};

  // FLOW CONTROL
  // tready is registered, so it must also cover the beat transferred in this cycle. When that beat
  // is beat 8 with tlast and without tuser, it completes the pair, and the next beat starts a new
  // pair that needs a record of its own; this term reads the handshake directly so that beat 8
  // itself is never held off. A beat 8 without tlast starts a discard and one with tuser restarts
  // the pair: either keeps the record it holds for the pair that follows, so the next beat needs
  // none.

  logic tready_d;
  logic may_claim;
  logic record_ok;
  logic near_beat6;
  logic ib0_ok;

  always_comb begin
    may_claim  = !owned_d || (mode_d == MODE_PAIR && index_d == 4'd8 && transfer &&
                              s_axis_tlast && !s_axis_tuser);
    record_ok  = !may_claim || ({5'd0, claimed_d} < ib_free_count);
    // IB1 reuses the write register, so beat 6 must not arrive before IB0 has left
    near_beat6 = mode_d == MODE_PAIR && (index_d == 4'd5 || index_d == 4'd6);
    ib0_ok     = !near_beat6 || !ib0_pending_d || pending_d == 2'd0 || (pair_valid && pair_ready);
    tready_d   = record_ok && ib0_ok && !budget_hold;
  end

  // DROPPED PAIRS
  // A tuser beat that also carries tlast drops two pairs at once, so a small backlog spreads the pulses.

  logic [1:0] drops;
  logic [1:0] drop_backlog_q;
  logic [2:0] drop_total;

  always_comb begin
    drops      = 2'({1'b0, restart} + {1'b0, early_last} + {1'b0, missing_last});
    drop_total = {1'b0, drop_backlog_q} + {1'b0, drops};
  end

  // DISTANCE PIPELINE
  // Beats 3 to 5 carry H_prev. Each beat yields up to 11 components (entries 5 and 10 straddle
  // beat boundaries, so their low bits wait in tail_q); the squares are summed into e over the
  // three beats.

  logic [383:0] h_new;
  logic         beat3_q;                      // index_q == 3
  logic         beat4_q;                      // index_q == 4
  logic [7:0]   tail_q;
  logic         clk_tail;
  logic         dist_in;
  logic [11:0]  comp_new  [11];
  logic [11:0]  comp_prev [11];
  logic [11:0]  abs_diff  [11];

  assign h_new   = {hold_q, ib_wr_data};
  assign dist_in = keep && (index == 4'd3 || index == 4'd4 || index == 4'd5);

  qrd_clock_gate u_cg_tail (
    .clk         (clk),
    .enable      (dist_in | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_tail)
  );

  always_ff @(posedge clk_tail) begin
    tail_q <= beat_data[127:120];
  end

  // component slots: beat 3 carries components 0-9, beat 4 components 10-20, beat 5 components 21-31
  // The slot comes from index_q decoded a cycle early and ignores the tuser override: a tuser beat
  // has index 0, is no distance beat and is never loaded into stage A.
  always_comb begin
    for (int s = 0; s < 11; s++) begin
      comp_new[s]  = '0;
      comp_prev[s] = '0;
    end
    case (1'b1)
      beat3_q: begin
        for (int s = 0; s < 10; s++) begin
          comp_new[s]  = h_new[12*s +: 12];
          comp_prev[s] = beat_data[12*s +: 12];
        end
      end
      beat4_q: begin
        comp_new[0]  = h_new[120 +: 12];
        comp_prev[0] = {beat_data[3:0], tail_q};
        for (int s = 1; s < 11; s++) begin
          comp_new[s]  = h_new[132 + 12*(s-1) +: 12];
          comp_prev[s] = beat_data[4 + 12*(s-1) +: 12];
        end
      end
      default: begin
        comp_new[0]  = h_new[252 +: 12];
        comp_prev[0] = {beat_data[7:0], tail_q[7:4]};
        for (int s = 1; s < 11; s++) begin
          comp_new[s]  = h_new[264 + 12*(s-1) +: 12];
          comp_prev[s] = beat_data[8 + 12*(s-1) +: 12];
        end
      end
    endcase

    // both differences in parallel, so the magnitude is a select rather than a negation
    for (int s = 0; s < 11; s++) begin
      logic [12:0] new_minus_prev;
      logic [11:0] prev_minus_new;
      new_minus_prev = {comp_new[s][11], comp_new[s]} - {comp_prev[s][11], comp_prev[s]};
      prev_minus_new = comp_prev[s] - comp_new[s];
      abs_diff[s]    = new_minus_prev[12] ? prev_minus_new : new_minus_prev[11:0];
    end
  end

  // stage A: magnitudes of the differences
  logic        a_valid_q, a_first_q, a_last_q;
  logic [11:0] a_abs_q [11];
  logic        clk_a;

  qrd_clock_gate u_cg_a (
    .clk         (clk),
    .enable      (dist_in | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  always_ff @(posedge clk_a) begin
    for (int s = 0; s < 11; s++) begin
      a_abs_q[s] <= abs_diff[s];
    end
    a_first_q <= index == 4'd3;
    a_last_q  <= index == 4'd5;
  end

  // stage B: products of 6-bit halves, (64h + l)^2 = 4096 h^2 + l^2 + 128 h l
  logic        b_valid_q, b_first_q, b_last_q;
  logic [23:0] b_outer_q [11];                // {h^2, l^2}
  logic [11:0] b_cross_q [11];                // h l
  logic        clk_b;

  qrd_clock_gate u_cg_b (
    .clk         (clk),
    .enable      (a_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk_b) begin
    for (int s = 0; s < 11; s++) begin
      logic [5:0] high;
      logic [5:0] low;
      high = a_abs_q[s][11:6];
      low  = a_abs_q[s][5:0];
      b_outer_q[s] <= {12'(high * high), 12'(low * low)};
      b_cross_q[s] <= 12'(high * low);
    end
    b_first_q <= a_first_q;
    b_last_q  <= a_last_q;
  end

  // Stages C and D keep the squares in carry-save form and stage E makes the only carry-propagate add,
  // since mapping turns an adder that is off the unit's critical path into a long carry chain.
  // Words keep 20 bits: every row is non-negative, so a bit at 2^20 or above, or a carry out of
  // bit 19, already means e >= 2^20 and only sets the sticky flag.
  typedef logic [19:0] word_t;
  typedef struct packed {
    logic  spill;                             // carry out of bit 19
    word_t carry;
    word_t sum;
  } csa_t;

  function automatic csa_t carry_save(input word_t x, input word_t y, input word_t z);
    word_t majority;
    majority = (x & y) | (x & z) | (y & z);
    return '{spill: majority[19], carry: {majority[18:0], 1'b0}, sum: x ^ y ^ z};
  endfunction

  // stage C: 22 product rows of the beat reduced to four
  localparam int ROWS = 22;

  logic        c_valid_q, c_first_q, c_last_q;
  word_t       c_row_q [4];
  logic        c_big_q;                       // some row reaches 2^20
  logic        clk_c;
  word_t       tree [6][ROWS];
  logic        tree_spill;

  always_comb begin
    int count;
    int groups;
    csa_t part;

    for (int level = 0; level < 6; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        tree[level][r] = '0;
      end
    end
    tree_spill = 1'b0;
    for (int s = 0; s < 11; s++) begin
      tree[0][s]      = b_outer_q[s][19:0];
      tree[0][11 + s] = 20'(b_cross_q[s]) << 7;
      tree_spill      = tree_spill || (|b_outer_q[s][23:20]);
    end

    // 22, 15, 10, 7, 5, 4 rows
    count = ROWS;
    for (int level = 0; level < 5; level++) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        part = carry_save(tree[level][3 * g], tree[level][3 * g + 1], tree[level][3 * g + 2]);
        tree[level + 1][2 * g]     = part.sum;
        tree[level + 1][2 * g + 1] = part.carry;
        tree_spill                 = tree_spill || part.spill;
      end
      for (int r = 3 * groups; r < count; r++) begin
        tree[level + 1][r - groups] = tree[level][r];
      end
      count = count - groups;
    end
  end

  qrd_clock_gate u_cg_c (
    .clk         (clk),
    .enable      (b_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_c)
  );

  always_ff @(posedge clk_c) begin
    for (int r = 0; r < 4; r++) begin
      c_row_q[r] <= tree[5][r];
    end
    c_big_q   <= tree_spill;
    c_first_q <= b_first_q;
    c_last_q  <= b_last_q;
  end

  // stage D: running sum of the pair in carry-save form
  logic        d_valid_q, d_last_q;
  word_t       d_sum_q;
  word_t       d_carry_q;
  logic        d_big_q;                       // e >= 2^20 so far
  logic        clk_d;
  csa_t        acc_low, acc_high, acc_mid, acc_out;
  word_t       held_sum;
  word_t       held_carry;

  always_comb begin
    held_sum   = c_first_q ? '0 : d_sum_q;
    held_carry = c_first_q ? '0 : d_carry_q;
    acc_low    = carry_save(c_row_q[0], c_row_q[1], c_row_q[2]);
    acc_high   = carry_save(c_row_q[3], held_sum, held_carry);
    acc_mid    = carry_save(acc_low.sum, acc_low.carry, acc_high.sum);
    acc_out    = carry_save(acc_mid.sum, acc_mid.carry, acc_high.carry);
  end

  qrd_clock_gate u_cg_d (
    .clk         (clk),
    .enable      (c_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_d)
  );

  always_ff @(posedge clk_d) begin
    d_sum_q   <= acc_out.sum;
    d_carry_q <= acc_out.carry;
    d_big_q   <= (d_big_q && !c_first_q) || c_big_q
                 || acc_low.spill || acc_high.spill || acc_mid.spill || acc_out.spill;
    d_last_q  <= c_last_q;
  end

  // stage E: distance of the pair
  logic [19:0] dist_q;
  logic        dist_big_q;                    // e >= 2^20
  logic        dist_done_q;
  logic [20:0] dist_sum;
  logic        clk_e;

  assign dist_sum = 21'(d_sum_q) + 21'(d_carry_q);

  qrd_clock_gate u_cg_e (
    .clk         (clk),
    .enable      (d_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_e)
  );

  always_ff @(posedge clk_e) begin
    if (!rst_n) begin
      dist_done_q <= 1'b0;
    end else begin
      dist_q      <= dist_sum[19:0];
      dist_big_q  <= d_big_q || dist_sum[20];
      dist_done_q <= d_last_q;
    end
  end

  // HAND-OFF TO THE BUDGET

  logic done_wait_q;                          // pair complete, distance not finished
  logic done_sym_q;
  logic handoff;
  logic clk_pair;

  assign handoff = (complete || done_wait_q) && dist_done_q && !pair_valid;

  qrd_clock_gate u_cg_pair (
    .clk         (clk),
    .enable      (handoff | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pair)
  );

  always_ff @(posedge clk_pair) begin
    pair_es        <= dist_big_q ? 16'hffff : dist_q[19:4];
    pair_sym_start <= complete ? sym_q : done_sym_q;
  end

  // CONTROL REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q       <= 1'b0;
      beat_valid     <= 1'b0;
      mode_q         <= MODE_SEEK_USER;
      index_q        <= 4'd0;
      beat3_q        <= 1'b0;
      beat4_q        <= 1'b0;
      owned_q        <= 1'b0;
      sym_q          <= 1'b0;
      pending_q      <= 2'd0;
      claimed_q      <= 2'd0;
      commit_seen_q  <= 1'b0;
      ib0_pending_q  <= 1'b0;
      ib_wr_en       <= 3'b000;
      drop_backlog_q <= 2'd0;
      stat_dropped   <= 1'b0;
      a_valid_q      <= 1'b0;
      b_valid_q      <= 1'b0;
      c_valid_q      <= 1'b0;
      d_valid_q      <= 1'b0;
      done_wait_q    <= 1'b0;
      done_sym_q     <= 1'b0;
      pair_valid     <= 1'b0;
    end else begin
      tready_q       <= tready_d;
      beat_valid     <= transfer;
      mode_q         <= mode_d;
      index_q        <= index_d;
      beat3_q        <= index_d == 4'd3;
      beat4_q        <= index_d == 4'd4;
      owned_q        <= owned_d;
      if (take && index == 4'd0) begin
        sym_q <= beat_user;
      end
      pending_q      <= pending_d;
      claimed_q      <= claimed_d;
      commit_seen_q  <= ib_commit;
      ib0_pending_q  <= ib0_pending_d;
      ib_wr_en       <= {complete, keep && index == 4'd6, ib0_fire};
      drop_backlog_q <= 2'(drop_total - {2'd0, drop_total != 3'd0});
      stat_dropped   <= drop_total != 3'd0;
      a_valid_q      <= dist_in;
      b_valid_q      <= a_valid_q;
      c_valid_q      <= b_valid_q;
      d_valid_q      <= c_valid_q;
      if (complete) begin
        done_sym_q <= sym_q;
      end
      done_wait_q    <= (complete || done_wait_q) && !handoff;
      pair_valid     <= handoff || (pair_valid && !pair_ready);
    end
  end

  // SIMULATION CHECKS

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ib0_pending_q && keep && index == 4'd6))
        else $error("IB0 still pending when beat 6 arrived");
      assert (!(handoff && pair_valid)) else $error("hand-off while a pair is waiting");
      assert (!(complete && done_wait_q)) else $error("pair completed before the last one left");
      assert (pending_q != 2'd3 && claimed_q != 2'd3) else $error("record count out of range");
      assert (drop_total < 3'd4) else $error("drop backlog overflow");
      assert ($onehot0(ib_wr_en)) else $error("two input-buffer writes in one cycle");
    end
  end
`endif

endmodule
