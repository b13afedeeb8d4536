// Top level of the Dojran-QRD 4x4 MIMO channel QR preprocessing macro.
module dojran_qrd #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Channel input
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // Results
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready,

  // Pass-through bus
  input  logic [511:0] fft_in_data,
  input  logic         fft_in_valid,
  output logic [511:0] fft_out_data,
  output logic         fft_out_valid,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,       // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;

  qrd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  qrd_clock_mux u_apb_clock_mux (
    .func_clk  (pclk),
    .test_clk  (clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk)
  );

  qrd_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // INTERCONNECT
  logic [2:0]   ib_wr_en;
  logic [255:0] ib_wr_data;
  logic         ib_commit;
  logic         ib_commit_exact;
  logic         ib_commit_sym_start;
  logic [6:0]   ib_free_count;
  logic         ib_head_valid;
  logic         ib_head_exact;
  logic         ib_head_sym_start;
  logic         ib_pop_ready;
  logic         ib_pop;
  logic [767:0] ib_rd_data;
  logic [6:0]   ib_count;

  logic         ob_slot_free;
  logic [5:0]   ob_next_slot;
  logic         ob_reserve;
  logic         ob_wr_en;
  logic [5:0]   ob_wr_slot;
  logic [767:0] ob_wr_data;
  logic [6:0]   ob_reserved_count;
  logic         ob_slot_release;
  logic         ob_head_written;
  logic         ob_read_request;
  logic         ob_read_grant;
  logic [767:0] ob_rd_data;

  logic [5:0]   cfg_cpp;
  logic [10:0]  cfg_np;
  logic [9:0]   cfg_wpp;
  logic [15:0]  cfg_allowance;
  logic [15:0]  cfg_theta_init;
  logic [15:0]  cfg_mu_init;
  logic [15:0]  cfg_sigma_init;
  logic [8:0]   cfg_beta;
  logic         cfg_reload;
  logic         reload_done;
  logic [15:0]  theta_now;
  logic         engine_busy;

  logic         stat_pair_in;
  logic         stat_exact;
  logic         stat_update;
  logic         stat_overflow;
  logic         stat_exhaust;
  logic         stat_dropped;
  logic         stat_symbol;
  logic         stat_pair_out;

  logic         reg_req;
  logic [11:0]  reg_addr;
  logic         reg_write;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rsp_data;
  logic         reg_rsp_error;

  // INPUT UNPACKER AND BUDGET
  logic         pair_valid;
  logic [15:0]  pair_es;
  logic         pair_sym_start;
  logic         pair_ready;
  logic         budget_hold;

  qrd_in_unpack u_in_unpack (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .ib_wr_en       (ib_wr_en),
    .ib_wr_data     (ib_wr_data),
    .ib_free_count  (ib_free_count),
    .ib_commit      (ib_commit),
    .pair_valid     (pair_valid),
    .pair_es        (pair_es),
    .pair_sym_start (pair_sym_start),
    .pair_ready     (pair_ready),
    .budget_hold    (budget_hold),
    .stat_dropped   (stat_dropped)
  );

  qrd_budget #(
    .LANES (LANES)
  ) u_budget (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pair_valid       (pair_valid),
    .pair_es          (pair_es),
    .pair_sym_start   (pair_sym_start),
    .pair_ready       (pair_ready),
    .hold             (budget_hold),
    .commit           (ib_commit),
    .commit_exact     (ib_commit_exact),
    .commit_sym_start (ib_commit_sym_start),
    .cfg_cpp          (cfg_cpp),
    .cfg_np           (cfg_np),
    .cfg_wpp          (cfg_wpp),
    .cfg_allowance    (cfg_allowance),
    .cfg_theta_init   (cfg_theta_init),
    .cfg_mu_init      (cfg_mu_init),
    .cfg_sigma_init   (cfg_sigma_init),
    .cfg_beta         (cfg_beta),
    .cfg_reload       (cfg_reload),
    .reload_done      (reload_done),
    .stat_pair_in     (stat_pair_in),
    .stat_exact       (stat_exact),
    .stat_update      (stat_update),
    .stat_overflow    (stat_overflow),
    .stat_exhaust     (stat_exhaust),
    .stat_symbol      (stat_symbol),
    .theta_now        (theta_now)
  );

  // INPUT BUFFER
  qrd_in_buffer u_in_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .wr_en            (ib_wr_en),
    .wr_data          (ib_wr_data),
    .wr_ptr           (),
    .commit           (ib_commit),
    .commit_exact     (ib_commit_exact),
    .commit_sym_start (ib_commit_sym_start),
    .free_count       (ib_free_count),
    .head_valid       (ib_head_valid),
    .head_exact       (ib_head_exact),
    .head_sym_start   (ib_head_sym_start),
    .pop_ready        (ib_pop_ready),
    .pop              (ib_pop),
    .rd_data          (ib_rd_data),
    .count            (ib_count)
  );

  // ENGINE
  localparam int BANK_BITS = 642;

  logic                        eng_flag_busy;
  logic                        eng_flag_head_valid;
  logic                        eng_flag_slot_free;
  logic                        wb0_rd_en;
  logic                        wb0_wr_en;
  logic [5:0]                  wb0_addr;
  logic [255:0]                wb0_wdata;
  logic [255:0]                wb0_rdata;
  logic                        wb1_rd_en;
  logic                        wb1_wr_en;
  logic [5:0]                  wb1_addr;
  logic [255:0]                wb1_wdata;
  logic [255:0]                wb1_rdata;
  logic                        coef_stall;
  logic                        capture;
  logic [2:0]                  capture_tag;
  logic                        capture_phase;
  logic                        capture_swap;
  logic [1:0]                  capture_even_column;
  logic [1:0]                  capture_odd_column;
  logic                        coef_valid;
  logic [2:0]                  coef_tag;
  logic [127:0]                coef;
  logic [1:0][BANK_BITS-1:0]   bank;
  logic [LANES-1:0]            issue_valid;
  logic [LANES-1:0]            issue_bank;
  logic [LANES-1:0][3:0]       issue_index;
  logic [LANES-1:0]            result_valid;
  logic [LANES-1:0]            result_bank;
  logic [LANES-1:0][3:0]       result_index;
  logic [LANES-1:0][31:0]      result;

  qrd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .head_valid          (ib_head_valid),
    .head_exact          (ib_head_exact),
    .head_sym_start      (ib_head_sym_start),
    .pop_ready           (ib_pop_ready),
    .pop                 (ib_pop),
    .rd_data             (ib_rd_data),
    .slot_free           (ob_slot_free),
    .next_slot           (ob_next_slot),
    .slot_release        (ob_slot_release),
    .reserve             (ob_reserve),
    .wr_en               (ob_wr_en),
    .wr_slot             (ob_wr_slot),
    .wr_data             (ob_wr_data),
    .engine_busy         (engine_busy),
    .flag_busy           (eng_flag_busy),
    .flag_head_valid     (eng_flag_head_valid),
    .flag_slot_free      (eng_flag_slot_free),
    .wb0_rd_en           (wb0_rd_en),
    .wb0_wr_en           (wb0_wr_en),
    .wb0_addr            (wb0_addr),
    .wb0_wdata           (wb0_wdata),
    .wb0_rdata           (wb0_rdata),
    .wb1_rd_en           (wb1_rd_en),
    .wb1_wr_en           (wb1_wr_en),
    .wb1_addr            (wb1_addr),
    .wb1_wdata           (wb1_wdata),
    .wb1_rdata           (wb1_rdata),
    .coef_stall          (coef_stall),
    .capture             (capture),
    .capture_tag         (capture_tag),
    .capture_phase       (capture_phase),
    .capture_swap        (capture_swap),
    .capture_even_column (capture_even_column),
    .capture_odd_column  (capture_odd_column),
    .coef_valid          (coef_valid),
    .coef_tag            (coef_tag),
    .coef                (coef),
    .bank                (bank),
    .issue_valid         (issue_valid),
    .issue_bank          (issue_bank),
    .issue_index         (issue_index),
    .result_valid        (result_valid),
    .result_bank         (result_bank),
    .result_index        (result_index),
    .result              (result)
  );

  qrd_givens_coef u_givens_coef (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .stall               (coef_stall),
    .capture             (capture),
    .capture_tag         (capture_tag),
    .capture_phase       (capture_phase),
    .capture_swap        (capture_swap),
    .capture_even_column (capture_even_column),
    .capture_odd_column  (capture_odd_column),
    .wb0_rdata           (wb0_rdata[95:0]),
    .wb1_rdata           (wb1_rdata[127:0]),
    .coef_valid          (coef_valid),
    .coef_tag            (coef_tag),
    .coef                (coef)
  );

  qrd_work_buffer u_work_buffer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wb0_rd_en (wb0_rd_en),
    .wb0_wr_en (wb0_wr_en),
    .wb0_addr  (wb0_addr),
    .wb0_wdata (wb0_wdata),
    .wb0_rdata (wb0_rdata),
    .wb1_rd_en (wb1_rd_en),
    .wb1_wr_en (wb1_wr_en),
    .wb1_addr  (wb1_addr),
    .wb1_wdata (wb1_wdata),
    .wb1_rdata (wb1_rdata)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    qrd_lane #(
      .LANES (LANES),
      .INDEX (i)
    ) u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .flag_busy       (eng_flag_busy),
      .flag_head_valid (eng_flag_head_valid),
      .flag_slot_free  (eng_flag_slot_free),
      .issue_valid     (issue_valid[i]),
      .issue_bank      (issue_bank[i]),
      .issue_index     (issue_index[i]),
      .bank            (bank),
      .result_valid    (result_valid[i]),
      .result_bank     (result_bank[i]),
      .result_index    (result_index[i]),
      .result          (result[i])
    );
  end

  // OUTPUT BUFFER AND PACKER
  qrd_out_buffer u_out_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot_free      (ob_slot_free),
    .next_slot      (ob_next_slot),
    .reserve        (ob_reserve),
    .wr_en          (ob_wr_en),
    .wr_slot        (ob_wr_slot),
    .wr_data        (ob_wr_data),
    .reserved_count (ob_reserved_count),
    .slot_release   (ob_slot_release),
    .head_written   (ob_head_written),
    .read_request   (ob_read_request),
    .read_grant     (ob_read_grant),
    .rd_data        (ob_rd_data)
  );

  qrd_out_pack u_out_pack (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_written  (ob_head_written),
    .read_request  (ob_read_request),
    .read_grant    (ob_read_grant),
    .rd_data       (ob_rd_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .stat_pair_out (stat_pair_out)
  );

  // REGISTERS
  qrd_apb_bridge u_apb_bridge (
    .pclk        (apb_clk),
    .prst_n      (apb_rst_n),
    .scan_en     (scan_en),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (reg_req),
    .req_addr    (reg_addr),
    .req_write   (reg_write),
    .req_wdata   (reg_wdata),
    .ack         (reg_ack),
    .rsp_data    (reg_rsp_data),
    .rsp_error   (reg_rsp_error),
    .core_rst_n  (core_rst_n)
  );

  qrd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req            (reg_req),
    .req_addr       (reg_addr),
    .req_write      (reg_write),
    .req_wdata      (reg_wdata),
    .ack            (reg_ack),
    .rsp_data       (reg_rsp_data),
    .rsp_error      (reg_rsp_error),
    .cfg_cpp        (cfg_cpp),
    .cfg_np         (cfg_np),
    .cfg_wpp        (cfg_wpp),
    .cfg_allowance  (cfg_allowance),
    .cfg_theta_init (cfg_theta_init),
    .cfg_mu_init    (cfg_mu_init),
    .cfg_sigma_init (cfg_sigma_init),
    .cfg_beta       (cfg_beta),
    .cfg_reload     (cfg_reload),
    .reload_done    (reload_done),
    .stat_pair_in   (stat_pair_in),
    .stat_exact     (stat_exact),
    .stat_update    (stat_update),
    .stat_overflow  (stat_overflow),
    .stat_exhaust   (stat_exhaust),
    .stat_dropped   (stat_dropped),
    .stat_symbol    (stat_symbol),
    .stat_pair_out  (stat_pair_out),
    .theta_now      (theta_now),
    .engine_busy    (engine_busy),
    .ib_count       (ib_count),
    .ob_reserved    (ob_reserved_count)
  );

  // BUS STAGE
  qrd_bus_stage u_bus_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fft_in_data   (fft_in_data),
    .fft_in_valid  (fft_in_valid),
    .fft_out_data  (fft_out_data),
    .fft_out_valid (fft_out_valid)
  );

  // TEST
  assign scan_out = '0;

endmodule
