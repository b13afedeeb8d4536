// One 64-word by 256-bit single-port SRAM with separate read and write requests.
module qrd_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_en,
  input  logic         wr_en,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // One port: a read and a write in the same cycle would lose one of them. The check waits for the
  // synchronized reset, since the request registers hold any value until it has acted.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en));
    end
  end

endmodule
