`timescale 1ns/1ps

module qrd_bench (
  output logic         clk,
  output logic         rst_n,
  output logic         pclk,
  output logic         presetn,
  output logic [127:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  output logic         s_axis_tlast,
  output logic         s_axis_tuser,
  input  logic         s_axis_tready,
  input  logic [127:0] m_axis_tdata,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tlast,
  input  logic         m_axis_tuser,
  output logic         m_axis_tready,
  output logic [511:0] fft_in_data,
  output logic         fft_in_valid,
  input  logic [511:0] fft_out_data,
  input  logic         fft_out_valid,
  output logic [11:0]  apb_paddr,
  output logic         apb_psel,
  output logic         apb_penable,
  output logic         apb_pwrite,
  output logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  output logic         scan_mode,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);

  // SIZES
  localparam int IN_MAX  = 32768;         // input beats of the largest case
  localparam int OUT_MAX = 24576;         // output beats of the largest case
  localparam int SET_MAX = OUT_MAX / 6;
  localparam int CFG_MAX = 64;

  // REGISTER MAP
  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_STATUS      = 12'h008;
  localparam logic [11:0] A_LANES       = 12'h00C;
  localparam logic [11:0] A_CPP         = 12'h010;
  localparam logic [11:0] A_NP          = 12'h014;
  localparam logic [11:0] A_WPP         = 12'h018;
  localparam logic [11:0] A_ALLOWANCE   = 12'h01C;
  localparam logic [11:0] A_THETA_INIT  = 12'h020;
  localparam logic [11:0] A_MU_INIT     = 12'h024;
  localparam logic [11:0] A_SIGMA_INIT  = 12'h028;
  localparam logic [11:0] A_BETA        = 12'h02C;
  localparam logic [11:0] A_PAIRS_IN    = 12'h040;
  localparam logic [11:0] A_EXACT       = 12'h044;
  localparam logic [11:0] A_UPDATE      = 12'h048;
  localparam logic [11:0] A_OVERFLOW    = 12'h04C;
  localparam logic [11:0] A_EXHAUST     = 12'h050;
  localparam logic [11:0] A_THETA       = 12'h054;
  localparam logic [11:0] A_DROPPED     = 12'h058;
  localparam logic [11:0] A_SYMBOLS     = 12'h05C;
  localparam logic [11:0] A_PAIRS_OUT   = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h5152_4401;

  localparam int REGS = 21;
  localparam logic [11:0] REG_ADDR [REGS] = '{
    A_ID, A_CTRL, A_STATUS, A_LANES, A_CPP, A_NP, A_WPP, A_ALLOWANCE, A_THETA_INIT, A_MU_INIT,
    A_SIGMA_INIT, A_BETA, A_PAIRS_IN, A_EXACT, A_UPDATE, A_OVERFLOW, A_EXHAUST, A_THETA,
    A_DROPPED, A_SYMBOLS, A_PAIRS_OUT};
  localparam logic [31:0] REG_RESET [REGS] = '{
    ID_VALUE, 0, 0, 0, 22, 1638, 392, 1536, 256, 256,
    128, 128, 0, 0, 0, 0, 0, 0,
    0, 0, 0};

  function automatic logic [31:0] rw_mask(input logic [11:0] addr);
    case (addr)
      A_CTRL:       return 32'h0000_0001;
      A_CPP:        return 32'h0000_003F;
      A_NP:         return 32'h0000_07FF;
      A_WPP:        return 32'h0000_03FF;
      A_ALLOWANCE:  return 32'h0000_FFFF;
      A_THETA_INIT: return 32'h0000_FFFF;
      A_MU_INIT:    return 32'h0000_FFFF;
      A_SIGMA_INIT: return 32'h0000_FFFF;
      A_BETA:       return 32'h0000_01FF;
      default:      return 32'h0;
    endcase
  endfunction

  // RUN CONTROL
  real    period_ns;
  real    clk_high_ns;
  real    clk_low_ns;
  string  test;
  string  casedir;
  string  case_name;
  int     seed;

  longint cycle;                          // core clock edges since time zero
  longint cycle_limit;
  longint run_start_cycle;
  bit     failed;
  bit     passed;

  task automatic fail(input string reason);
    if (!failed && !passed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test, cycle);
      $finish;
    end
  endtask

  task automatic pass();
    if (!failed) begin
      passed = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // CASE DATA
  logic [129:0] in_beats  [IN_MAX];
  logic [129:0] out_beats [OUT_MAX];
  logic [43:0]  cfg_lines [CFG_MAX];
  logic [31:0]  info      [16];
  int           in_count;
  int           out_count;
  int           cfg_count;
  int           set_count;

  function automatic int data_lines(input string path);
    int    fd;
    int    lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string base;
    int    lines;
    base = {casedir, "/", name};

    lines = data_lines({base, ".info.hex"});
    if (lines < 16) fail($sformatf("case file %s.info.hex missing or short (%0d words)", base, lines));
    for (int i = 0; i < 16; i++) info[i] = 32'h0;
    $readmemh({base, ".info.hex"}, info);
    cfg_count = int'(info[0]);
    in_count  = int'(info[1]);
    out_count = int'(info[2]);
    set_count = out_count / 6;
    if (cfg_count > CFG_MAX || in_count > IN_MAX || out_count > OUT_MAX || out_count % 6 != 0)
      fail($sformatf("case %s: sizes out of range (cfg %0d, in %0d, out %0d)", name, cfg_count, in_count, out_count));
    if (info[14] != 32'(set_count))
      fail($sformatf("case %s: info says %0d pairs out but %0d output beats", name, info[14], out_count));

    lines = data_lines({base, ".cfg.hex"});
    if (lines != cfg_count) fail($sformatf("case %s: cfg file has %0d lines, info says %0d", name, lines, cfg_count));
    if (cfg_count > 0) $readmemh({base, ".cfg.hex"}, cfg_lines);
    lines = data_lines({base, ".in.hex"});
    if (lines != in_count) fail($sformatf("case %s: input file has %0d beats, info says %0d", name, lines, in_count));
    if (in_count > 0) $readmemh({base, ".in.hex"}, in_beats);
    lines = data_lines({base, ".out.hex"});
    if (lines != out_count) fail($sformatf("case %s: output file has %0d beats, info says %0d", name, lines, out_count));
    if (out_count > 0) $readmemh({base, ".out.hex"}, out_beats);
    $display("case %s: %0d cfg writes, %0d input beats, %0d result sets, made for LANES = %0d",
             name, cfg_count, in_count, set_count, info[3]);
  endtask

  // CLOCKS AND RESETS
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.14159;   // keeps the two clock phases drifting apart

  logic reset_sync1;                      // bench copy of the two-flop core reset synchronizer
  logic reset_sync2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_sync1 <= 1'b0;
      reset_sync2 <= 1'b0;
    end else begin
      reset_sync1 <= 1'b1;
      reset_sync2 <= reset_sync1;
    end
  end

  bit core_armed;                         // core outputs are judged
  bit apb_armed;                          // APB outputs are judged
  bit apb_reset_seen;                     // presetn fell since the transfer began

  task automatic core_reset_assert();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    presetn        = 1'b0;
    apb_reset_seen = 1'b1;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
  endtask

  // between edges, so no edge sees the reset change
  task automatic to_mid_cycle();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle_limit != 0 && cycle > cycle_limit) fail("watchdog: run exceeded its cycle budget");
  end

  // PASS-THROUGH BUS
  int           bus_mode;                 // 0 quiet, 1 random data with valid high, 2 both random
  bit           bus_armed;
  logic [511:0] bus_expect_data;
  logic         bus_expect_valid;
  logic [511:0] bus_older_data;
  bit           bus_check;

  // A valid word leaves exactly one edge after it arrived. With fft_out_valid low the data is
  // not defined (interface, Pass-through bus), so it is neither compared nor expected to hold.
  always @(posedge clk) begin
    if (bus_check) begin
      if (fft_out_valid !== bus_expect_valid)
        fail($sformatf("fft_out_valid is %b, expected %b", fft_out_valid, bus_expect_valid));
      else if (fft_out_valid === 1'b1 && fft_out_data !== bus_expect_data)
        fail($sformatf("fft_out_data differs from fft_in_data of the previous edge (%s)",
                       fft_out_data === bus_older_data ? "output held" : "output neither"));
    end
    bus_check        <= bus_armed;
    bus_expect_data  <= fft_in_data;
    bus_older_data   <= fft_out_data;
    bus_expect_valid <= reset_sync2 && fft_in_valid;
    if (bus_mode != 0) begin
      for (int w = 0; w < 16; w++) fft_in_data[32*w +: 32] <= $urandom;
      fft_in_valid <= bus_mode == 1 ? 1'b1 : 1'($urandom_range(1));
    end
  end

  // STREAM STATE
  bit           ready_watch;              // s_axis_tready must be high while little is in flight
  int           quiet_until_beat;         // -1, or the beat whose acceptance ends the quiet window
  longint       last_progress;
  int           sink_mode;
  int           sink_low_pct;
  longint       sink_random_cycles;       // edges with the random sink, and those with ready low
  longint       sink_random_low;
  int           sink_epoch;
  int           sink_epoch_seen;
  int           out_next;                 // index of the next expected beat
  int           sets_done;
  int           sets_lag [8];             // sets_done of the last eight edges
  longint       set_first_cycle [SET_MAX];
  bit           hold_pending;
  logic [129:0] held_beat;
  bit           stall_watch;
  longint       last_print;

  // INPUT SOURCE
  localparam int SRC_STOP   = 0;
  localparam int SRC_FLOOD  = 1;          // a beat whenever the previous one is taken
  localparam int SRC_GAPS   = 2;          // random idle cycles between beats
  localparam int SRC_STEADY = 3;          // pair n no earlier than its carrier-rate slot
  localparam int SRC_LONE   = 4;          // a pair only once every earlier result has left
  localparam int SRC_BURST  = 5;          // a symbol back to back, once every earlier result has left
  localparam int LONE_REST  = 20;         // idle cycles before a lone pair or a burst

  int     src_mode;
  int     src_gap_pct;
  int     src_limit;                      // beats below this index are offered
  int     src_epoch;                      // raised by the sequence to restart at beat 0
  int     src_epoch_seen;
  int     in_next;                        // beat on the bus, or the next one to offer
  int     in_taken;
  int     tlast_taken;
  longint steady_start;
  int     steady_np;
  int     steady_symbol;
  int     steady_max_delay [2];
  int     steady_worst_pair [2];
  longint lone_after;                     // the next lone pair may start from this cycle
  bit     pair_lone [SET_MAX];
  longint pair_last_cycle [SET_MAX];

  function automatic longint steady_due(input int pair);
    return steady_start + longint'(pair) * 2453 / 100;
  endfunction

  function automatic logic [129:0] noise130();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    int  next;
    bit  take;
    bit  offer;
    int  pair;
    int  delay;
    next = in_next;
    take = s_axis_tvalid && s_axis_tready;

    if (src_epoch != src_epoch_seen) begin
      src_epoch_seen = src_epoch;
      next           = 0;
      in_taken       = 0;
      tlast_taken    = 0;
      steady_symbol  = -1;
      take           = 1'b0;
    end

    if (ready_watch && reset_sync2 && !s_axis_tready && tlast_taken - sets_done <= 40)
      fail($sformatf("s_axis_tready low with at most %0d pairs in flight and the output always ready",
                     tlast_taken - sets_done));

    if (take) begin
      in_taken++;
      last_progress = cycle;
      if (in_beats[next][128]) begin
        if (tlast_taken < SET_MAX) pair_last_cycle[tlast_taken] = cycle;
        tlast_taken++;
      end
      if (next == quiet_until_beat) quiet_until_beat = -1;
      if (src_mode == SRC_STEADY) begin
        pair = next / 9;
        if (in_beats[next][129]) steady_symbol++;
        if (next % 9 == 8 && steady_symbol >= 0 && steady_symbol < 2) begin
          delay = int'(cycle - steady_due(pair) - 8);
          if (delay > steady_max_delay[steady_symbol]) begin
            steady_max_delay[steady_symbol]  = delay;
            steady_worst_pair[steady_symbol] = pair;
          end
        end
      end
      next++;
    end

    if (!s_axis_tvalid || take || next != in_next) begin
      offer = src_mode != SRC_STOP && next < src_limit;
      if (offer && src_mode == SRC_GAPS) offer = $urandom_range(99) >= src_gap_pct;
      if (offer && src_mode == SRC_STEADY && next % 9 == 0) offer = cycle >= steady_due(next / 9);
      if (offer && next % 9 == 0 && (src_mode == SRC_LONE || (src_mode == SRC_BURST && in_beats[next][129]))) begin
        if (sets_done != tlast_taken) lone_after = cycle + LONE_REST;
        offer = sets_done == tlast_taken && cycle >= lone_after;
      end
      if (offer && next % 9 == 0 && next / 9 < SET_MAX) pair_lone[next / 9] = src_mode == SRC_LONE;
      s_axis_tvalid <= offer;
      if (offer) {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= in_beats[next];
      else       {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= noise130();
    end
    in_next <= next;
  end

  // READY THROUGH A DISCARD
  // The span runs from beat 0 of the pair that loses its tlast to beat 8 of the pair that a tuser
  // restarts. A record is held for the span throughout, so every beat of it must be taken at once.
  int discard_pair;                       // first beat of the pair without tlast
  int discard_end;                        // the beat with tlast that ends the discard
  int discard_restart;                    // the tuser beat in place of beat 8
  bit discard_watch;
  int discard_misses;

  function automatic string discard_role(input int beat);
    if (beat < discard_pair + 8) return $sformatf("beat %0d of the pair without tlast", beat - discard_pair);
    if (beat == discard_pair + 8) return "beat 8 without tlast";
    if (beat <= discard_end)
      return $sformatf("discarded beat %0d of %0d", beat - discard_pair - 8, discard_end - discard_pair - 8);
    if (beat < discard_restart) return $sformatf("beat %0d of the pair cut by tuser", beat - discard_end - 1);
    if (beat == discard_restart) return "tuser in place of beat 8";
    return $sformatf("beat %0d of the restarted pair", beat - discard_restart);
  endfunction

  always @(posedge clk) begin
    if (discard_watch && s_axis_tvalid && !s_axis_tready && in_next >= discard_pair &&
        in_next <= discard_restart + 8) begin
      discard_misses++;
      $display("s_axis_tready low on input beat %0d, %s", in_next, discard_role(in_next));
    end
  end

  // OUTPUT SINK AND CHECKER
  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;


  function automatic string beat_diff(input int index, input logic [129:0] got, input logic [129:0] want);
    string text;
    text = $sformatf("set %0d beat %0d: got user %b last %b data %032h, expected user %b last %b data %032h",
                     index / 6, index % 6, got[129], got[128], got[127:0], want[129], want[128], want[127:0]);
    if (index % 6 == 5)
      text = {text, $sformatf(" (header: got exact %b start %b index %0d, expected exact %b start %b index %0d)",
                              got[24], got[25], got[36:26], want[24], want[25], want[36:26])};
    return text;
  endfunction

  always @(posedge clk) begin
    logic [129:0] beat;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (sink_epoch != sink_epoch_seen) begin
      sink_epoch_seen = sink_epoch;
      out_next        = 0;
      sets_done       = 0;
      for (int i = 0; i < 8; i++) sets_lag[i] = 0;
    end

    if (core_armed) begin
      if (!reset_sync2) begin
        if (m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
        if (s_axis_tready) fail("s_axis_tready high while the core is in reset");
        hold_pending = 1'b0;
      end else begin
        if (hold_pending) begin
          if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat was taken");
          else if (beat !== held_beat) fail({"m_axis changed while stalled: ", beat_diff(out_next, beat, held_beat)});
        end
        if (m_axis_tvalid && quiet_until_beat >= 0)
          fail("m_axis_tvalid high after a core reset before any new pair was given (stale result)");
        if (m_axis_tvalid && m_axis_tready) begin
          if (out_next >= out_count) fail($sformatf("unexpected result beat after all %0d sets", set_count));
          else if (beat !== out_beats[out_next]) fail({"result mismatch: ", beat_diff(out_next, beat, out_beats[out_next])});
          if (out_next % 6 == 0) set_first_cycle[out_next / 6] = cycle;
          if (out_next % 6 == 5) sets_done++;
          out_next++;
          last_progress = cycle;
        end
        hold_pending = m_axis_tvalid && !m_axis_tready;
        held_beat    = beat;
      end
    end

    for (int i = 7; i > 0; i--) sets_lag[i] = sets_lag[i-1];
    sets_lag[0] = sets_done;

    if (stall_watch && sink_mode != SINK_HOLD && rst_n && cycle - last_progress > 5000)
      fail($sformatf("no stream transfer for 5000 cycles (%0d of %0d beats in, %0d of %0d sets out)",
                     in_taken, in_count, sets_done, set_count));

    if (sink_mode == SINK_RANDOM) begin
      sink_random_cycles++;
      if (!m_axis_tready) sink_random_low++;
    end

    case (sink_mode)
      SINK_READY:  m_axis_tready <= 1'b1;
      SINK_RANDOM: m_axis_tready <= $urandom_range(99) >= sink_low_pct;
      default:     m_axis_tready <= 1'b0;
    endcase
  end

  // APB MASTER
  int apb_wait_limit;

  always @(negedge pclk) begin
    if (apb_armed && !presetn && apb_pready) fail("apb_pready high while presetn is low");
  end

  // An initial block's '<=' acts as '=' in this simulator, so the master drives 1 ns after the
  // pclk edge and samples at the falling edge to stay clear of the slave's flops.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    rdata   = 32'h0;
    error   = 1'b0;
    aborted = 1'b0;
    @(posedge pclk);
    #1;
    apb_reset_seen = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : $urandom;
    @(posedge pclk);
    #1;
    if (apb_reset_seen) begin
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_reset_seen) begin
        aborted = 1'b1;
        return;
      end
      waits++;
      if (apb_pready) break;
      if (waits >= apb_wait_limit)
        fail($sformatf("APB %s of 0x%03h: no apb_pready after %0d access cycles", write ? "write" : "read", addr, waits));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    if (apb_reset_seen) begin
      aborted = 1'b1;
      return;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = $urandom;
    apb_pwrite  = $urandom_range(1);
    if (error && !write && rdata != 0)
      fail($sformatf("APB read of 0x%03h with pslverr returned 0x%08h, not 0", addr, rdata));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, addr, 32'h0, data, error, aborted);
    if (error || aborted) fail($sformatf("APB read of 0x%03h failed (pslverr %b, aborted %b)", addr, error, aborted));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, addr, data, unused, error, aborted);
    if (error || aborted) fail($sformatf("APB write of 0x%08h to 0x%03h failed (pslverr %b)", data, addr, error));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== want) fail($sformatf("%s: register 0x%03h reads 0x%08h (%0d), expected 0x%08h (%0d)",
                                     what, addr, got, got, want, want));
  endtask

  task automatic expect_read_error(input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_transfer(1'b0, addr, 32'h0, data, error, aborted);
    if (!error) fail($sformatf("%s: read of 0x%03h completed without pslverr (data 0x%08h)", what, addr, data));
  endtask

  task automatic expect_write_error(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_transfer(1'b1, addr, value, data, error, aborted);
    if (!error) fail($sformatf("%s: write of 0x%08h to 0x%03h completed without pslverr", what, value, addr));
  endtask

  task automatic apply_cfg();
    logic [11:0] addr;
    logic [31:0] value;
    for (int i = 0; i < cfg_count; i++) begin
      {addr, value} = cfg_lines[i];
      reg_write(addr, value);
      if (rw_mask(addr) != 0) reg_expect(addr, value & rw_mask(addr), "configuration read-back");
    end
  endtask

  // read a counter under traffic and bound it by what the bench saw
  task automatic poll_under_traffic();
    logic [31:0] value;
    int          lower;
    lower = sets_lag[7];
    reg_read(A_PAIRS_OUT, value);
    if (int'(value) < lower || int'(value) > sets_done)
      fail($sformatf("PAIRS_OUT read %0d under traffic, outside [%0d, %0d]", value, lower, sets_done));
    reg_read(A_STATUS, value);
    if (value[22:16] > 64 || value[14:8] > 64 || (value & 32'hFF80_80FE) != 0)
      fail($sformatf("STATUS reads 0x%08h under traffic", value));
  endtask

  task automatic check_stats(input bit check_dropped);
    logic [31:0] value;
    reg_expect(A_LANES, info[3], "LANES against the case");
    reg_expect(A_PAIRS_IN, info[14], "PAIRS_IN");
    reg_expect(A_PAIRS_OUT, info[14], "PAIRS_OUT");
    reg_expect(A_EXACT, info[4], "EXACT_COUNT");
    reg_expect(A_UPDATE, info[5], "UPDATE_COUNT");
    reg_expect(A_OVERFLOW, info[6], "OVERFLOW_COUNT");
    reg_expect(A_EXHAUST, info[7], "EXHAUST_COUNT");
    if (check_dropped) reg_expect(A_DROPPED, info[8], "DROPPED");
    else begin
      reg_read(A_DROPPED, value);
      $display("DROPPED reads %0d (not judged in this run)", value);
    end
    reg_expect(A_SYMBOLS, info[9], "SYMBOLS");
    reg_expect(A_THETA, info[10], "THETA");
    reg_expect(A_STATUS, 32'h0, "STATUS when idle");
    reg_expect(A_CTRL, 32'h0, "CTRL after a symbol start");
  endtask

  // TRAFFIC
  task automatic start_traffic(input int mode, input int gap_pct, input int sink, input int low_pct);
    sink_epoch++;
    src_epoch++;
    @(posedge clk);
    @(posedge clk);
    src_gap_pct   = gap_pct;
    src_limit     = in_count;
    sink_mode     = sink;
    sink_low_pct  = low_pct;
    last_progress = cycle;
    steady_start  = cycle + 4;
    stall_watch   = 1'b1;
    src_mode      = mode;
  endtask

  task automatic wait_for_results();
    while (out_next < out_count || in_taken < src_limit) begin
      if (cycle - last_print > 20000) begin
        last_print = cycle;
        $display("progress: %0d of %0d beats in, %0d of %0d sets out", in_taken, in_count, sets_done, set_count);
      end
      poll_under_traffic();
    end
  endtask

  task automatic finish_run(input bit check_dropped);
    wait_for_results();
    repeat (300) @(posedge clk);
    stall_watch = 1'b0;
    ready_watch = 1'b0;
    check_stats(check_dropped);
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
  endtask

  task automatic run_case(input string name, input int mode, input int gap_pct, input int sink, input int low_pct);
    load_case(name);
    cycle_limit = cycle + 40000 + 100 * longint'(set_count);
    apply_cfg();
    ready_watch = sink == SINK_READY;
    start_traffic(mode, gap_pct, sink, low_pct);
    finish_run(1'b1);
  endtask

  // THROUGHPUT FIGURES
  localparam real GOAL_MPAIRS = 51.0;

  task automatic workload_figure();
    int          first;
    int          second;
    real         rate;
    real         work;
    real         cycles;
    logic [31:0] lanes;
    first  = -1;
    second = -1;
    for (int s = 0; s < set_count; s++) begin
      if (out_beats[6*s][129]) begin
        if (first < 0) first = s;
        else if (second < 0) second = s;
      end
    end
    if (first < 0 || second < 0 || second + 100 >= set_count)
      fail("workload case does not hold two symbols with 100 pairs each");
    rate = real'(second - first) /
           (real'(set_first_cycle[second + 100] - set_first_cycle[first + 100]) * period_ns) * 1000.0;
    $display("throughput window: sets %0d to %0d, %0d pairs in %0d cycles", first + 100, second + 100,
             second - first, set_first_cycle[second + 100] - set_first_cycle[first + 100]);
    $display("FIGURE mfact_per_s %0.2f", rate);
    if (rate < GOAL_MPAIRS)
      fail($sformatf("%0.2f M pairs/s, below the throughput goal of %0.1f M", rate, GOAL_MPAIRS));

    // lane work of the window from the header exact bits, plus the 96 cycles of bubbles
    // that the throughput goal leaves (specification, Rates and sizing)
    reg_read(A_LANES, lanes);
    work = 0.0;
    for (int s = first + 100; s < second + 100; s++)
      work += (out_beats[6*s + 5][24] ? 128.0 : 64.0) / real'(lanes);
    cycles = real'(set_first_cycle[second + 100] - set_first_cycle[first + 100]);
    $display("throughput window: %0.1f cycles of lane work, %0.0f cycles taken, %0.1f over", work, cycles,
             cycles - work);
    if (cycles > work + 96.0) fail($sformatf("throughput window %0.0f cycles, lane work %0.1f plus 96 allowed",
                                             cycles, work));
  endtask

  task automatic ready_figure();
    real rate;
    real low_pct;
    rate = real'(set_count - 1) /
           (real'(set_first_cycle[set_count - 1] - set_first_cycle[0]) * period_ns) * 1000.0;
    low_pct = 100.0 * real'(sink_random_low) / real'(sink_random_cycles);
    $display("m_axis_tready low on %0d of %0d cycles (%0.1f %%), every result beat compared",
             sink_random_low, sink_random_cycles, low_pct);
    if (low_pct < 20.0 || low_pct > 30.0) fail($sformatf("m_axis_tready low on %0.1f %% of cycles, not about a quarter", low_pct));
    $display("FIGURE ready_mfact_per_s %0.2f", rate);
  endtask

  // lane cycles per pair of an all-exact or all-update stream
  // The figure is the least-squares slope of the result sets' first beats over sets 8 to
  // count - 8. Contexts finish in bursts, so the difference of the window's two ends alone can be
  // off by a few exacts of work.
  task automatic rate_check();
    logic [31:0] lanes;
    int          first;
    int          last;
    real         count;
    real         sum_set;
    real         sum_cycle;
    real         sum_set_set;
    real         sum_set_cycle;
    real         measured;
    real         expected;
    real         allowance;
    string       kind;
    reg_read(A_LANES, lanes);
    first = 8;
    last  = set_count - 8;
    if (last - first < 64) fail($sformatf("rate case holds %0d sets, at least 80 needed", set_count));
    if (info[4] == info[14]) expected = 128.0 / real'(lanes);
    else if (info[5] == info[14]) expected = 64.0 / real'(lanes);
    else fail("rate case is neither all exact nor all update");
    count = 0.0;
    sum_set = 0.0;
    sum_cycle = 0.0;
    sum_set_set = 0.0;
    sum_set_cycle = 0.0;
    for (int s = first; s <= last; s++) begin
      count         += 1.0;
      sum_set       += real'(s - first);
      sum_cycle     += real'(set_first_cycle[s] - set_first_cycle[first]);
      sum_set_set   += real'(s - first) * real'(s - first);
      sum_set_cycle += real'(s - first) * real'(set_first_cycle[s] - set_first_cycle[first]);
    end
    measured = (count * sum_set_cycle - sum_set * sum_cycle) / (count * sum_set_set - sum_set * sum_set);
    kind = info[4] == info[14] ? "exact" : "update";
    $display("rate: LANES %0d, all %s, %0.3f cycles per pair, expected %0.3f", lanes, kind, measured, expected);
    $display("FIGURE lane_cycles_per_pair %0.3f", measured);
    // Turning over contexts costs an exact at most 0.05 cycles at LANES = 5 and nothing at 3 and 4
    // (specification, Working-buffer slot rule); there 0.01 is left for the fit alone.
    allowance = info[4] != info[14] ? 1.0 : lanes == 5 ? 0.05 : 0.01;
    if (measured > expected + allowance || measured < expected - allowance)
      fail($sformatf("%0.3f cycles per %s, expected %0.3f within %0.2f", measured, kind, expected, allowance));
  endtask

  // TESTS
  task automatic test_steady();
    int          bound [2];
    int          symbol;
    bit          is_static [2];
    load_case(case_name);
    steady_np = int'(info[11]);
    bound[0]  = int'(info[12]);
    bound[1]  = int'(info[15]);
    if (bound[1] == 0) begin
      load_case("steady_fast");
      bound[1] = int'(info[12]);
      load_case(case_name);
    end
    if (bound[0] == 0 || bound[1] == 0) fail("steady case carries no delay bound");

    // the static symbol (H_new equal to H_prev) takes the static bound, whichever comes first
    symbol = -1;
    for (int beat = 0; beat < in_count; beat += 9) begin
      if (in_beats[beat][129]) begin
        symbol++;
        if (symbol > 1) break;
        is_static[symbol] = 1'b1;
      end
      else if (symbol >= 0)
        for (int k = 0; k < 3; k++)
          if (in_beats[beat + k][127:0] !== in_beats[beat + 3 + k][127:0]) is_static[symbol] = 1'b0;
    end
    if (is_static[0] == is_static[1]) fail("steady case should hold one static and one changing symbol");
    if (is_static[1]) bound = '{bound[1], bound[0]};
    cycle_limit = cycle + 40000 + 100 * longint'(set_count);
    apply_cfg();
    ready_watch = 1'b1;
    start_traffic(SRC_STEADY, 0, SINK_READY, 0);
    finish_run(1'b1);
    for (int s = 0; s < 2; s++) begin
      $display("steady symbol %0d (%s channel): largest delay %0d cycles at pair %0d, bound %0d",
               s, is_static[s] ? "static" : "changing", steady_max_delay[s], steady_worst_pair[s], bound[s]);
      $display("FIGURE steady_delay_%0d %0d", s, steady_max_delay[s]);
      if (steady_max_delay[s] > bound[s]) fail($sformatf("steady symbol %0d: delay over its bound", s));
    end
    if (steady_symbol != 1) fail($sformatf("steady case should hold two symbols, saw %0d", steady_symbol + 1));
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000};
    logic [11:0] unmapped [12] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h064, 12'h068,
                                   12'h080, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    load_case(case_name);
    cycle_limit = cycle + 200000 + 100 * longint'(set_count);

    // reset values
    for (int r = 0; r < REGS; r++) begin
      if (REG_ADDR[r] == A_LANES) begin
        reg_read(A_LANES, value);
        if (value < 3 || value > 5) fail($sformatf("LANES reads %0d", value));
      end else reg_expect(REG_ADDR[r], REG_RESET[r], "reset value");
    end

    // read-back of every RW field
    for (int r = 0; r < REGS; r++) begin
      if (rw_mask(REG_ADDR[r]) == 0 || REG_ADDR[r] == A_CTRL) continue;
      for (int p = 0; p < 4; p++) begin
        reg_write(REG_ADDR[r], patterns[p]);
        reg_expect(REG_ADDR[r], patterns[p] & rw_mask(REG_ADDR[r]), "RW read-back");
      end
      reg_write(REG_ADDR[r], REG_RESET[r] ^ rw_mask(REG_ADDR[r]));
    end
    for (int r = 0; r < REGS; r++) begin
      if (rw_mask(REG_ADDR[r]) == 0 || REG_ADDR[r] == A_CTRL) continue;
      reg_expect(REG_ADDR[r], REG_RESET[r] ^ rw_mask(REG_ADDR[r]), "RW registers kept apart");
      reg_write(REG_ADDR[r], REG_RESET[r]);
    end
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 32'h1, "CTRL.RELOAD pending");

    // writes to RO registers
    for (int r = 0; r < REGS; r++) begin
      if (rw_mask(REG_ADDR[r]) != 0) continue;
      expect_write_error(REG_ADDR[r], 32'hFFFF_FFFF, "RO register");
      expect_write_error(REG_ADDR[r], 32'h0000_0000, "RO register");
    end

    // unaligned and unmapped
    for (int offset = 1; offset < 4; offset++) begin
      expect_read_error(A_ID + 12'(offset), "unaligned");
      expect_read_error(A_CPP + 12'(offset), "unaligned");
      expect_write_error(A_CPP + 12'(offset), 32'h5, "unaligned");
      expect_write_error(A_NP + 12'(offset), 32'h7, "unaligned");
    end
    foreach (unmapped[u]) begin
      expect_read_error(unmapped[u], "unmapped");
      expect_write_error(unmapped[u], 32'h15, "unmapped");
    end
    for (int bit_index = 6; bit_index < 12; bit_index++) begin
      if (bit_index > 6) expect_read_error(A_ID | 12'(1 << bit_index), "aliased");
      expect_write_error(A_CPP | 12'(1 << bit_index), 32'h15, "aliased");
      expect_write_error(A_BETA | 12'(1 << bit_index), 32'h3, "aliased");
    end

    // nothing moved
    for (int r = 0; r < REGS; r++) begin
      if (REG_ADDR[r] == A_LANES) continue;
      if (REG_ADDR[r] == A_CTRL) reg_expect(A_CTRL, 32'h1, "CTRL after error accesses");
      else reg_expect(REG_ADDR[r], REG_RESET[r], "after error accesses");
    end

    // traffic with RELOAD pending; the first symbol start clears it
    apply_cfg();
    ready_watch = 1'b1;
    start_traffic(SRC_FLOOD, 0, SINK_READY, 0);
    finish_run(1'b1);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] status;
    bit          error;
    bit          aborted;
    int          garbage_end;

    // core reset while contexts and updates are in flight and the bus is busy
    load_case("reset_pre");
    cycle_limit = cycle + 150000;
    apply_cfg();
    bus_mode = 2;
    start_traffic(SRC_FLOOD, 0, SINK_RANDOM, 25);
    wait (sets_done >= 12);
    reg_read(A_STATUS, status);
    if (!status[0]) fail($sformatf("engine not busy under traffic: STATUS 0x%08h", status));
    to_mid_cycle();
    core_reset_assert();
    quiet_until_beat = IN_MAX;
    src_mode         = SRC_STOP;
    repeat (6) @(posedge clk);
    #(period_ns * 0.3);
    core_reset_release();
    $display("core reset with the engine busy: %0d sets out, %0d beats in", sets_done, in_taken);
    repeat (30) @(posedge clk);
    reg_expect(A_STATUS, 0, "STATUS after a core reset with the engine busy");
    reg_expect(A_PAIRS_OUT, 0, "PAIRS_OUT after a core reset with the engine busy");
    bus_mode = 1;

    // the same symbol again from its first beat, with the output flowing, then stalled
    // until every slot is reserved
    apply_cfg();
    quiet_until_beat = 0;
    start_traffic(SRC_FLOOD, 0, SINK_RANDOM, 25);
    wait (sets_done >= 24);
    sink_mode   = SINK_HOLD;
    stall_watch = 1'b0;
    status      = 0;
    while (status[22:16] != 64) begin
      reg_read(A_STATUS, status);
      if (out_next >= out_count) fail("reset_pre ended before the output buffer filled");
    end
    $display("output buffer full: STATUS 0x%08h (engine busy %b, %0d pairs waiting), %0d sets out",
             status, status[0], status[14:8], sets_done);

    // core reset while an APB read is in flight
    fork
      apb_transfer(1'b0, A_PAIRS_OUT, 32'h0, value, error, aborted);
      begin
        wait (apb_psel && !apb_penable);
        to_mid_cycle();
        core_reset_assert();
        quiet_until_beat = IN_MAX;
        sink_mode        = SINK_READY;
      end
    join
    if (!error) fail($sformatf("APB read in flight at core reset completed without pslverr (0x%08h)", value));
    expect_write_error(A_CPP, 32'h7, "write while the core is in reset");
    expect_read_error(A_ID, "read while the core is in reset");
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);

    // beats after release: the rest of reset_pre has no tuser and is discarded
    garbage_end = in_next + 25 < in_count ? in_next + 25 : in_count;
    src_limit   = garbage_end;
    core_reset_release();
    $display("core reset released, beat %0d of reset_pre offered, %0d beats to discard", in_next, garbage_end - in_next);
    repeat (garbage_end - in_next + 40) @(posedge clk);
    if (in_taken < garbage_end) fail($sformatf("beats after reset were not discarded promptly (%0d of %0d taken)",
                                               in_taken, garbage_end));
    reg_expect(A_CPP, 22, "CPP after core reset");
    reg_expect(A_NP, 1638, "NP after core reset");
    reg_expect(A_CTRL, 0, "CTRL after core reset");
    reg_expect(A_PAIRS_IN, 0, "PAIRS_IN after core reset");
    reg_expect(A_PAIRS_OUT, 0, "PAIRS_OUT after core reset");
    reg_expect(A_SYMBOLS, 0, "SYMBOLS after core reset");
    reg_expect(A_THETA, 0, "THETA after core reset");
    reg_expect(A_STATUS, 0, "STATUS after core reset");

    // a new symbol after the reset
    src_mode = SRC_STOP;
    @(posedge clk);
    load_case("reset_post");
    cycle_limit = cycle + 40000 + 100 * longint'(set_count);
    apply_cfg();
    quiet_until_beat = 0;
    ready_watch = 1'b1;
    start_traffic(SRC_FLOOD, 0, SINK_READY, 0);
    finish_run(1'b0);
  endtask

  // output stalls long enough to fill the output and input buffers, under bursty input
  task automatic test_stall();
    logic [31:0] status;
    longint      stop;
    load_case(case_name);
    cycle_limit = cycle + 200000 + 100 * longint'(set_count);
    apply_cfg();

    // the first symbol and the next symbol start with the output ready
    ready_watch = 1'b1;
    start_traffic(SRC_FLOOD, 0, SINK_READY, 0);
    wait (sets_done >= 560);
    ready_watch = 1'b0;

    for (int episode = 0; episode < 3; episode++) begin
      src_gap_pct = episode == 1 ? 0 : 30 + 20 * episode;
      src_mode    = SRC_GAPS;
      sink_mode   = SINK_HOLD;
      stall_watch = 1'b0;

      // both buffers full, then nothing in flight and no free output slot: the engine stalls
      status = 0;
      stop   = cycle + 20000;
      while (status[22:8] != 15'h4040) begin
        reg_read(A_STATUS, status);
        if (cycle > stop) fail($sformatf("buffers not full after an output stall: STATUS 0x%08h", status));
      end
      repeat (2000) @(posedge clk);
      reg_expect(A_STATUS, 32'h0040_4000, "STATUS with both buffers full and nothing in flight");
      repeat (1000 + $urandom_range(2000)) @(posedge clk);
      reg_expect(A_STATUS, 32'h0040_4000, "STATUS during a long output stall");
      $display("output stall %0d: buffers full and engine idle, %0d sets out, %0d beats in",
               episode, sets_done, in_taken);

      // a slot frees and work can issue again
      sink_mode     = episode == 2 ? SINK_READY : SINK_RANDOM;
      sink_low_pct  = 30;
      last_progress = cycle;
      stall_watch   = 1'b1;
      status        = 0;
      for (int poll = 0; poll < 4 && !status[0]; poll++) reg_read(A_STATUS, status);
      if (!status[0]) fail($sformatf("engine not busy after the output stall ended: STATUS 0x%08h", status));
      repeat (2000 + $urandom_range(3000)) @(posedge clk);
    end

    finish_run(1'b1);
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] theta_init;
    bit          error;
    bit          aborted;
    load_case(case_name);
    cycle_limit = cycle + 40000 + 100 * longint'(set_count);
    apply_cfg();
    ready_watch = 1'b1;
    start_traffic(SRC_FLOOD, 0, SINK_READY, 0);
    wait (sets_done >= 30);

    // presetn in the access phase of a read
    fork
      apb_transfer(1'b0, A_ID, 32'h0, value, error, aborted);
      begin
        wait (apb_psel && apb_penable);
        #2;
        apb_reset_assert();
      end
    join
    if (!aborted) fail("read was not interrupted by presetn");
    repeat (4) @(posedge pclk);
    #4;
    presetn = 1'b1;

    // an access in the first pclk cycle after release
    apb_wait_limit = 12;
    reg_expect(A_ID, ID_VALUE, "first access after presetn");
    apb_wait_limit = 8;

    // presetn in the setup phase of a write that changes nothing
    reg_read(A_THETA_INIT, theta_init);
    fork
      apb_transfer(1'b1, A_THETA_INIT, theta_init, value, error, aborted);
      begin
        wait (apb_psel && !apb_penable);
        #1;
        apb_reset_assert();
      end
    join
    repeat (3) @(posedge pclk);
    #6;
    presetn = 1'b1;
    apb_wait_limit = 12;
    reg_expect(A_THETA_INIT, theta_init, "THETA_INIT after an abandoned write");
    apb_wait_limit = 8;
    poll_under_traffic();
    finish_run(1'b1);
  endtask

  // lone pairs against the stated latency, then bursts while BETA is rewritten
  task automatic test_lone();
    localparam int ROUND_LONE  = 16;
    localparam int ROUND_BURST = 48;
    logic [31:0] beta;
    logic [31:0] lanes;
    int          rounds;
    int          first;
    int          latency;
    int          expected [2];
    int          checked [2];
    bit          is_exact;
    string       kind;
    load_case(case_name);
    cycle_limit = cycle + 40000 + 400 * longint'(set_count);
    apply_cfg();
    reg_read(A_BETA, beta);
    reg_read(A_LANES, lanes);
    rounds = set_count / (ROUND_LONE + ROUND_BURST);
    if (rounds == 0 || rounds * (ROUND_LONE + ROUND_BURST) != set_count)
      fail($sformatf("lone case holds %0d sets, not whole rounds of %0d", set_count, ROUND_LONE + ROUND_BURST));

    for (int s = 0; s < SET_MAX; s++) pair_lone[s] = 1'b0;
    start_traffic(SRC_LONE, 0, SINK_READY, 0);
    for (int round = 0; round < rounds; round++) begin
      first       = round * (ROUND_LONE + ROUND_BURST);
      src_mode    = SRC_LONE;
      src_limit   = 9 * (first + ROUND_LONE);
      ready_watch = 1'b1;
      wait (sets_done == first + ROUND_LONE);

      // BETA only feeds thresholds, and symbols of four pairs compute none. A symbol start
      // waits while the budget unit takes in each new value, so s_axis_tready may fall.
      ready_watch = 1'b0;
      src_limit   = 9 * (first + ROUND_LONE + ROUND_BURST);
      src_mode    = SRC_FLOOD;
      for (int write = 1; in_taken < src_limit || write % 2 == 0; write++)
        reg_write(A_BETA, write % 2 == 1 ? beta ^ 32'h1 : beta);
      wait (sets_done == first + ROUND_LONE + ROUND_BURST);
      repeat (100) @(posedge clk);
    end
    finish_run(1'b1);

    // specification, Latency of a lone pair
    expected[0] = 22 + (64 + int'(lanes) - 1) / int'(lanes);
    expected[1] = 20 + 8 * (18 + (16 + int'(lanes) - 1) / int'(lanes));
    checked     = '{0, 0};
    for (int s = 0; s < set_count; s++) begin
      if (!pair_lone[s]) continue;
      is_exact = out_beats[6*s + 5][24];
      kind     = is_exact ? "exact" : "update";
      latency  = int'(set_first_cycle[s] - pair_last_cycle[s]);
      if (latency != expected[is_exact])
        fail($sformatf("lone pair %0d (%s): first result beat %0d cycles after its last beat, expected %0d",
                       s, kind, latency, expected[is_exact]));
      checked[is_exact]++;
    end
    if (checked[0] == 0 || checked[1] == 0) fail("lone case should hold lone exacts and lone updates");
    $display("lone pairs: %0d updates at %0d cycles, %0d exacts at %0d cycles", checked[0], expected[0],
             checked[1], expected[1]);
  endtask

  // Core reset while idle, with the source held off until the caller lets it go
  task automatic idle_core_reset();
    to_mid_cycle();
    core_reset_assert();
    quiet_until_beat = IN_MAX;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    core_reset_release();
    repeat (20) @(posedge clk);
  endtask

  // Symbols of 4 to 14 pairs, each back to back from an idle engine, after a core reset. A burst
  // holds up to eight exacts, so its last contexts run alone while the others drain; the engine
  // must still end every burst, which the stall watch holds it to.
  task automatic test_burst();
    idle_core_reset();
    quiet_until_beat = 0;
    $display("core reset with the engine idle, then bursts");
    run_case("burst", SRC_BURST, 0, SINK_READY, 0);
  endtask

  // Decisions depend on the pair sequence alone: the case flooded, then with gaps after a core
  // reset while idle, which must also bring back the INIT thresholds for the same results
  task automatic test_subint();
    run_case(case_name, SRC_FLOOD, 0, SINK_READY, 0);
    idle_core_reset();
    reg_expect(A_THETA, 0, "THETA after a core reset");
    $display("core reset with the engine idle, the case again with gaps");
    quiet_until_beat = 0;
    run_case(case_name, SRC_GAPS, 40, SINK_READY, 0);
  endtask

  task automatic test_bus();
    cycle_limit = cycle + 40000;
    repeat (600) @(posedge clk);
    to_mid_cycle();
    core_reset_assert();
    repeat (40) @(posedge clk);
    #(period_ns * 0.5);
    core_reset_release();
    repeat (300) @(posedge clk);

    // a reset pulse shorter than a cycle
    to_mid_cycle();
    core_reset_assert();
    #(period_ns * 0.3);
    core_reset_release();
    repeat (600) @(posedge clk);
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_PAIRS_IN, 0, "PAIRS_IN");
    $display("FIGURE cycles %0d", cycle - run_start_cycle);

    // an all-exact stream, then output stalls, each from a core reset
    run_case("rate_exact", SRC_FLOOD, 0, SINK_READY, 0);
    rate_check();
    to_mid_cycle();
    core_reset_assert();
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    core_reset_release();
    repeat (20) @(posedge clk);
    case_name = "stall";
    test_stall();
  endtask

  // A beat 8 without tlast and a restart, each with the input buffer one record short of full
  task automatic test_discard();
    logic [31:0] status;
    longint      stop;
    load_case(case_name);
    cycle_limit = cycle + 40000 + 100 * longint'(set_count);

    // whole pairs, a pair without tlast, a discard up to tlast, eight beats, then a tuser
    discard_pair = 0;
    while (discard_pair + 8 < in_count && in_beats[discard_pair + 8][128]) discard_pair += 9;
    discard_end = discard_pair + 9;
    while (discard_end < in_count && !in_beats[discard_end][128]) discard_end++;
    discard_restart = discard_end + 9;
    if (discard_pair == 0 || discard_restart + 8 >= in_count || !in_beats[discard_restart][129] ||
        !in_beats[discard_restart + 8][128])
      fail("discard case does not hold whole pairs, a pair without tlast, a discard and a restart");
    for (int beat = discard_end + 1; beat < discard_restart; beat++)
      if (in_beats[beat][129:128] != 2'b00) fail("discard case: tuser or tlast in the pair cut by tuser");

    // the whole pairs with the output held, until the slots and all but one record are taken
    apply_cfg();
    ready_watch = 1'b0;
    start_traffic(SRC_FLOOD, 0, SINK_HOLD, 0);
    src_limit = discard_pair;
    wait (in_taken == discard_pair);
    status = 0;
    stop   = cycle + 20000;
    while (status != 32'h0040_3F00) begin
      reg_read(A_STATUS, status);
      if (cycle > stop)
        fail($sformatf("STATUS 0x%08h after %0d pairs with the output held, not 64 slots and 63 records taken",
                       status, discard_pair / 9));
    end
    $display("output held: STATUS 0x%08h after %0d pairs", status, discard_pair / 9);

    // the span back to back, then the restarted pair fills the last record
    discard_misses = 0;
    discard_watch  = 1'b1;
    src_limit      = discard_restart + 9;
    wait (in_taken == src_limit);
    discard_watch = 1'b0;
    repeat (40) @(posedge clk);
    reg_expect(A_STATUS, 32'h0040_4000, "STATUS after the restarted pair");
    $display("s_axis_tready low on %0d of %0d beats, pair without tlast to restarted pair", discard_misses,
             discard_restart + 9 - discard_pair);
    if (discard_misses != 0) fail("s_axis_tready fell during a discard or after a restart");

    // drain; DROPPED counts both pairs
    src_limit     = in_count;
    sink_mode     = SINK_READY;
    last_progress = cycle;
    finish_run(1'b1);
  endtask

  // MAIN SEQUENCE
  initial begin
    failed           = 1'b0;
    passed           = 1'b0;
    cycle            = 0;
    cycle_limit      = 0;
    core_armed       = 1'b0;
    apb_armed        = 1'b0;
    bus_armed        = 1'b0;
    bus_check        = 1'b0;
    bus_mode         = 0;
    src_mode         = SRC_STOP;
    src_limit        = 0;
    src_epoch        = 0;
    src_epoch_seen   = 0;
    in_next          = 0;
    in_taken         = 0;
    tlast_taken      = 0;
    sink_mode        = SINK_READY;
    sink_epoch       = 0;
    sink_epoch_seen  = 0;
    out_next         = 0;
    sets_done        = 0;
    in_count         = 0;
    out_count        = 0;
    set_count        = 0;
    hold_pending     = 1'b0;
    stall_watch      = 1'b0;
    ready_watch      = 1'b0;
    quiet_until_beat = -1;
    last_print       = 0;
    apb_wait_limit   = 8;
    steady_max_delay  = '{0, 0};
    steady_worst_pair = '{0, 0};
    lone_after       = 0;
    discard_watch    = 1'b0;
    discard_misses   = 0;
    sink_random_cycles = 0;
    sink_random_low    = 0;

    // inputs defined from time zero; resets high so their fall is an edge
    clk           = 1'b0;
    pclk          = 1'b0;
    rst_n         = 1'b1;
    presetn       = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    m_axis_tready = 1'b0;
    fft_in_data   = '0;
    fft_in_valid  = 1'b0;
    apb_paddr     = '0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_pwdata    = '0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("casedir=%s", casedir)) casedir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    case (test)
      "reset_apb":   case_name = "ready";
      "apb":         case_name = "directed";
      default:       case_name = test;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    $display("bench: test %s, case %s, seed %0d, clk period %0.3f ns", test, case_name, seed, period_ns);

    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(PCLK_OFFSET_NS);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
          #(PCLK_PERIOD_NS / 2.0);
        end
      end
    join_none

    // power-on reset of both domains
    #0.25;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge clk);
    core_armed = 1'b1;
    bus_armed  = 1'b1;
    bus_mode   = test == "workload" ? 0 : test == "bus" ? 2 : 1;
    @(posedge pclk);
    apb_armed = 1'b1;
    repeat (14) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge pclk);
    #3.7;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    run_start_cycle = cycle;

    case (test)
      "workload": begin
        run_case(case_name, SRC_FLOOD, 0, SINK_READY, 0);
        workload_figure();
      end
      "ready": begin
        run_case(case_name, SRC_FLOOD, 0, SINK_RANDOM, 25);
        ready_figure();
      end
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "steady":      test_steady();
      "directed":    run_case(case_name, SRC_FLOOD, 0, SINK_READY, 0);
      "subint":      test_subint();
      "protocol":    run_case(case_name, SRC_FLOOD, 0, SINK_READY, 0);
      "apb":         test_apb();
      "bus":         test_bus();
      "stall":       test_stall();
      "lone": begin
        test_lone();
        test_burst();
      end
      "discard":     test_discard();
      "burst":       run_case(case_name, SRC_BURST, 0, SINK_READY, 0);
      "rate": begin
        run_case(case_name, SRC_FLOOD, 0, SINK_READY, 0);
        rate_check();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    pass();
  end

endmodule
