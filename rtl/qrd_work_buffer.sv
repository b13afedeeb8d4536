// Working buffer: WB0 holds rows 0 and 2 of every context, WB1 rows 1 and 3.
module qrd_work_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wb0_rd_en,
  input  logic         wb0_wr_en,
  input  logic [5:0]   wb0_addr,
  input  logic [255:0] wb0_wdata,
  output logic [255:0] wb0_rdata,
  input  logic         wb1_rd_en,
  input  logic         wb1_wr_en,
  input  logic [5:0]   wb1_addr,
  input  logic [255:0] wb1_wdata,
  output logic [255:0] wb1_rdata
);

  qrd_sram_64x256 u_wb0 (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (wb0_rd_en),
    .wr_en (wb0_wr_en),
    .addr  (wb0_addr),
    .wdata (wb0_wdata),
    .rdata (wb0_rdata)
  );

  qrd_sram_64x256 u_wb1 (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (wb1_rd_en),
    .wr_en (wb1_wr_en),
    .addr  (wb1_addr),
    .wdata (wb1_wdata),
    .rdata (wb1_rdata)
  );

endmodule
