// Input buffer: 64 committed pair records in IB0 to IB2 with their decision flags.
module qrd_in_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   wr_en,
  input  logic [255:0] wr_data,
  output logic [5:0]   wr_ptr,
  input  logic         commit,
  input  logic         commit_exact,
  input  logic         commit_sym_start,
  output logic [6:0]   free_count,
  output logic         head_valid,
  output logic         head_exact,
  output logic         head_sym_start,
  output logic         pop_ready,
  input  logic         pop,
  output logic [767:0] rd_data,
  output logic [6:0]   count
);

  logic [5:0]  rd_ptr;
  logic [5:0]  rd_ptr_inc;        // rd_ptr + 1, kept as a register for the head lookup
  logic [63:0] side_exact;
  logic [63:0] side_sym_start;
  logic [6:0]  count_next;
  logic        head_exact_stay;
  logic        head_exact_advance;
  logic        head_sym_stay;
  logic        head_sym_advance;
  logic        control_clk;
  logic        side_clk;
  logic [5:0]  sram_addr;

  // SRAMS
  // A pop is only allowed in a cycle without a write, so the address select
  // depends on the registered write enables alone.
  assign pop_ready = !(|wr_en);
  assign sram_addr = pop_ready ? rd_ptr : wr_ptr;

  qrd_sram_64x256 u_ib0 (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (pop),
    .wr_en (wr_en[0]),
    .addr  (sram_addr),
    .wdata (wr_data),
    .rdata (rd_data[255:0])
  );

  qrd_sram_64x256 u_ib1 (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (pop),
    .wr_en (wr_en[1]),
    .addr  (sram_addr),
    .wdata (wr_data),
    .rdata (rd_data[511:256])
  );

  qrd_sram_64x256 u_ib2 (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (pop),
    .wr_en (wr_en[2]),
    .addr  (sram_addr),
    .wdata (wr_data),
    .rdata (rd_data[767:512])
  );

  // SIDE STORE
  qrd_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (commit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (!rst_n) begin
      side_exact     <= '0;
      side_sym_start <= '0;
    end else begin
      side_exact[wr_ptr]     <= commit_exact;
      side_sym_start[wr_ptr] <= commit_sym_start;
    end
  end

  // HEAD LOOKUP
  // Both candidates for the next head are formed from registers, and a commit
  // into the entry that becomes the head is bypassed, so pop only selects.
  always_comb begin
    head_exact_stay    = side_exact[rd_ptr];
    head_sym_stay      = side_sym_start[rd_ptr];
    head_exact_advance = side_exact[rd_ptr_inc];
    head_sym_advance   = side_sym_start[rd_ptr_inc];
    if (commit && wr_ptr == rd_ptr) begin
      head_exact_stay = commit_exact;
      head_sym_stay   = commit_sym_start;
    end
    if (commit && wr_ptr == rd_ptr_inc) begin
      head_exact_advance = commit_exact;
      head_sym_advance   = commit_sym_start;
    end
  end

  // POINTERS AND COUNTS
  assign count_next = count + 7'(commit) - 7'(pop);

  qrd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (commit | pop | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      wr_ptr         <= '0;
      rd_ptr         <= '0;
      rd_ptr_inc     <= 6'd1;
      count          <= '0;
      free_count     <= 7'd64;
      head_valid     <= 1'b0;
      head_exact     <= 1'b0;
      head_sym_start <= 1'b0;
    end else begin
      if (commit) begin
        wr_ptr <= wr_ptr + 6'd1;
      end
      if (pop) begin
        rd_ptr     <= rd_ptr_inc;
        rd_ptr_inc <= rd_ptr_inc + 6'd1;
      end
      count          <= count_next;
      free_count     <= 7'd64 - count_next;
      head_valid     <= count_next != 7'd0;
      head_exact     <= pop ? head_exact_advance : head_exact_stay;
      head_sym_start <= pop ? head_sym_advance : head_sym_stay;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !(head_valid && pop_ready)));
      assert (!(commit && count == 7'd64));
    end
  end

endmodule
