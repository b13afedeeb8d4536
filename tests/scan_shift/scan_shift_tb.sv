`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 200;   // shifted past the longest chain, each one checked at scan_out

  logic         clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  dojran_qrd dut (
    .clk(clk), .rst_n(1'b1), .pclk(1'b0), .presetn(1'b1),
    .s_axis_tdata(128'd0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .s_axis_tuser(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tlast(), .m_axis_tuser(), .m_axis_tready(1'b0),
    .fft_in_data(512'd0), .fft_in_valid(1'b0), .fft_out_data(), .fft_out_valid(),
    .apb_paddr(12'd0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CHAIN TABLE
  // One line per chain: index, flops, shift cycles from scan_in to scan_out, output inversion.
  int length  [CHAINS];
  int latency [CHAINS];
  int parity  [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int cycles;
    int inverted;
    for (int i = 0; i < CHAINS; i++) length[i] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d", chain, flops, cycles, inverted) == 4) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain]  = flops;
        latency[chain] = cycles;
        parity[chain]  = inverted;
      end
    end
    $fclose(file);
  endtask

  // SHIFT AND COMPARE
  logic [63:0] state;
  logic [15:0] sent [];
  int checked    [CHAINS];
  int mismatches [CHAINS];

  function automatic logic [15:0] next_bits();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:32];
  endfunction

  initial begin
    string path;
    int seed;
    int cycles;
    int slowest;
    int failed;
    int shortest;
    int longest;

    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(path);
    slowest = 0;
    shortest = 1 << 30;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1) begin
        $display("SCAN SHIFT FAIL: chain %0d missing from %s", i, path);
        $finish;
      end
      slowest  = latency[i] > slowest ? latency[i] : slowest;
      shortest = length[i] < shortest ? length[i] : shortest;
      longest  = length[i] > longest ? length[i] : longest;
      checked[i] = 0;
      mismatches[i] = 0;
    end
    cycles = slowest + EXTRA_BITS;
    sent = new[cycles];
    state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);

    // Data changes while the clock is low and scan_out is sampled after the falling edge, so
    // falling-edge flops at a chain's end have settled too.
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = next_bits();
      scan_in = sent[cycle];
      #5 clk = 1'b1;
      #4 clk = 1'b0;
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        int index;
        logic expected;
        index = cycle - latency[i] + 1;
        if (index < 0) continue;
        expected = sent[index][i] ^ parity[i][0];
        checked[i]++;
        if (scan_out[i] !== expected) begin
          mismatches[i]++;
          if (mismatches[i] <= 3)
            $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)", i, cycle, scan_out[i], expected, index);
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %4d flops, latency %4d, inverted %0d, %4d bits checked, %4d mismatches",
               i, length[i], latency[i], parity[i], checked[i], mismatches[i]);
      if (mismatches[i] != 0 || checked[i] < EXTRA_BITS) failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d bits shifted", CHAINS, shortest, longest, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
