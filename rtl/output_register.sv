// Output register

module output_register (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        run,
  input  logic [tsc_pkg::LANES*tsc_pkg::SAMPLE_W-1:0] tile_sample,
  output logic [tsc_pkg::LANES*tsc_pkg::SAMPLE_W-1:0] dac_data
);

  logic output_clock;

  // Gate the output bank on run
  clock_gate output_gate (
    .clk         (clk),
    .enable      (run),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (output_clock)
  );

  // Register the tile outputs
  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      dac_data <= '0;
    end else begin
      dac_data <= tile_sample;
    end
  end

endmodule
