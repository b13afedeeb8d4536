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

  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_user;
  logic         skid_valid;
  logic         out_valid;
  logic         out_load;

  logic         set_clk;
  logic         control_clk;
  logic         skid_clk;
  logic         out_clk;
  logic         handshake_clk;

  // SET FETCH
  // A read is issued when the set register is empty or gives up its last beat
  // at this edge, so the read data is always taken in the following cycle.
  assign read_request = head_written && !read_pending &&
                        (!set_valid || (beat[5] && !skid_valid));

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
  assign push          = set_valid && !skid_valid;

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

  qrd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (read_grant | read_pending | push | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      set_valid    <= 1'b0;
      beat         <= 6'b000001;
      pair_count   <= '0;
    end else begin
      read_pending <= read_grant;
      if (read_pending) begin
        set_valid <= 1'b1;
        beat      <= 6'b000001;
      end else if (push) begin
        beat <= {beat[4:0], beat[5]};
        if (beat[5]) begin
          set_valid  <= 1'b0;
          pair_count <= set_index + 11'd1;
        end
      end
    end
  end

  // SKID ENTRY
  qrd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
    skid_user <= beat_user;
  end

  // OUTPUT REGISTER
  // m_axis_tready arrives late in the cycle, so it only reaches data inputs:
  // the select of the output register's hold multiplexer and the two valid
  // flags. The out gate opens whenever a beat is offered, from registered
  // state only, because a gate's enable is due a clock-tree stage earlier than
  // a register's data (the function-mode setup report at SS on the first
  // routed layouts, run route3, showed the enable path 75.2 ps late).
  // The set register and the beat counter see the registered skid_valid.
  assign out_load = !out_valid || m_axis_tready;

  qrd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (skid_valid || push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else begin
        m_axis_tdata <= beat_data;
      end
    end
  end

  // Side-band flags are reset so that no control output is unknown after reset
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
      end else begin
        m_axis_tlast <= beat_last;
        m_axis_tuser <= beat_user;
      end
    end
  end

  qrd_clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (out_valid | skid_valid | push | stat_pair_out | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      skid_valid    <= 1'b0;
      stat_pair_out <= 1'b0;
    end else begin
      out_valid     <= out_load ? (skid_valid || push) : 1'b1;
      skid_valid    <= skid_valid ? !out_load : (push && !out_load);
      stat_pair_out <= out_valid && m_axis_tready && m_axis_tlast;
    end
  end

  assign m_axis_tvalid = out_valid & rst_n;

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_pending && set_valid));
    end
  end

endmodule
