// Sample distribution

module sample_distribution (
  input  logic                                                      clk,
  input  logic                                                      rst_n,
  input  logic                                                      test_mode,
  input  logic                                                      run,
  input  logic [tsc_pkg::LANES*tsc_pkg::SAMPLE_W-1:0]               sample_data,
  input  logic                                                      sample_valid,
  output logic [tsc_pkg::LANES*tsc_pkg::SAMPLE_W-1:0]               sample_word,
  output logic [tsc_pkg::LANES*tsc_pkg::TAPS*tsc_pkg::SAMPLE_W-1:0] window
);

  localparam int LANES = tsc_pkg::LANES;
  localparam int TAPS = tsc_pkg::TAPS;
  localparam int WIDTH = tsc_pkg::SAMPLE_W;
  localparam int HISTORY = TAPS - 1;

  logic                     sample_clock;
  logic [HISTORY*WIDTH-1:0] previous_word;

  // Gate the sample bank on run
  clock_gate sample_gate (
    .clk         (clk),
    .enable      (run),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (sample_clock)
  );

  // Register the word and keep the tail of the previous one
  always_ff @(posedge sample_clock) begin
    if (!rst_n) begin
      sample_word <= '0;
      previous_word <= '0;
    end else begin
      previous_word <= sample_word[LANES*WIDTH-1 -: HISTORY*WIDTH];
      if (sample_valid) begin
        sample_word <= sample_data;
      end else begin
        sample_word <= '0;
      end
    end
  end

  // Form the windows, tile k tap i holding x(16m + k - i)
  genvar k;
  genvar i;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : tile_window
      for (i = 0; i < TAPS; i = i + 1) begin : tap
        if (k >= i) begin : current
          assign window[(k*TAPS+i)*WIDTH +: WIDTH] = sample_word[(k-i)*WIDTH +: WIDTH];
        end else begin : previous
          assign window[(k*TAPS+i)*WIDTH +: WIDTH] = previous_word[(HISTORY+k-i)*WIDTH +: WIDTH];
        end
      end
    end
  endgenerate

endmodule
