// Observation ADC model

module adc_model (
  input  logic         dac_clk,
  input  logic         dac_rst_n,
  input  logic [191:0] dac_data,
  output logic [63:0]  obs_data,
  output logic         obs_valid
);

  localparam int HISTORY = 16384;
  localparam int RECORD = 262144;

  // Settings
  bit          enable = 0;
  longint      n0 = 0;
  int          stride = 5;
  int          skew [16];
  int          pause_percent = 0;
  bit          noise_before_start = 1;

  // Sample numbering
  longint edge_count = 0;
  longint edge_reset_end = -1;
  bit     reset_previous = 0;
  longint outputs_known = 0;
  longint next_j = 0;

  // Output history by output sample number
  logic signed [11:0] history [HISTORY];

  // Emitted observations by j, and the count registered at each edge
  logic [15:0] emitted [RECORD];
  longint      count_at_edge [1024];

  logic [31:0] state = 32'h2468_ace1;

  // Step a small generator
  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Return output sample n, or 0 where none is known
  function automatic logic signed [11:0] output_sample(longint n);
    if (n < 0 || n >= outputs_known) return 0;
    return history[n % HISTORY];
  endfunction

  // Observe output sample n through the skew of its sub-DAC
  function automatic logic [15:0] observe(longint n);
    longint lane;
    longint value;
    longint slope;
    lane = ((n % 16) + 16) % 16;
    slope = longint'(output_sample(n + 1)) - longint'(output_sample(n - 1));
    value = 16 * longint'(output_sample(n)) - ((longint'(skew[lane]) * slope) >>> 7);
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return value[15:0];
  endfunction

  // Return the observation that j shows
  function automatic longint shown_sample(longint j);
    return n0 + longint'(stride) * j;
  endfunction

  always @(posedge dac_clk) begin
    logic reset_now;
    longint x;
    longint word;
    logic [63:0] value;

    edge_count++;
    x = edge_count;
    reset_now = dac_rst_n;

    // Track the reset that numbers the samples
    if (reset_now && !reset_previous) begin
      edge_reset_end = x;
      outputs_known = 0;
      next_j = 0;
    end
    reset_previous = reset_now;

    // Record the output word of the cycle that ended
    if (edge_reset_end >= 0 && reset_now) begin
      word = x - (edge_reset_end + 14);
      if (word >= 0) begin
        for (int k = 0; k < 16; k++) begin
          history[(word * 16 + k) % HISTORY] = dac_data[12*k +: 12];
        end
        outputs_known = word * 16 + 16;
      end
    end

    // Count what the slave registers at this edge
    count_at_edge[x % 1024] = next_j;

    // Emit the next word once its samples have left the DAC
    value = {next_random(), next_random()};
    obs_data <= value;
    obs_valid <= 0;
    if (reset_now && edge_reset_end >= 0 && x + 1 >= edge_reset_end + 2) begin
      if (enable && shown_sample(next_j + 3) + 1 < outputs_known
          && (next_random() % 100) >= pause_percent) begin
        for (int s = 0; s < 4; s++) begin
          value[16*s +: 16] = observe(shown_sample(next_j + s));
          emitted[(next_j + s) % RECORD] = value[16*s +: 16];
        end
        obs_data <= value;
        obs_valid <= 1;
        next_j += 4;
      end
    end else if (noise_before_start) begin
      obs_valid <= value[0];
    end
  end

  initial begin
    obs_data = 0;
    obs_valid = 0;
    for (int k = 0; k < 16; k++) skew[k] = 0;
  end

endmodule
