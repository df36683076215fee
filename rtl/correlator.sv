// Correlator

module correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic         stop,
  input  logic [3:0]   first_phase,
  input  logic [3:0]   phase_step,
  input  logic [63:0]  ref_read_data,
  input  logic [63:0]  obs_read_data,
  output logic         read,
  output logic [9:0]   read_address,
  output logic         busy,
  output logic         done,
  output logic [159:0] accumulator,
  output logic [10:0]  pass_cycles
);

  localparam int LANES = tsc_pkg::LANES;
  localparam int ACCUMULATOR_W = 10;

  // A read presented in cycle t returns its word in cycle t + READ_LATENCY.
  // capture_memory registers the request at the macro pins (t), the macro
  // reads (t + 1), and the word is registered at the pins (t + 2).
  localparam int READ_LATENCY = 3;

  // read pipeline
  logic                    start_accept;
  logic                    read_last;
  logic [READ_LATENCY-1:0] pending;
  logic [READ_LATENCY-1:0] pending_last;
  logic                    data_valid;
  logic                    data_last;

  // contributions, one per slot
  logic [3:0]       word_phase;
  logic [3:0][3:0]  slot_phase;
  logic [3:0]       slot_nonzero;
  logic [3:0]       slot_negative;
  logic [3:0][3:0]  term_phase;
  logic [3:0]       term_nonzero;
  logic [3:0]       term_negative;
  logic             term_valid;
  logic             term_last;

  // accumulator steps
  logic [LANES-1:0] hit;
  logic [LANES-1:0] hit_negative;

  // gated clocks
  logic             address_clock;
  logic             phase_clock;
  logic             term_clock;
  logic [LANES-1:0] total_clock;

  // Step through the words of both sets, one read a cycle
  assign start_accept = start && !stop && !busy;
  assign read_last = read && read_address == 10'd1023;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (stop) begin
        read <= 1'b0;
        busy <= 1'b0;
      end else if (start_accept) begin
        read <= 1'b1;
        busy <= 1'b1;
      end else begin
        if (read_last) begin
          read <= 1'b0;
        end
        if (term_valid && term_last) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  clock_gate address_gate (
    .clk         (clk),
    .enable      (read || start_accept),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (!rst_n) begin
      read_address <= '0;
      pass_cycles <= '0;
    end else if (!read) begin
      read_address <= '0;
      pass_cycles <= '0;
    end else begin
      read_address <= read_address + 10'd1;
      pass_cycles <= pass_cycles + 11'd1;
    end
  end

  // Follow each read until its word returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pending_last <= '0;
    end else if (stop) begin
      pending <= '0;
      pending_last <= '0;
    end else begin
      pending <= {pending[READ_LATENCY-2:0], read};
      pending_last <= {pending_last[READ_LATENCY-2:0], read_last};
    end
  end

  assign data_valid = pending[READ_LATENCY-1];
  assign data_last = pending_last[READ_LATENCY-1];

  // Advance the phase of slot 0 by four pairs a word
  clock_gate phase_gate (
    .clk         (clk),
    .enable      (data_valid || start_accept),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    if (!rst_n) begin
      word_phase <= '0;
    end else if (!data_valid) begin
      word_phase <= first_phase;
    end else begin
      word_phase <= word_phase + {phase_step[1:0], 2'b00};
    end
  end

  // Compare each observation with 8 r and weigh the slope sign
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : slot
      logic signed [15:0] observation;
      logic signed [15:0] scaled_reference;
      logic               below;
      logic               equal;

      // Compare f with 8 r instead of forming e, since both fit 16 bits
      assign observation = obs_read_data[16*s +: 16];
      assign scaled_reference = {ref_read_data[16*s +: 13], 3'b000};
      assign below = observation < scaled_reference;
      assign equal = observation == scaled_reference;
      assign slot_phase[s] = word_phase + 4'(phase_step * s);
      assign slot_nonzero[s] = ref_read_data[16*s+14] && !equal;
      assign slot_negative[s] = ref_read_data[16*s+15] ^ below;
    end
  endgenerate

  clock_gate term_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (term_clock)
  );

  always_ff @(posedge term_clock) begin
    if (!rst_n) begin
      term_phase <= '0;
      term_nonzero <= '0;
      term_negative <= '0;
    end else begin
      term_phase <= slot_phase;
      term_nonzero <= slot_nonzero;
      term_negative <= slot_negative;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= data_valid && !stop;
      term_last <= data_last && !stop;
    end
  end

  // Route each term to the accumulator of its phase, the four phases being distinct
  always_comb begin
    hit = '0;
    hit_negative = '0;
    for (int i = 0; i < 4; i++) begin
      if (term_valid && term_nonzero[i]) begin
        hit[term_phase[i]] = 1'b1;
        hit_negative[term_phase[i]] = term_negative[i];
      end
    end
  end

  // Clear at the start of a pass, then add or subtract one
  genvar p;
  generate
    for (p = 0; p < LANES; p = p + 1) begin : phase
      logic [ACCUMULATOR_W-1:0] total;

      clock_gate total_gate (
        .clk         (clk),
        .enable      (hit[p] || start_accept),
        .test_mode   (test_mode),
        .reset_n     (rst_n),
        .gated_clock (total_clock[p])
      );

      always_ff @(posedge total_clock[p]) begin
        if (!rst_n) begin
          total <= '0;
        end else if (!hit[p]) begin
          total <= '0;
        end else begin
          total <= total + {{(ACCUMULATOR_W-1){hit_negative[p]}}, 1'b1};
        end
      end

      assign accumulator[ACCUMULATOR_W*p +: ACCUMULATOR_W] = total;
    end
  endgenerate

endmodule
