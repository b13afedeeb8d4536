// Engine sequencer: dispatch, contexts, step scheduling, operation stream, write-back and drains.
module qrd_sequencer #(
  parameter int LANES     = 4,
  parameter int BANK_BITS = 642,
  parameter int TAG_BITS  = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Input buffer
  input  logic                        head_valid,
  input  logic                        head_exact,
  input  logic                        head_sym_start,
  input  logic                        pop_ready,
  output logic                        pop,
  input  logic [767:0]                rd_data,

  // Output buffer
  input  logic                        slot_free,
  input  logic [5:0]                  next_slot,
  input  logic                        slot_release,
  output logic                        reserve,
  output logic                        wr_en,
  output logic [5:0]                  wr_slot,
  output logic [767:0]                wr_data,

  output logic                        engine_busy,

  // Flags for the local stall copies of the lanes
  output logic                        flag_busy,
  output logic                        flag_head_valid,
  output logic                        flag_slot_free,

  // Working buffer
  output logic                        wb0_rd_en,
  output logic                        wb0_wr_en,
  output logic [5:0]                  wb0_addr,
  output logic [255:0]                wb0_wdata,
  input  logic [255:0]                wb0_rdata,
  output logic                        wb1_rd_en,
  output logic                        wb1_wr_en,
  output logic [5:0]                  wb1_addr,
  output logic [255:0]                wb1_wdata,
  input  logic [255:0]                wb1_rdata,

  // Coefficient unit
  output logic                        coef_stall,
  output logic                        capture,
  output logic [TAG_BITS-1:0]         capture_tag,
  output logic                        capture_phase,
  output logic                        capture_swap,
  output logic [1:0]                  capture_even_column,
  output logic [1:0]                  capture_odd_column,
  input  logic                        coef_valid,
  input  logic [TAG_BITS-1:0]         coef_tag,
  input  logic [127:0]                coef,

  // Lanes
  output logic [1:0][BANK_BITS-1:0]   bank,
  output logic [LANES-1:0]            issue_valid,
  output logic [LANES-1:0]            issue_bank,
  output logic [LANES-1:0][3:0]       issue_index,
  input  logic [LANES-1:0]            result_valid,
  input  logic [LANES-1:0]            result_bank,
  input  logic [LANES-1:0][3:0]       result_index,
  input  logic [LANES-1:0][31:0]      result
);

  localparam int CONTEXTS = LANES == 5 ? 10 : 8;   // two spares at five lanes
  localparam int ROTATION = 8;                      // contexts under way at most
  localparam int CTX_BITS = $clog2(CONTEXTS);
  localparam int HOLDS    = LANES + 1;      // step reads between launch and broadcast
  localparam int DELAY    = 6;              // issue to collected result, in cycles

  typedef enum logic [2:0] {
    CTX_FREE,
    CTX_LOAD,
    CTX_READY,
    CTX_RUN,
    CTX_DRAIN
  } context_state_t;

  // Job descriptor: an exact step of a context or a chunk (one R row) of an update
  typedef struct packed {
    logic                update;
    logic [CTX_BITS-1:0] owner;     // context, or update record
    logic [2:0]          step;      // step, or chunk
  } job_t;

  // STALL DECODE
  // The north copy of the flags; the lanes register their own copy of the same signals.
  logic busy_now;
  logic busy_copy;
  logic head_copy;
  logic slot_copy;
  logic stall;

  assign flag_busy       = busy_now;
  assign flag_head_valid = head_valid;
  assign flag_slot_free  = slot_free | slot_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_copy <= 1'b0;
      head_copy <= 1'b0;
      slot_copy <= 1'b0;
    end else begin
      busy_copy <= flag_busy;
      head_copy <= flag_head_valid;
      slot_copy <= flag_slot_free;
    end
  end

  assign stall       = !busy_copy && !(head_copy && slot_copy);
  assign coef_stall  = stall;
  assign engine_busy = busy_copy;

  logic control_clk;

  qrd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // STEP TABLE
  function automatic logic step_half_even(input logic [2:0] s);
    return !(s == 3'd2 || s == 3'd6);
  endfunction

  function automatic logic step_half_odd(input logic [2:0] s);
    return s == 3'd0 || s == 3'd3 || s == 3'd5 || s == 3'd7;
  endfunction

  function automatic logic step_swap(input logic [2:0] s);
    return s == 3'd1 || s == 3'd4;
  endfunction

  function automatic logic [1:0] step_even_column(input logic [2:0] s);
    case (s)
      3'd3, 3'd4: return 2'd1;
      3'd5, 3'd7: return 2'd2;
      default:    return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] step_odd_column(input logic [2:0] s);
    case (s)
      3'd3, 3'd4, 3'd6: return 2'd1;
      3'd5:             return 2'd2;
      3'd7:             return 2'd3;
      default:          return 2'd0;
    endcase
  endfunction

  // STATE
  context_state_t            ctx_state [CONTEXTS];
  logic [2:0]                ctx_step  [CONTEXTS];
  logic [5:0]                ctx_slot  [CONTEXTS];
  logic [CONTEXTS-1:0]       ctx_sym;
  logic [CTX_BITS-1:0]       ready_pointer;

  logic                      load_fill;
  logic                      load_valid;
  logic                      load_half;
  logic [CTX_BITS-1:0]       load_context;
  logic [383:0]              load_data;

  logic [1:0]                rec_valid;
  logic [1:0]                rec_fill;
  logic [1:0]                rec_ready;
  logic [5:0]                rec_slot [2];
  logic [1:0]                rec_sym;
  logic [767:0]              rec_data [2];
  logic                      rec_alloc;
  logic                      rec_issue;
  logic [1:0]                rec_chunk;
  logic                      chunk_valid;
  logic [127:0]              chunk_coef;

  logic [HOLDS-1:0]          hold_used;
  logic [HOLDS-1:0]          hold_ready;
  logic [511:0]              hold_rows [HOLDS];
  logic [127:0]              hold_coef [HOLDS];
  logic [CTX_BITS-1:0]       hold_context [HOLDS];
  logic [2:0]                hold_step [HOLDS];
  logic [TAG_BITS-1:0]       queue [HOLDS];
  logic [TAG_BITS-1:0]       queue_head;
  logic [TAG_BITS-1:0]       queue_tail;
  logic [TAG_BITS:0]         queue_count;
  logic                      late_valid;      // c4 of a phase step arrives
  logic [TAG_BITS-1:0]       late_tag;
  logic                      late_hit;
  logic                      coef_phase;
  logic                      load_phase;

  logic [1:0]                bank_valid;
  job_t                      bank_job [2];
  logic                      current;
  logic [3:0]                offset;

  logic [31:0]               collect [16];
  job_t                      done_job [DELAY];
  logic [DELAY-1:0]          done_valid;

  // Working-buffer requests, all registered
  logic                      read_step;
  logic [TAG_BITS-1:0]       read_tag;
  logic [2:0]                read_step_index;
  logic                      read_drain;
  logic                      read_drain_half;
  logic [1:0]                write_select;    // collector, load
  logic                      write_load_half;
  logic                      drain_second;
  logic                      capture_drain;
  logic                      capture_drain_half;
  logic [TAG_BITS-1:0]       capture_slot;

  logic                      drain_busy;
  logic                      drain_sym;
  logic [5:0]                drain_slot;
  logic [CTX_BITS-1:0]       drain_context;
  logic [511:0]              drain_rows;
  logic                      format_valid;
  logic                      format_half;

  logic                      sum_valid;
  logic [1:0]                sum_chunk;
  logic                      sum_record;
  logic [31:0]               sum_row [4];
  logic [27:0]               r_rows [9];      // update R rows 0 to 2, row order

  logic [383:0]              set_q;
  logic [279:0]              set_r;
  logic                      set_exact;
  logic                      set_sym;

  // NUMBER FORMATS
  function automatic logic [31:0] work_entry(input logic [23:0] h);
    return {{2{h[23]}}, h[23:12], 2'b00, {2{h[11]}}, h[11:0], 2'b00};
  endfunction

  function automatic logic [13:0] round14(input logic [15:0] x);
    logic signed [16:0] r;
    r = (17'($signed(x)) + 17'sd2) >>> 2;
    if (r > 17'sd8191) begin
      return 14'h1fff;
    end
    return r[13:0];
  endfunction

  function automatic logic [11:0] round12(input logic [15:0] x, input logic negate);
    logic signed [17:0] v;
    logic signed [17:0] r;
    v = negate ? -18'($signed(x)) : 18'($signed(x));
    r = (v + 18'sd2) >>> 2;
    if (r > 18'sd2047) begin
      return 12'h7ff;
    end else if (r < -18'sd2048) begin
      return 12'h800;
    end
    return r[11:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] x);
    if (x > 18'sd32767) begin
      return 16'h7fff;
    end else if (x < -18'sd32768) begin
      return 16'h8000;
    end
    return x[15:0];
  endfunction

  // DISPATCH
  logic                      free_context_found;
  logic [CTX_BITS-1:0]       free_context;
  logic                      can_pop;

  always_comb begin
    free_context_found = 1'b0;
    free_context       = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (ctx_state[c] == CTX_FREE) begin
        free_context_found = 1'b1;
        free_context       = CTX_BITS'(c);
      end
    end
  end

  always_comb begin
    if (head_exact) begin
      can_pop = free_context_found && !load_fill && !load_valid;
    end else begin
      can_pop = !rec_valid[rec_alloc];
    end
    pop     = !stall && head_valid && pop_ready && slot_free && can_pop;
    reserve = pop;
  end

  // BANK LOADING
  // The oldest read step is loaded as soon as its coefficients leave the
  // coefficient unit; update chunks fill in whenever no step is ready.
  logic                      head_ready;
  logic [TAG_BITS-1:0]       head_slot;
  logic                      direct_coef;
  logic                      load_any;
  logic                      load_exact;
  logic                      load_bank;
  logic [BANK_BITS-1:0]      load_value;
  job_t                      load_job;
  logic [511:0]              chunk_rows;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      chunk_rows[32 * m +: 32] = work_entry(rec_data[rec_issue][24 * (4 * (m % 4) + m / 4) +: 24]);
    end
  end

  assign head_slot = queue[queue_head];

  always_comb begin
    direct_coef = coef_valid && coef_tag == head_slot && !hold_ready[head_slot];
    head_ready  = queue_count != '0 && (hold_ready[head_slot] || direct_coef);
    load_bank   = bank_valid[current] ? !current : current;
    load_exact  = head_ready && !(&bank_valid);
    load_any    = !(&bank_valid) && (head_ready || chunk_valid);
    if (head_ready) begin
      load_value = {step_swap(hold_step[head_slot]), 1'b0,
                    direct_coef || late_hit ? coef[127:96] : hold_coef[head_slot][127:96],
                    direct_coef ? coef[95:0] : hold_coef[head_slot][95:0],
                    hold_rows[head_slot]};
      load_job   = '{update: 1'b0, owner: hold_context[head_slot], step: hold_step[head_slot]};
    end else begin
      load_value = {2'b01, chunk_coef, chunk_rows};
      load_job   = '{update: 1'b1, owner: CTX_BITS'(rec_issue), step: {1'b0, rec_chunk}};
    end
  end

  // OPERATION STREAM
  logic [1:0]                valid_after;
  logic [4:0]                avail_current;
  logic [5:0]                avail;
  logic [2:0]                count;
  logic                      finish;

  always_comb begin
    valid_after = bank_valid;
    if (load_any) begin
      valid_after[load_bank] = 1'b1;
    end
    avail_current = valid_after[current] ? 5'd16 - 5'(offset) : 5'd0;
    avail         = 6'(avail_current) + (valid_after[!current] ? 6'd16 : 6'd0);
    count         = avail > 6'(LANES) ? 3'(LANES) : 3'(avail);
    finish        = avail_current != '0 && 5'(count) >= avail_current;
  end

  // ISSUE REGISTERS
  // Each lane takes its operation straight from these flops, so only registers
  // drive the band crossing.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_bank  <= '0;
      issue_index <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [4:0] position;
        position       = 5'(offset) + 5'(l);
        issue_valid[l] <= 3'(l) < count;
        issue_bank[l]  <= position[4] ? !current : current;
        issue_index[l] <= position[3:0];
      end
    end
  end

  // WORKING-BUFFER PORT
  // Write-backs are known DELAY - 1 cycles ahead from the issue of a step's
  // last operation, so reads are only granted into cycles without a write.
  logic                      write_next;
  logic                      write_after;
  logic                      set_busy_soon;
  logic                      drain_found;
  logic [CTX_BITS-1:0]       drain_pick;
  logic                      ready_found;
  logic [CTX_BITS-1:0]       ready_pick;
  logic [2:0]                ready_step;
  logic                      hold_found;
  logic [TAG_BITS-1:0]       hold_pick;
  logic                      grant_drain;
  logic                      grant_load;
  logic                      grant_step;
  logic                      phase_granted;
  logic                      step_possible;

  // At five lanes the eight contexts turn over together, and drains and loads
  // ahead of step reads leave lanes idle through each turnover; there a drain
  // or a load takes the port only in a cycle without a step read to grant.
  localparam bit STEPS_FIRST = LANES == 5;

  always_comb begin
    write_next    = done_valid[DELAY-2] && !done_job[DELAY-2].update;
    write_after   = done_valid[DELAY-3] && !done_job[DELAY-3].update;
    set_busy_soon = (done_valid[3] && done_job[3].update && done_job[3].step == 3'd3) ||
                    (done_valid[4] && done_job[4].update && done_job[4].step == 3'd3);

    drain_found = 1'b0;
    drain_pick  = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (ctx_state[c] == CTX_DRAIN) begin
        drain_found = 1'b1;
        drain_pick  = CTX_BITS'(c);
      end
    end

    hold_found = 1'b0;
    hold_pick  = '0;
    for (int k = HOLDS - 1; k >= 0; k--) begin
      if (!hold_used[k]) begin
        hold_found = 1'b1;
        hold_pick  = TAG_BITS'(k);
      end
    end

    step_possible = STEPS_FIRST && ready_found && hold_found && !phase_granted;
    grant_drain = !write_next && !drain_second && drain_found && !drain_busy &&
                  !write_after && !set_busy_soon && !step_possible;
    grant_load  = !write_next && !drain_second && !grant_drain && load_valid && !step_possible;
    grant_step  = !write_next && !drain_second && !grant_drain && !grant_load &&
                  ready_found && hold_found && !phase_granted;
  end

  // CONTEXT PICK
  // The context furthest on goes first, so contexts spread out in their steps
  // and their drains and loads do not all fall together. Ties go to the first
  // context from ready_pointer on. The pick is made one cycle ahead for the
  // ready set of the next cycle. That set is known for each of the three
  // things that can change it (a step grant, the end of a load, a
  // write-back), so all three picks are formed and the grant selects one.
  typedef struct packed {
    logic                found;
    logic [CTX_BITS-1:0] context_index;
    logic [2:0]          step;
  } pick_t;

  function automatic pick_t choose(input logic [CONTEXTS-1:0] candidates,
                                   input logic [CONTEXTS-1:0][2:0] steps,
                                   input logic [CTX_BITS-1:0] pointer);
    logic [CONTEXTS-1:0] furthest;
    logic [CONTEXTS-1:0] upper;
    logic [CTX_BITS-1:0] first_furthest;
    logic [CTX_BITS-1:0] first_upper;
    pick_t               result;
    first_furthest = '0;
    first_upper    = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      logic behind;
      behind = 1'b0;
      for (int d = 0; d < CONTEXTS; d++) begin
        if (d != c && candidates[d] && steps[d] > steps[c]) begin
          behind = 1'b1;
        end
      end
      furthest[c] = candidates[c] && !behind;
      upper[c]    = furthest[c] && CTX_BITS'(c) >= pointer;
    end
    result.found = candidates != '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (furthest[c]) begin
        first_furthest = CTX_BITS'(c);
      end
      if (upper[c]) begin
        first_upper = CTX_BITS'(c);
      end
    end
    result.context_index = upper != '0 ? first_upper : first_furthest;
    result.step          = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (furthest[c]) begin
        result.step = result.step | steps[c];
      end
    end
    return result;
  endfunction

  logic                      rotation_full;
  logic [CONTEXTS-1:0]       ready_now;
  logic [CONTEXTS-1:0][2:0]  steps_now;
  logic [CONTEXTS-1:0][2:0]  steps_written;
  logic [CONTEXTS-1:0]       ready_written;
  logic [CONTEXTS-1:0]       ready_granted;
  logic [CONTEXTS-1:0]       ready_loaded;
  pick_t                     pick_written;
  pick_t                     pick_granted;
  pick_t                     pick_loaded;
  pick_t                     pick_next;
  logic                      load_done;
  logic [CONTEXTS-1:0]       write_owner;     // write-back of the next cycle, decoded a cycle early
  logic [2:0]                write_step;
  logic                      write_ready;

  // SPARE CONTEXTS
  // At five lanes two spare contexts are loaded ahead, and a loaded context waits before its first
  // step while ROTATION contexts are under way (running, or ready after their first step). A
  // finishing context is then replaced at once, so that its drain and the next load do not leave
  // the lanes short, and the work in flight stays that of eight contexts.
  if (CONTEXTS > ROTATION) begin : g_rotation
    always_comb begin
      int under_way;
      under_way = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (ctx_state[c] == CTX_RUN || (ctx_state[c] == CTX_READY && ctx_step[c] != '0)) begin
          under_way++;
        end
      end
      rotation_full = under_way >= ROTATION;
    end
  end else begin : g_no_rotation
    assign rotation_full = 1'b0;
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic waiting;
      waiting          = rotation_full && ctx_step[c] == '0;
      ready_now[c]     = ctx_state[c] == CTX_READY && !waiting;
      steps_now[c]     = ctx_step[c];
      steps_written[c] = write_owner[c] ? write_step : ctx_step[c];
      ready_written[c] = ready_now[c] || (write_owner[c] && write_ready);
      ready_granted[c] = ready_now[c] && !(ready_found && ready_pick == CTX_BITS'(c));
      ready_loaded[c]  = ready_now[c] || (load_context == CTX_BITS'(c) && !waiting);
    end
    pick_written = choose(ready_written, steps_written, ready_pointer);
    pick_granted = choose(ready_granted, steps_now, ready_pick + 1'b1);
    pick_loaded  = choose(ready_loaded, steps_now, ready_pointer);
    load_done    = grant_load && load_half;
    if (grant_step) begin
      pick_next = pick_granted;
    end else if (load_done) begin
      pick_next = pick_loaded;
    end else begin
      pick_next = pick_written;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      ready_found <= 1'b0;
      ready_pick  <= '0;
      ready_step  <= '0;
      write_owner <= '0;
      write_step  <= '0;
      write_ready <= 1'b0;
    end else begin
      ready_found <= pick_next.found;
      ready_pick  <= pick_next.context_index;
      ready_step  <= pick_next.step;
      for (int c = 0; c < CONTEXTS; c++) begin
        write_owner[c] <= write_after && done_job[DELAY-3].owner == CTX_BITS'(c);
      end
      write_step  <= done_job[DELAY-3].step + 3'd1;
      write_ready <= done_job[DELAY-3].step != 3'd7;
    end
  end

  // WORKING-BUFFER REQUESTS
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      wb0_rd_en       <= 1'b0;
      wb1_rd_en       <= 1'b0;
      wb0_wr_en       <= 1'b0;
      wb1_wr_en       <= 1'b0;
      wb0_addr        <= '0;
      wb1_addr        <= '0;
      write_select    <= '0;
      write_load_half <= 1'b0;
      read_step       <= 1'b0;
      read_tag        <= '0;
      read_step_index <= '0;
      read_drain      <= 1'b0;
      read_drain_half <= 1'b0;
      drain_second    <= 1'b0;
    end else begin
      wb0_rd_en       <= 1'b0;
      wb1_rd_en       <= 1'b0;
      wb0_wr_en       <= 1'b0;
      wb1_wr_en       <= 1'b0;
      write_select    <= '0;
      read_step       <= 1'b0;
      read_drain      <= 1'b0;
      drain_second    <= 1'b0;
      if (write_next) begin
        wb0_wr_en    <= 1'b1;
        wb1_wr_en    <= 1'b1;
        wb0_addr     <= 6'({done_job[DELAY-2].owner, step_half_even(done_job[DELAY-2].step)});
        wb1_addr     <= 6'({done_job[DELAY-2].owner, step_half_odd(done_job[DELAY-2].step)});
        write_select <= 2'b01;
      end else if (drain_second) begin
        wb0_rd_en       <= 1'b1;
        wb1_rd_en       <= 1'b1;
        wb0_addr        <= 6'({drain_context, 1'b1});
        wb1_addr        <= 6'({drain_context, 1'b1});
        read_drain      <= 1'b1;
        read_drain_half <= 1'b1;
      end else if (grant_drain) begin
        wb0_rd_en       <= 1'b1;
        wb1_rd_en       <= 1'b1;
        wb0_addr        <= 6'({drain_pick, 1'b0});
        wb1_addr        <= 6'({drain_pick, 1'b0});
        read_drain      <= 1'b1;
        read_drain_half <= 1'b0;
        drain_second    <= 1'b1;
      end else if (grant_load) begin
        wb0_wr_en       <= 1'b1;
        wb1_wr_en       <= 1'b1;
        wb0_addr        <= 6'({load_context, load_half});
        wb1_addr        <= 6'({load_context, load_half});
        write_select    <= 2'b10;
        write_load_half <= load_half;
      end else if (grant_step) begin
        wb0_rd_en       <= 1'b1;
        wb1_rd_en       <= 1'b1;
        wb0_addr        <= 6'({ready_pick, step_half_even(ready_step)});
        wb1_addr        <= 6'({ready_pick, step_half_odd(ready_step)});
        read_step       <= 1'b1;
        read_tag        <= hold_pick;
        read_step_index <= ready_step;
      end
    end
  end

  // Write data come from registers through a one-hot select
  logic [511:0] load_rows;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic [1:0] row;
      row = {write_load_half, 1'(r)};
      for (int j = 0; j < 4; j++) begin
        load_rows[256 * r + 32 * j +: 32]       = work_entry(load_data[24 * (4 * row + j) +: 24]);
        load_rows[256 * r + 128 + 32 * j +: 32] = (2'(j) == row) ? 32'd8192 : 32'd0;
      end
    end
    for (int m = 0; m < 8; m++) begin
      wb0_wdata[32 * m +: 32] = ({32{write_select[0]}} & collect[m]) |
                                ({32{write_select[1]}} & load_rows[32 * m +: 32]);
      wb1_wdata[32 * m +: 32] = ({32{write_select[0]}} & collect[8 + m]) |
                                ({32{write_select[1]}} & load_rows[256 + 32 * m +: 32]);
    end
  end

  // READ CAPTURE
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      capture            <= 1'b0;
      capture_drain      <= 1'b0;
      capture_drain_half <= 1'b0;
      capture_slot       <= '0;
      capture_phase      <= 1'b0;
      capture_swap       <= 1'b0;
      capture_even_column <= '0;
      capture_odd_column  <= '0;
    end else begin
      capture             <= read_step;
      capture_slot        <= read_tag;
      capture_phase       <= read_step_index[2:1] == 2'b11;
      capture_swap        <= step_swap(read_step_index);
      capture_even_column <= step_even_column(read_step_index);
      capture_odd_column  <= step_odd_column(read_step_index);
      capture_drain       <= read_drain;
      capture_drain_half  <= read_drain_half;
    end
  end

  assign capture_tag = capture_slot;

  // LATE C4
  // The shared root gives c4 of a phase step one cycle after the other
  // coefficients, so no step read may follow a phase step read directly.
  assign coef_phase = hold_step[coef_tag][2:1] == 2'b11;
  assign load_phase = hold_step[head_slot][2:1] == 2'b11;
  assign late_hit   = late_valid && late_tag == head_slot;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      phase_granted <= 1'b0;
      late_valid    <= 1'b0;
      late_tag      <= '0;
    end else begin
      phase_granted <= grant_step && ready_step[2:1] == 2'b11;
      late_valid    <= coef_valid && coef_phase;
      late_tag      <= coef_tag;
    end
  end

  // HELD ROWS
  for (genvar k = 0; k < HOLDS; k++) begin : g_hold
    logic rows_clk;
    logic coef_clk;
    logic store_coef;

    assign store_coef = coef_valid && coef_tag == TAG_BITS'(k) &&
                        !(load_exact && direct_coef && head_slot == TAG_BITS'(k));

    qrd_clock_gate u_rows_gate (
      .clk         (clk),
      .enable      ((capture && capture_slot == TAG_BITS'(k)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (rows_clk)
    );

    qrd_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (store_coef | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    logic last_clk;

    qrd_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (store_coef | (late_valid && late_tag == TAG_BITS'(k)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    logic [511:0] rows_q;
    logic [95:0]  coef_q;
    logic [31:0]  last_q;

    always_ff @(posedge rows_clk) begin
      rows_q <= {wb1_rdata, wb0_rdata};
    end

    always_ff @(posedge coef_clk) begin
      coef_q <= coef[95:0];
    end

    always_ff @(posedge last_clk) begin
      last_q <= coef[127:96];
    end

    assign hold_rows[k] = rows_q;
    assign hold_coef[k] = {last_q, coef_q};
  end

  // HELD-SLOT AND QUEUE CONTROL
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      hold_used   <= '0;
      hold_ready  <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int k = 0; k < HOLDS; k++) begin
        queue[k]        <= '0;
        hold_context[k] <= '0;
        hold_step[k]    <= '0;
      end
    end else begin
      if (grant_step && !write_next && !drain_second) begin
        hold_used[hold_pick]    <= 1'b1;
        hold_ready[hold_pick]   <= 1'b0;
        hold_context[hold_pick] <= ready_pick;
        hold_step[hold_pick]    <= ready_step;
        queue[queue_tail]       <= hold_pick;
        queue_tail              <= queue_tail == TAG_BITS'(HOLDS - 1) ? '0 : queue_tail + 1'b1;
      end
      if (coef_valid && !(load_exact && direct_coef)) begin
        hold_ready[coef_tag] <= 1'b1;
      end
      if (load_exact) begin
        hold_used[head_slot]  <= 1'b0;
        hold_ready[head_slot] <= 1'b0;
        queue_head            <= queue_head == TAG_BITS'(HOLDS - 1) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (TAG_BITS + 1)'(grant_step && !write_next && !drain_second)
                                 - (TAG_BITS + 1)'(load_exact);
    end
  end

  // BROADCAST BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;

    qrd_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((load_any && load_bank == 1'(b)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // A phase step loaded straight from the coefficient unit gets its c4 one
    // cycle later, before any lane reaches operation 8.
    logic patch;
    logic last_clk;

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        patch <= 1'b0;
      end else begin
        patch <= load_exact && load_bank == 1'(b) && direct_coef && load_phase;
      end
    end

    qrd_clock_gate u_last_gate (
      .clk         (clk),
      .enable      ((load_any && load_bank == 1'(b)) | patch | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    logic [BANK_BITS-33:0] value_q;
    logic [31:0]           last_q;
    job_t                  job_q;

    always_ff @(posedge bank_clk) begin
      value_q <= {load_value[BANK_BITS-1:640], load_value[607:0]};
      job_q   <= load_job;
    end

    always_ff @(posedge last_clk) begin
      last_q <= patch ? coef[127:96] : load_value[608 +: 32];
    end

    assign bank[b]     = {value_q[BANK_BITS-33:608], last_q, value_q[607:0]};
    assign bank_job[b] = job_q;
  end

  // STREAM CONTROL
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      current    <= 1'b0;
      offset     <= '0;
      done_valid <= '0;
      for (int k = 0; k < DELAY; k++) begin
        done_job[k] <= '0;
      end
    end else begin
      bank_valid <= valid_after;
      if (finish) begin
        bank_valid[current] <= 1'b0;
        current             <= !current;
        offset              <= 4'(5'(count) - avail_current);
      end else begin
        offset <= offset + 4'(count);
      end
      done_valid  <= {done_valid[DELAY-2:0], finish};
      done_job[0] <= bank_job[current];
      for (int k = 1; k < DELAY; k++) begin
        done_job[k] <= done_job[k-1];
      end
    end
  end

  // RESULT COLLECTION
  // One collector serves both banks. A step is written back or summed in the
  // cycle after its last result lands, so the next step's results may only
  // overwrite it from then on. The results of the next step that land together
  // with the last one (lanes past the bank boundary) wait one cycle in a small
  // side buffer. With four lanes a step never shares an issue cycle, and entry m
  // is always written by lane m mod 4.
  localparam int EARLY = LANES == 4 ? 1 : LANES - 1;

  logic [LANES-1:0] early;
  logic [EARLY-1:0] early_valid;
  logic [31:0]      early_value [EARLY];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      early[l] = LANES != 4 && result_valid[l] && result_bank[l] != result_bank[0];
    end
  end

  for (genvar e = 0; e < EARLY; e++) begin : g_early
    logic        early_clk;
    logic        hit;
    logic [31:0] value;

    always_comb begin
      hit   = 1'b0;
      value = '0;
      for (int l = 1; l < LANES; l++) begin
        if (early[l] && result_index[l] == 4'(e)) begin
          hit   = 1'b1;
          value = value | result[l];
        end
      end
    end

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        early_valid[e] <= 1'b0;
      end else begin
        early_valid[e] <= hit;
      end
    end

    qrd_clock_gate u_early_gate (
      .clk         (clk),
      .enable      (hit | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (early_clk)
    );

    logic [31:0] value_q;

    always_ff @(posedge early_clk) begin
      value_q <= value;
    end

    assign early_value[e] = value_q;
  end

  for (genvar m = 0; m < 16; m++) begin : g_entry
    logic        entry_clk;
    logic        hit;
    logic [31:0] value;

    always_comb begin
      hit   = 1'b0;
      value = '0;
      for (int l = 0; l < LANES; l++) begin
        if ((LANES != 4 || l == m % 4) && result_valid[l] && !early[l] &&
            result_index[l] == 4'(m)) begin
          hit   = 1'b1;
          value = value | result[l];
        end
      end
      if (m < EARLY && LANES != 4) begin
        if (early_valid[m % EARLY]) begin
          hit   = 1'b1;
          value = value | early_value[m % EARLY];
        end
      end
    end

    qrd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (hit | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= value;
    end

    assign collect[m] = entry_q;
  end

  // CONTEXT TABLE
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        ctx_state[c] <= CTX_FREE;
        ctx_step[c]  <= '0;
        ctx_slot[c]  <= '0;
      end
      ctx_sym       <= '0;
      ready_pointer <= '0;
      load_fill     <= 1'b0;
      load_valid    <= 1'b0;
      load_half     <= 1'b0;
      load_context  <= '0;
    end else begin
      load_fill <= 1'b0;
      if (pop && head_exact) begin
        ctx_state[free_context] <= CTX_LOAD;
        ctx_step[free_context]  <= '0;
        ctx_slot[free_context]  <= next_slot;
        ctx_sym[free_context]   <= head_sym_start;
        load_fill               <= 1'b1;
        load_context            <= free_context;
      end
      if (load_fill) begin
        load_valid <= 1'b1;
        load_half  <= 1'b0;
      end
      if (grant_load) begin
        load_half <= 1'b1;
        if (load_half) begin
          load_valid              <= 1'b0;
          ctx_state[load_context] <= CTX_READY;
        end
      end
      if (grant_step) begin
        ctx_state[ready_pick] <= CTX_RUN;
        ready_pointer         <= ready_pick + 1'b1;
      end
      if (write_next) begin
        ctx_step[done_job[DELAY-2].owner]  <= done_job[DELAY-2].step + 3'd1;
        ctx_state[done_job[DELAY-2].owner] <= done_job[DELAY-2].step == 3'd7 ? CTX_DRAIN : CTX_READY;
      end
      if (drain_second) begin
        ctx_state[drain_context] <= CTX_FREE;
      end
    end
  end

  logic load_clk;

  qrd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_fill | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= rd_data[383:0];
  end

  // UPDATE RECORDS
  for (genvar r = 0; r < 2; r++) begin : g_record
    logic record_clk;

    qrd_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (rec_fill[r] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [767:0] data_q;

    always_ff @(posedge record_clk) begin
      data_q <= rd_data;
    end

    assign rec_data[r] = data_q;
  end

  logic chunk_clk;
  logic chunk_prepare;

  assign chunk_prepare = !chunk_valid && rec_ready[rec_issue] && !rec_fill[rec_issue];

  qrd_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_prepare | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  // Chunk i multiplies by conj(Q_prev[k][i]) shifted to the coefficient format
  always_ff @(posedge chunk_clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [23:0] q;
      q = rec_data[rec_issue][384 + 24 * (4 * k + int'(rec_chunk)) +: 24];
      chunk_coef[32 * k +: 32] <= {13'(-$signed(q[23:12])), 3'b000, {1{q[11]}}, q[11:0], 3'b000};
    end
  end

  logic final_chunk;

  assign final_chunk = sum_valid && sum_chunk == 2'd3;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      rec_valid   <= '0;
      rec_fill    <= '0;
      rec_ready   <= '0;
      rec_sym     <= '0;
      rec_slot[0] <= '0;
      rec_slot[1] <= '0;
      rec_alloc   <= 1'b0;
      rec_issue   <= 1'b0;
      rec_chunk   <= '0;
      chunk_valid <= 1'b0;
    end else begin
      rec_fill <= '0;
      if (pop && !head_exact) begin
        rec_valid[rec_alloc] <= 1'b1;
        rec_ready[rec_alloc] <= 1'b0;
        rec_fill[rec_alloc]  <= 1'b1;
        rec_slot[rec_alloc]  <= next_slot;
        rec_sym[rec_alloc]   <= head_sym_start;
        rec_alloc            <= !rec_alloc;
      end
      for (int r = 0; r < 2; r++) begin
        if (rec_fill[r]) begin
          rec_ready[r] <= 1'b1;
        end
      end
      if (chunk_prepare) begin
        chunk_valid <= 1'b1;
      end
      if (load_any && !head_ready) begin
        chunk_valid <= 1'b0;
        rec_chunk   <= rec_chunk + 2'd1;
        if (rec_chunk == 2'd3) begin
          rec_ready[rec_issue] <= 1'b0;
          rec_issue            <= !rec_issue;
        end
      end
      if (final_chunk) begin
        rec_valid[sum_record] <= 1'b0;
      end
    end
  end

  // UPDATE SUMS
  // The four partial products of each entry are added in two stages, pairs
  // first, once the chunk is complete.
  logic               pair_clk;
  logic               sum_clk;
  logic               sum_start;
  logic               pair_valid;
  logic [1:0]         pair_chunk;
  logic               pair_record;
  logic signed [16:0] pair_re [4][2];
  logic signed [16:0] pair_im [4][2];

  assign sum_start = done_valid[DELAY-1] && done_job[DELAY-1].update;

  qrd_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (sum_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        pair_re[c][h] <= 17'($signed(collect[4 * c + 2 * h][15:0])) +
                         17'($signed(collect[4 * c + 2 * h + 1][15:0]));
        pair_im[c][h] <= 17'($signed(collect[4 * c + 2 * h][31:16])) +
                         17'($signed(collect[4 * c + 2 * h + 1][31:16]));
      end
    end
    pair_chunk  <= done_job[DELAY-1].step[1:0];
    pair_record <= done_job[DELAY-1].owner[0];
  end

  qrd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pair_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 4; c++) begin
      sum_row[c] <= {saturate16(18'(pair_im[c][0]) + 18'(pair_im[c][1])),
                     saturate16(18'(pair_re[c][0]) + 18'(pair_re[c][1]))};
    end
    sum_chunk  <= pair_chunk;
    sum_record <= pair_record;
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      pair_valid <= sum_start;
      sum_valid  <= pair_valid;
    end
  end

  // R rows 0 to 2 of the update in flight, entries (0,0) to (2,3) in row order
  for (genvar e = 0; e < 9; e++) begin : g_r_row
    localparam int ROW    = e < 4 ? 0 : (e < 7 ? 1 : 2);
    localparam int COLUMN = e < 4 ? e : (e < 7 ? e - 3 : e - 5);
    logic row_clk;

    qrd_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((sum_valid && sum_chunk == 2'(ROW)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [27:0] entry_q;

    always_ff @(posedge row_clk) begin
      entry_q <= {round14(sum_row[COLUMN][31:16]), round14(sum_row[COLUMN][15:0])};
    end

    assign r_rows[e] = entry_q;
  end

  // DRAIN
  // Rows 0 and 1, then 2 and 3, are read in back-to-back cycles, formatted into
  // the result set and written to the reserved output slot.
  logic drain_clk;

  qrd_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (capture_drain | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_rows <= {wb1_rdata, wb0_rdata};
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      drain_busy    <= 1'b0;
      drain_sym     <= 1'b0;
      drain_slot    <= '0;
      drain_context <= '0;
      format_valid  <= 1'b0;
      format_half   <= 1'b0;
    end else begin
      format_valid <= capture_drain;
      format_half  <= capture_drain_half;
      if (grant_drain && !write_next) begin
        drain_busy    <= 1'b1;
        drain_context <= drain_pick;
        drain_slot    <= ctx_slot[drain_pick];
        drain_sym     <= ctx_sym[drain_pick];
      end
      if (format_valid && format_half) begin
        drain_busy <= 1'b0;
      end
    end
  end

  // RESULT SET
  logic [383:0] exact_q;
  logic [279:0] exact_r;

  always_comb begin
    exact_q = set_q;
    exact_r = set_r;
    // Each half writes its columns through constant selects. A select placed
    // by format_half becomes a part-select with a negative base in the Yosys
    // netlist, and Verilator reads that wrongly.
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < 2; r++) begin
        logic [31:0] x;
        logic [23:0] entry;
        x     = drain_rows[256 * r + 128 + 32 * i +: 32];
        entry = {round12(x[31:16], 1'b1), round12(x[15:0], 1'b0)};
        if (format_half) begin
          exact_q[24 * (4 * i + 2 + r) +: 24] = entry;
        end else begin
          exact_q[24 * (4 * i + r) +: 24] = entry;
        end
      end
    end
    for (int e = 0; e < 10; e++) begin
      int          row;
      int          column;
      logic [31:0] x;
      logic [13:0] re;
      logic [13:0] im;
      row    = e < 4 ? 0 : (e < 7 ? 1 : (e < 9 ? 2 : 3));
      column = e < 4 ? e : (e < 7 ? e - 3 : (e < 9 ? e - 5 : 3));
      x      = drain_rows[256 * (row % 2) + 32 * column +: 32];
      re     = round14(x[15:0]);
      im     = round14(x[31:16]);
      if (row == column) begin
        im = '0;
        if (re[13]) begin
          re = '0;
        end
      end
      if ((row >= 2) == format_half) begin
        exact_r[28 * e +: 28] = {im, re};
      end
    end
  end

  logic set_clk;
  logic set_load;

  assign set_load = format_valid || final_chunk;

  qrd_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (final_chunk) begin
      set_q     <= rec_data[sum_record][767:384];
      set_r     <= {round14(sum_row[3][31:16]), round14(sum_row[3][15:0]),
                    r_rows[8], r_rows[7], r_rows[6], r_rows[5], r_rows[4], r_rows[3],
                    r_rows[2], r_rows[1], r_rows[0]};
      set_exact <= 1'b0;
      set_sym   <= rec_sym[sum_record];
    end else begin
      set_q     <= exact_q;
      set_r     <= exact_r;
      set_exact <= 1'b1;
      set_sym   <= drain_sym;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      wr_en   <= 1'b0;
      wr_slot <= '0;
    end else begin
      wr_en <= final_chunk || (format_valid && format_half);
      if (final_chunk) begin
        wr_slot <= rec_slot[sum_record];
      end else if (format_valid && format_half) begin
        wr_slot <= drain_slot;
      end
    end
  end

  assign wr_data = {102'd0, set_sym, set_exact, set_r, set_q};

  // BUSY
  always_comb begin
    busy_now = load_fill || load_valid || (|rec_valid) || drain_busy || format_valid || wr_en;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_state[c] != CTX_FREE) begin
        busy_now = 1'b1;
      end
    end
  end

endmodule
