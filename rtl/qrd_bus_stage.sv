// One core-clock register stage on the pass-through bus.
module qrd_bus_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] fft_in_data,
  input  logic         fft_in_valid,
  output logic [511:0] fft_out_data,
  output logic         fft_out_valid
);

  // Every flop here is a port register, so none sits behind a clock gate: the data flops load at
  // every edge and fft_out_valid alone says whether the word counts.
  always_ff @(posedge clk) begin
    fft_out_data <= fft_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_out_valid <= 1'b0;
    end else begin
      fft_out_valid <= fft_in_valid;
    end
  end

endmodule
