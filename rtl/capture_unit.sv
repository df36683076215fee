// Capture unit

module capture_unit (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        start,
  input  logic                                        stop,
  input  logic [7:0]                                  cap_a,
  input  logic [7:0]                                  cap_k,
  input  logic [31:0]                                 cap_n0,
  input  logic [tsc_pkg::LANES*tsc_pkg::SAMPLE_W-1:0] sample_word,
  input  logic                                        sample_enable,
  input  logic [63:0]                                 obs_data,
  input  logic                                        obs_valid,
  output logic                                        busy,
  output logic                                        done,
  output logic [31:0]                                 first_j,
  output logic [3:0]                                  first_phase,
  output logic [3:0]                                  phase_step,
  output logic                                        reference_done,
  output logic                                        observation_done,
  output logic                                        ref_write,
  output logic [9:0]                                  ref_address,
  output logic [63:0]                                 ref_data,
  output logic                                        obs_write,
  output logic [9:0]                                  obs_address,
  output logic [63:0]                                 obs_word
);

  localparam int LANES = tsc_pkg::LANES;
  localparam int WIDTH = tsc_pkg::SAMPLE_W;
  localparam int CENTRE = tsc_pkg::CENTRE;

  // Each t is judged against the first sample of the word registered
  // MARK_WORDS edges after the start edge, not against the start edge itself.
  // The selection ends at most 21 edges after the start edge, so the
  // reference side is armed before that word arrives.
  localparam logic [27:0] MARK_WORDS = 28'd24;

  // target holds q + 33 of the next pair, so target[31:4] equals next_word
  // in the cycle in which current_word holds sample q + 1.
  localparam logic [31:0] TARGET_OFFSET = 32'(33 - CENTRE);
  localparam logic [3:0] PHASE_OFFSET = 4'(CENTRE + 1);

  // products two bits of A a cycle, remainder division two quotient bits a cycle
  localparam logic [3:0] PRODUCT_LAST = 4'd3;
  localparam int QUOTIENT_W = 24;
  localparam logic [3:0] DIVIDE_LAST = 4'd11;

  typedef enum logic [3:0] {
    IDLE,
    PRODUCT,
    SUM,
    DIFFERENCE,
    TRY,
    DIVIDE,
    PLACE,
    ADVANCE,
    CAPTURE
  } state_t;

  state_t state;

  // sample and observation numbering
  logic [27:0] next_word;
  logic [29:0] observation_count;
  logic [63:0] observation_data;
  logic        observation_valid;

  // start selection
  logic                  start_accept;
  logic [31:0]           j_base;
  logic [27:0]           mark_word;
  logic [31:0]           mark_target;
  logic [3:0]            count;
  logic                  multiplier_high;
  logic                  multiplier_low;
  logic [31:0]           shifted_target;
  logic [31:0]           product_high;
  logic [31:0]           product_low;
  logic [15:0]           step_high;
  logic [15:0]           step_low;
  logic [31:0]           target;
  logic [31:0]           difference;
  logic [7:0]            remainder;
  logic [QUOTIENT_W-1:0] quotient;
  logic [7:0]            divide_remainder;
  logic [QUOTIENT_W-1:0] divide_quotient;
  logic [8:0]            divide_result;
  logic                  accept_first;

  // pair step A * K
  logic [15:0] pair_step;

  // shared adder
  logic [31:0] addend_a;
  logic [31:0] addend_b;
  logic        carry_in;
  logic [32:0] carried_sum;
  logic [31:0] shared_sum;

  // observation side
  logic [31:0]      j_next;
  logic             keep;
  logic [12:0]      observation_pairs;
  logic [15:0]      observation_slot;
  logic [3:0][15:0] observation_pack;

  // reference side
  logic [LANES*WIDTH-1:0] current_word;
  logic [2*WIDTH-1:0]     previous_tail;
  logic [WIDTH-1:0]       window [LANES+2];
  logic [3:0]             lane;
  logic                   match;
  logic [12:0]            reference_pairs;
  logic [WIDTH-1:0]       sample_before;
  logic [WIDTH-1:0]       sample_centre;
  logic [WIDTH-1:0]       sample_after;
  logic                   sample_ready;
  logic [1:0]             sample_slot;
  logic [WIDTH:0]         slope_difference;
  logic [1:0]             slope_code;
  logic [15:0]            reference_slot;
  logic [3:0][15:0]       reference_pack;

  // gated clocks
  logic       observation_count_clock;
  logic       start_clock;
  logic       count_clock;
  logic       step_clock;
  logic       target_clock;
  logic       difference_clock;
  logic       divide_clock;
  logic       first_clock;
  logic       next_clock;
  logic       word_clock;
  logic       sample_clock;
  logic       reference_pairs_clock;
  logic       reference_address_clock;
  logic       observation_pairs_clock;
  logic       observation_address_clock;
  logic [3:0] reference_slot_clock;
  logic [3:0] observation_slot_clock;

  // Add three words in carry-save form
  function automatic logic [31:0] save_sum(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] save_carry(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return majority << 1;
  endfunction

  // Take one quotient bit, returned above the new remainder
  function automatic logic [8:0] divide_step(logic [7:0] partial, logic dividend_bit, logic [7:0] divisor);
    logic [8:0] extended;
    logic [7:0] reduced;
    logic [8:0] result;
    extended = {partial, dividend_bit};
    reduced = extended[7:0] - divisor;
    if (extended >= {1'b0, divisor}) begin
      result = {1'b1, reduced};
    end else begin
      result = {1'b0, extended[7:0]};
    end
    return result;
  endfunction

  assign busy = state != IDLE;
  assign start_accept = start && !stop && state == IDLE;
  assign phase_step = pair_step[3:0];

  // Register the observation input at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observation_data <= '0;
      observation_valid <= 1'b0;
    end else begin
      observation_data <= obs_data;
      observation_valid <= obs_valid;
    end
  end

  // Number the input words, next_word being the word the next edge registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= next_word + 28'd1;
    end
  end

  // Count the observation words, four samples each
  clock_gate observation_count_gate (
    .clk         (clk),
    .enable      (observation_valid),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (observation_count_clock)
  );

  always_ff @(posedge observation_count_clock) begin
    if (!rst_n) begin
      observation_count <= '0;
    end else begin
      observation_count <= observation_count + 30'd1;
    end
  end

  // Step the selection and capture states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (stop) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= PRODUCT;
            end
          end
          PRODUCT: begin
            if (count == PRODUCT_LAST) begin
              state <= SUM;
            end
          end
          SUM: begin
            state <= DIFFERENCE;
          end
          DIFFERENCE: begin
            state <= TRY;
          end
          TRY: begin
            if (difference[31]) begin
              state <= DIVIDE;
            end else begin
              state <= CAPTURE;
            end
          end
          DIVIDE: begin
            if (count == DIVIDE_LAST) begin
              state <= PLACE;
            end
          end
          PLACE: begin
            state <= ADVANCE;
          end
          ADVANCE: begin
            state <= CAPTURE;
          end
          CAPTURE: begin
            if (reference_done && observation_done) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Hold j_start + 32 and the mark in target units
  clock_gate start_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (start_clock)
  );

  always_ff @(posedge start_clock) begin
    if (!rst_n) begin
      j_base <= '0;
      mark_word <= '0;
    end else begin
      j_base <= {observation_count + 30'(observation_valid) + 30'd8, 2'b00};
      mark_word <= next_word + MARK_WORDS + 28'd2;
    end
  end

  assign mark_target = {mark_word, 4'd2};

  // Count the product steps, then the division steps
  clock_gate count_gate (
    .clk         (clk),
    .enable      (start_accept || state == PRODUCT || state == TRY || state == DIVIDE),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start_accept || state == TRY) begin
      count <= '0;
    end else begin
      count <= count + 4'd1;
    end
  end

  // Take two bits of A a cycle from the most significant pair
  assign multiplier_high = cap_a[3'd7 - {count[1:0], 1'b0}];
  assign multiplier_low = cap_a[3'd6 - {count[1:0], 1'b0}];
  assign shifted_target = {target[29:0], 2'b00};
  assign product_high = multiplier_high ? {j_base[30:0], 1'b0} : 32'd0;
  assign product_low = multiplier_low ? j_base : 32'd0;
  assign step_high = multiplier_high ? {7'd0, cap_k, 1'b0} : 16'd0;
  assign step_low = multiplier_low ? {8'd0, cap_k} : 16'd0;

  // Multiply A by K, kept for the correlator's phases
  clock_gate step_gate (
    .clk         (clk),
    .enable      (start_accept || state == PRODUCT),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      pair_step <= '0;
    end else if (start_accept) begin
      pair_step <= '0;
    end else begin
      pair_step <= {pair_step[13:0], 2'b00} + step_high + step_low;
    end
  end

  // Share one adder between the selection steps and the reference pairs
  always_comb begin
    case (state)
      PRODUCT: begin
        addend_a = save_sum(shifted_target, product_high, product_low);
        addend_b = save_carry(shifted_target, product_high, product_low);
        carry_in = 1'b0;
      end
      SUM: begin
        addend_a = save_sum(target, cap_n0, TARGET_OFFSET);
        addend_b = save_carry(target, cap_n0, TARGET_OFFSET);
        carry_in = 1'b0;
      end
      DIFFERENCE: begin
        addend_a = target;
        addend_b = ~mark_target;
        carry_in = 1'b1;
      end
      // For the smallest later t the candidate lies 64 (A - remainder) - 1
      // - (~difference[5:0]) past the mark, which is the concatenation below.
      PLACE: begin
        addend_a = mark_target;
        addend_b = {18'd0, cap_a + ~remainder, difference[5:0]};
        carry_in = 1'b0;
      end
      // Add 64 (quotient + 1) as {quotient, 6'h3F} plus the carry.
      ADVANCE: begin
        addend_a = j_base;
        addend_b = {2'b00, quotient, 6'h3F};
        carry_in = 1'b1;
      end
      default: begin
        addend_a = target;
        addend_b = {16'd0, pair_step};
        carry_in = 1'b0;
      end
    endcase
  end

  // Append a one below both addends so that carry_in enters bit 0
  assign carried_sum = {addend_a, 1'b1} + {addend_b, carry_in};
  assign shared_sum = carried_sum[32:1];

  // Form the target for t = 0, move it for a later t, and step it for each pair
  clock_gate target_gate (
    .clk         (clk),
    .enable      (start_accept || state == PRODUCT || state == SUM || state == PLACE || match),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (target_clock)
  );

  always_ff @(posedge target_clock) begin
    if (!rst_n) begin
      target <= '0;
    end else if (start_accept) begin
      target <= '0;
    end else begin
      target <= shared_sum;
    end
  end

  // Measure the first candidate against the mark
  clock_gate difference_gate (
    .clk         (clk),
    .enable      (state == DIFFERENCE),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= shared_sum;
    end
  end

  // Divide the shortfall by 64 A to find the smallest later t
  always_comb begin
    divide_remainder = remainder;
    divide_quotient = quotient;
    for (int b = 0; b < 2; b++) begin
      divide_result = divide_step(divide_remainder, divide_quotient[QUOTIENT_W-1], cap_a);
      divide_remainder = divide_result[7:0];
      divide_quotient = {divide_quotient[QUOTIENT_W-2:0], divide_result[8]};
    end
  end

  clock_gate divide_gate (
    .clk         (clk),
    .enable      (state == TRY || state == DIVIDE),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (divide_clock)
  );

  // The shortfall -difference, less one and divided by 64, is ~difference[30:6].
  // Its top bit starts as the remainder, which is below A because A is at least 5,
  // and the quotient then fits 24 bits.
  always_ff @(posedge divide_clock) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
    end else if (state == TRY) begin
      remainder <= {7'd0, ~difference[30]};
      quotient <= ~difference[29:6];
    end else begin
      remainder <= divide_remainder;
      quotient <= divide_quotient;
    end
  end

  // Publish j_first and the phase of n_first
  assign accept_first = state == TRY && !difference[31];

  clock_gate first_gate (
    .clk         (clk),
    .enable      (accept_first || state == ADVANCE),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock) begin
    if (!rst_n) begin
      first_j <= '0;
      first_phase <= '0;
    end else begin
      first_phase <= difference[3:0] + PHASE_OFFSET;
      if (state == ADVANCE) begin
        first_j <= shared_sum;
      end else begin
        first_j <= j_base;
      end
    end
  end

  // Follow the index of the next kept observation sample
  assign keep = state == CAPTURE && !observation_pairs[12] && observation_valid && j_next[31:2] == observation_count;

  clock_gate next_gate (
    .clk         (clk),
    .enable      (accept_first || state == ADVANCE || keep),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (!rst_n) begin
      j_next <= '0;
    end else if (state == ADVANCE) begin
      j_next <= shared_sum;
    end else if (state == TRY) begin
      j_next <= j_base;
    end else begin
      j_next <= j_next + {24'd0, cap_k};
    end
  end

  // Count the kept observation samples
  clock_gate observation_pairs_gate (
    .clk         (clk),
    .enable      (start_accept || keep),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (observation_pairs_clock)
  );

  always_ff @(posedge observation_pairs_clock) begin
    if (!rst_n) begin
      observation_pairs <= '0;
    end else if (start_accept) begin
      observation_pairs <= '0;
    end else begin
      observation_pairs <= observation_pairs + 13'd1;
    end
  end

  // Pack each kept observation sample into its slot
  assign observation_slot = observation_data[16*j_next[1:0] +: 16];

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : observation_slots
      logic [15:0] slot_value;

      clock_gate slot_gate (
        .clk         (clk),
        .enable      (keep && observation_pairs[1:0] == 2'(s)),
        .test_mode   (test_mode),
        .reset_n     (rst_n),
        .gated_clock (observation_slot_clock[s])
      );

      always_ff @(posedge observation_slot_clock[s]) begin
        if (!rst_n) begin
          slot_value <= '0;
        end else begin
          slot_value <= observation_slot;
        end
      end

      assign observation_pack[s] = slot_value;
    end
  endgenerate

  assign obs_word = observation_pack;

  // Write a full observation word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_write <= 1'b0;
    end else begin
      obs_write <= keep && !stop && observation_pairs[1:0] == 2'd3;
    end
  end

  clock_gate observation_address_gate (
    .clk         (clk),
    .enable      (start_accept || obs_write),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (observation_address_clock)
  );

  always_ff @(posedge observation_address_clock) begin
    if (!rst_n) begin
      obs_address <= '0;
      observation_done <= 1'b0;
    end else if (start_accept) begin
      obs_address <= '0;
      observation_done <= 1'b0;
    end else begin
      obs_address <= obs_address + 10'd1;
      if (obs_address == 10'd1023) begin
        observation_done <= 1'b1;
      end
    end
  end

  // Copy the sample word and the last two lanes of the one before
  clock_gate word_gate (
    .clk         (clk),
    .enable      (busy && !reference_pairs[12] && sample_enable),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!rst_n) begin
      current_word <= '0;
      previous_tail <= '0;
    end else begin
      current_word <= sample_word;
      previous_tail <= current_word[LANES*WIDTH-1 -: 2*WIDTH];
    end
  end

  // Line up x(16m - 2) to x(16m + 15) for the three-sample pick
  always_comb begin
    window[0] = previous_tail[0 +: WIDTH];
    window[1] = previous_tail[WIDTH +: WIDTH];
    for (int i = 0; i < LANES; i++) begin
      window[i+2] = current_word[WIDTH*i +: WIDTH];
    end
  end

  // Find the word that holds sample q + 1 of the next pair
  assign lane = target[3:0];
  assign match = state == CAPTURE && !reference_pairs[12] && target[31:4] == next_word;

  clock_gate reference_pairs_gate (
    .clk         (clk),
    .enable      (start_accept || match),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (reference_pairs_clock)
  );

  always_ff @(posedge reference_pairs_clock) begin
    if (!rst_n) begin
      reference_pairs <= '0;
    end else if (start_accept) begin
      reference_pairs <= '0;
    end else begin
      reference_pairs <= reference_pairs + 13'd1;
    end
  end

  // Pick x(q - 1), x(q) and x(q + 1)
  clock_gate sample_gate (
    .clk         (clk),
    .enable      (match),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (!rst_n) begin
      sample_before <= '0;
      sample_centre <= '0;
      sample_after <= '0;
      sample_slot <= '0;
    end else begin
      sample_before <= window[5'(lane)];
      sample_centre <= window[5'(lane) + 5'd1];
      sample_after <= window[5'(lane) + 5'd2];
      sample_slot <= reference_pairs[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
    end else begin
      sample_ready <= match && !stop;
    end
  end

  // Form the reference slot, r = 2 x(q) with the sign of x(q + 1) - x(q - 1)
  assign slope_difference = {sample_after[WIDTH-1], sample_after} - {sample_before[WIDTH-1], sample_before};
  assign slope_code = {slope_difference[WIDTH], slope_difference != '0};
  assign reference_slot = {slope_code, 1'b0, sample_centre, 1'b0};

  generate
    for (s = 0; s < 4; s = s + 1) begin : reference_slots
      logic [15:0] slot_value;

      clock_gate slot_gate (
        .clk         (clk),
        .enable      (sample_ready && sample_slot == 2'(s)),
        .test_mode   (test_mode),
        .reset_n     (rst_n),
        .gated_clock (reference_slot_clock[s])
      );

      always_ff @(posedge reference_slot_clock[s]) begin
        if (!rst_n) begin
          slot_value <= '0;
        end else begin
          slot_value <= reference_slot;
        end
      end

      assign reference_pack[s] = slot_value;
    end
  endgenerate

  assign ref_data = reference_pack;

  // Write a full reference word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_write <= 1'b0;
    end else begin
      ref_write <= sample_ready && !stop && sample_slot == 2'd3;
    end
  end

  clock_gate reference_address_gate (
    .clk         (clk),
    .enable      (start_accept || ref_write),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (reference_address_clock)
  );

  always_ff @(posedge reference_address_clock) begin
    if (!rst_n) begin
      ref_address <= '0;
      reference_done <= 1'b0;
    end else if (start_accept) begin
      ref_address <= '0;
      reference_done <= 1'b0;
    end else begin
      ref_address <= ref_address + 10'd1;
      if (ref_address == 10'd1023) begin
        reference_done <= 1'b1;
      end
    end
  end

endmodule
