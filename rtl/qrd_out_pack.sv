// Output packer: sends each finished result set as six m_axis beats in input order.
module qrd_out_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Output buffer
  input  logic         head_written,
  output logic         read_request,
  input  logic         read_grant,
  input  logic [767:0] rd_data,

  // Result stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,   // already gated by the synchronized core reset
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready,

  output logic         stat_pair_out
);

  localparam int SymStartBit = 384 + 281;
  localparam int IndexLsb    = 384 + 282;
  localparam int Copies      = 8;
  localparam int CopyWidth   = (130 + Copies - 1) / Copies;   // beat bits selected by one pointer copy

  logic         read_pending;     // read data is on rd_data this cycle
  logic [767:0] set_data;
  logic         set_valid;
  logic [5:0]   beat;             // one-hot beat of set_data offered next
  logic [10:0]  pair_count;       // index the next set takes unless it starts a symbol
  logic [10:0]  set_index;
  logic         set_sym_start;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;
  logic         push;
  logic         pop;

  logic [1:0][127:0] entry_data;
  logic [1:0]        entry_last;
  logic [1:0]        entry_user;
  logic [1:0]        entry_load;
  logic              write_pointer;
  (* keep *)
  logic [Copies-1:0] read_pointer;  // equal copies, each selecting its own group of port bits
  logic [1:0]        count;         // beats held in the entries

  logic         set_clk;
  logic         control_clk;

  // SET FETCH
  // A read is issued when the set register is empty or pushes its last beat at this edge, so the
  // read data is always taken in the following cycle.
  assign read_request = head_written && !read_pending && (!set_valid || (push && beat[5]));

  qrd_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (read_pending | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_data <= rd_data;
  end

  // BEAT SELECT
  assign set_sym_start = set_data[SymStartBit];
  assign set_index     = set_sym_start ? 11'd0 : pair_count;

  always_comb begin
    beat_data = '0;
    for (int b = 0; b < 6; b++) begin
      beat_data |= set_data[128*b +: 128] & {128{beat[b]}};
    end
    if (beat[5]) begin
      beat_data[IndexLsb - 640 +: 11] = set_index;
    end
    beat_last = beat[5];
    beat_user = beat[0] && set_sym_start;
  end

  // SET AND BEAT CONTROL
  // The beat counter and the write pointer move on a push only, never on m_axis_tready.
  assign push = set_valid && !count[1];

  qrd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (read_grant | read_pending | push | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      set_valid     <= 1'b0;
      beat          <= 6'b000001;
      pair_count    <= '0;
      write_pointer <= 1'b0;
    end else begin
      read_pending <= read_grant;
      if (read_pending) begin
        set_valid <= 1'b1;
        beat      <= 6'b000001;
      end else if (push) begin
        beat          <= {beat[4:0], beat[5]};
        write_pointer <= !write_pointer;
        if (beat[5]) begin
          set_valid  <= 1'b0;
          pair_count <= set_index + 11'd1;
        end
      end
    end
  end

  // OUTPUT ENTRIES
  // The two entries are the m_axis port registers. They are clocked ungated, like every port
  // register, so that their clock arrives at the core mean, and they load from registered state
  // alone. m_axis_tready only reaches the pointer copies, the count and the pair-out flag.
  assign entry_load[0] = push && !write_pointer;
  assign entry_load[1] = push && write_pointer;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (entry_load[e]) begin
        entry_data[e] <= beat_data;
      end
    end
  end

  // Side-band bits are reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!rst_n) begin
        entry_last[e] <= 1'b0;
        entry_user[e] <= 1'b0;
      end else if (entry_load[e]) begin
        entry_last[e] <= beat_last;
        entry_user[e] <= beat_user;
      end
    end
  end

  // READ SIDE
  assign pop = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      count         <= 2'd0;
      stat_pair_out <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count         <= count + 2'(push) - 2'(pop);
      stat_pair_out <= pop && m_axis_tlast;
    end
  end

  // The beat is selected after the registers. Each pointer copy drives the selects of 17 bits or
  // fewer, so that no single flop fans out to all 130.
  always_comb begin
    for (int b = 0; b < 128; b++) begin
      m_axis_tdata[b] = entry_data[read_pointer[b / CopyWidth]][b];
    end
    m_axis_tlast = entry_last[read_pointer[128 / CopyWidth]];
    m_axis_tuser = entry_user[read_pointer[129 / CopyWidth]];
  end

  assign m_axis_tvalid = (|count) & rst_n;

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_pending && set_valid));
      assert (count != 2'd3);
      assert (write_pointer == (read_pointer[0] ^ (count == 2'd1)));
      assert (read_pointer == '0 || read_pointer == '1);
    end
  end

endmodule
