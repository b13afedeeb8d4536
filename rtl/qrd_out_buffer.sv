// Output buffer: 64 result slots in OB0 to OB2, reserved at dispatch and read in order.
module qrd_out_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sequencer side
  output logic         slot_free,
  output logic [5:0]   next_slot,
  input  logic         reserve,
  input  logic         wr_en,
  input  logic [5:0]   wr_slot,
  input  logic [767:0] wr_data,
  output logic [6:0]   reserved_count,
  output logic         slot_release,    // a slot was returned in the previous cycle

  // Packer side
  output logic         head_written,    // the oldest reserved slot holds a finished set
  input  logic         read_request,
  output logic         read_grant,
  output logic [767:0] rd_data          // valid in the cycle after read_grant
);

  logic [5:0]  rd_slot;
  logic [5:0]  rd_slot_inc;
  logic [63:0] written;
  logic [6:0]  reserved_next;
  logic        head_stay;
  logic        head_advance;
  logic        control_clk;
  logic        flag_clk;
  logic [5:0]  sram_addr;

  // SRAMS
  // A finished set is always written; the packer's read waits for a cycle
  // without a write.
  assign read_grant = read_request & head_written & !wr_en;
  assign sram_addr  = wr_en ? wr_slot : rd_slot;

  qrd_sram_64x256 u_ob0 (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (read_grant),
    .wr_en (wr_en),
    .addr  (sram_addr),
    .wdata (wr_data[255:0]),
    .rdata (rd_data[255:0])
  );

  qrd_sram_64x256 u_ob1 (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (read_grant),
    .wr_en (wr_en),
    .addr  (sram_addr),
    .wdata (wr_data[511:256]),
    .rdata (rd_data[511:256])
  );

  qrd_sram_64x256 u_ob2 (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (read_grant),
    .wr_en (wr_en),
    .addr  (sram_addr),
    .wdata (wr_data[767:512]),
    .rdata (rd_data[767:512])
  );

  // WRITTEN FLAGS
  qrd_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (wr_en | read_grant | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (read_grant) begin
        written[rd_slot] <= 1'b0;
      end
      if (wr_en) begin
        written[wr_slot] <= 1'b1;
      end
    end
  end

  // HEAD LOOKUP
  always_comb begin
    head_stay    = written[rd_slot] | (wr_en && wr_slot == rd_slot);
    head_advance = written[rd_slot_inc] | (wr_en && wr_slot == rd_slot_inc);
  end

  // RESERVATION AND READ POINTERS
  assign reserved_next = reserved_count + 7'(reserve) - 7'(read_grant);

  qrd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reserve | wr_en | read_grant | slot_release | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      next_slot      <= '0;
      rd_slot        <= '0;
      rd_slot_inc    <= 6'd1;
      reserved_count <= '0;
      slot_free      <= 1'b1;
      slot_release   <= 1'b0;
      head_written   <= 1'b0;
    end else begin
      if (reserve) begin
        next_slot <= next_slot + 6'd1;
      end
      if (read_grant) begin
        rd_slot     <= rd_slot_inc;
        rd_slot_inc <= rd_slot_inc + 6'd1;
      end
      reserved_count <= reserved_next;
      slot_free      <= reserved_next != 7'd64;
      slot_release   <= read_grant;
      head_written   <= read_grant ? head_advance : head_stay;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reserve && !slot_free));
      assert (!(wr_en && written[wr_slot]));
      assert (!(wr_en && wr_slot - rd_slot >= 6'(reserved_count) && reserved_count != 7'd64));
    end
  end

endmodule
