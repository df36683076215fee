// Farrow tile

module farrow_tile #(
  parameter int TAPS = tsc_pkg::TAPS
) (
  input  logic                 dac_clk,
  input  logic                 rst_n,
  input  logic                 run,
  input  logic [12*TAPS-1:0]   sample_in,
  input  logic                 cfg_write,
  input  logic [4:0]           cfg_address,
  input  logic [9:0]           cfg_data,
  input  logic                 cfg_swap,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 scan_in,
  output logic [11:0]          sample_out,
  output logic                 scan_out
);

  localparam int BRANCHES = 4;
  localparam int DIGITS = 5;
  localparam int BRANCH_ROWS = DIGITS * TAPS + 1;
  localparam int HORNER_ROWS = DIGITS + 2;

  // Sign-extension constant of the branch rows, with the low twelve bits free
  localparam logic [23:0] BRANCH_CONSTANT = 24'(-TAPS * (2**12 + 2**14 + 2**16 + 2**18 + 2**20));

  // Sign-extension constant of the Horner rows and the branch addend
  localparam logic [28:0] HORNER_CONSTANT = 29'(-(2**19 + 2**21 + 2**23 + 2**25 + 2**27) - 2**27);

  // Booth digit {negate, two, one} of the bit triple {b[2k+1], b[2k], b[2k-1]}
  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // Radix-4 Booth digits of a signed 10-bit word
  function automatic logic [14:0] booth_encode(logic [9:0] value);
    logic [10:0] padded;
    logic [14:0] digits;
    padded = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      digits[3*k +: 3] = booth_digit(padded[2*k +: 3]);
    end
    return digits;
  endfunction

  // Select digit times sample, ones' complement when negative
  function automatic logic [12:0] sample_multiple(logic [11:0] sample, logic [2:0] digit);
    logic [12:0] single;
    logic [12:0] double;
    single = {sample[11], sample};
    double = {sample, 1'b0};
    return ({13{digit[0]}} & single | {13{digit[1]}} & double) ^ {13{digit[2]}};
  endfunction

  // Select digit times Horner value, ones' complement when negative
  function automatic logic [19:0] value_multiple(logic [18:0] value, logic [2:0] digit);
    logic [19:0] single;
    logic [19:0] double;
    single = {value[18], value};
    double = {value, 1'b0};
    return ({20{digit[0]}} & single | {20{digit[1]}} & double) ^ {20{digit[2]}};
  endfunction

  // Count the negative top digits of one branch
  function automatic logic [2:0] count_negative(logic [TAPS-1:0] negate);
    logic [2:0] count;
    count = 3'd0;
    for (int t = 0; t < TAPS; t++) begin
      count = count + 3'(negate[t]);
    end
    return count;
  endfunction

  // Clock gates of the pipeline banks, stage 1 to 10
  logic [10:1] stage_clock;

  for (genvar stage = 1; stage <= 10; stage++) begin : stage_gate
    clock_gate gate (
      .clk(dac_clk),
      .enable(run),
      .test_mode(test_mode),
      .reset_n(rst_n),
      .gated_clock(stage_clock[stage])
    );
  end

  // Coefficient shadow and active registers, the active copy held as Booth digits
  logic [BRANCHES-1:0]                 active_clock;
  logic [BRANCHES-1:0][TAPS-1:0][14:0] coefficient_digits;

  for (genvar j = 0; j < BRANCHES; j++) begin : coefficient_branch
    clock_gate active_gate (
      .clk(dac_clk),
      .enable(cfg_swap),
      .test_mode(test_mode),
      .reset_n(rst_n),
      .gated_clock(active_clock[j])
    );

    for (genvar t = 0; t < TAPS; t++) begin : tap
      localparam logic [9:0] NOMINAL = tsc_pkg::nominal_coef(j, t);

      logic        write;
      logic        shadow_clock;
      logic [9:0]  shadow;
      logic [14:0] active;

      assign write = cfg_write & (cfg_address == 5'(8 * j + t));

      clock_gate shadow_gate (
        .clk(dac_clk),
        .enable(write),
        .test_mode(test_mode),
        .reset_n(rst_n),
        .gated_clock(shadow_clock)
      );

      always_ff @(posedge shadow_clock) begin
        if (!rst_n) begin
          shadow <= NOMINAL;
        end else begin
          shadow <= cfg_data;
        end
      end

      always_ff @(posedge active_clock[j]) begin
        if (!rst_n) begin
          active <= booth_encode(NOMINAL);
        end else begin
          active <= booth_encode(shadow);
        end
      end

      assign coefficient_digits[j][t] = active;
    end
  end

  // Delay word shadow and active registers
  logic       delay_write;
  logic       delay_shadow_clock;
  logic       delay_active_clock;
  logic [9:0] delay_shadow;
  logic [9:0] delay_active;

  assign delay_write = cfg_write & (cfg_address == tsc_pkg::DELAY_ADDRESS);

  clock_gate delay_shadow_gate (
    .clk(dac_clk),
    .enable(delay_write),
    .test_mode(test_mode),
    .reset_n(rst_n),
    .gated_clock(delay_shadow_clock)
  );

  clock_gate delay_active_gate (
    .clk(dac_clk),
    .enable(cfg_swap),
    .test_mode(test_mode),
    .reset_n(rst_n),
    .gated_clock(delay_active_clock)
  );

  always_ff @(posedge delay_shadow_clock) begin
    if (!rst_n) begin
      delay_shadow <= '0;
    end else begin
      delay_shadow <= cfg_data;
    end
  end

  always_ff @(posedge delay_active_clock) begin
    if (!rst_n) begin
      delay_active <= '0;
    end else begin
      delay_active <= delay_shadow;
    end
  end

  // Stage 1: window
  logic [12*TAPS-1:0] window;

  always_ff @(posedge stage_clock[1]) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= sample_in;
    end
  end

  // Build the Booth rows of each branch and compress them
  logic [BRANCHES-1:0][23:0] branch_sum;
  logic [BRANCHES-1:0][23:0] branch_carry;

  for (genvar j = 0; j < BRANCHES; j++) begin : branch_array
    logic [BRANCH_ROWS*24-1:0] rows;
    logic [TAPS-1:0]           top_negate;

    for (genvar t = 0; t < TAPS; t++) begin : tap
      logic [14:0] digits;

      assign digits = coefficient_digits[j][t];
      assign top_negate[t] = digits[14];

      for (genvar k = 0; k < DIGITS; k++) begin : digit
        logic [12:0] multiple;
        logic [23:0] placed;

        assign multiple = sample_multiple(window[12*t +: 12], digits[3*k +: 3]);

        // Invert the sign bit so that one constant row replaces sign extension
        assign placed = 24'({~multiple[12], multiple[11:0]}) << (2 * k);

        // Add the previous digit's negation bit in the free column below the row
        if (k == 0) begin : first
          assign rows[(DIGITS*t + k)*24 +: 24] = placed;
        end else begin : later
          assign rows[(DIGITS*t + k)*24 +: 24] = placed | (24'(digits[3*k - 1]) << (2 * k - 2));
        end
      end
    end

    // Add the constant and the top digits' negation bits in one row
    assign rows[(BRANCH_ROWS-1)*24 +: 24] = BRANCH_CONSTANT | (24'(count_negative(top_negate)) << 8);

    compressor_tree #(
      .ROWS(BRANCH_ROWS),
      .WIDTH(24)
    ) compressor (
      .rows(rows),
      .sum(branch_sum[j]),
      .carry(branch_carry[j])
    );
  end

  // Stage 2: branch_partial
  logic [BRANCHES-1:0][23:0] branch_partial_sum;
  logic [BRANCHES-1:0][23:0] branch_partial_carry;
  logic [14:0]               branch_partial_delay;

  always_ff @(posedge stage_clock[2]) begin
    if (!rst_n) begin
      branch_partial_sum <= '0;
      branch_partial_carry <= '0;
      branch_partial_delay <= '0;
    end else begin
      branch_partial_sum <= branch_sum;
      branch_partial_carry <= branch_carry;
      branch_partial_delay <= booth_encode(delay_active);
    end
  end

  // Add each branch's carry-save pair and drop six fraction bits
  logic [BRANCHES-1:0][17:0] branch_floor;

  for (genvar j = 0; j < BRANCHES; j++) begin : branch_adder
    logic [23:0] total;

    prefix_adder #(
      .WIDTH(24)
    ) adder (
      .a(branch_partial_sum[j]),
      .b(branch_partial_carry[j]),
      .sum(total)
    );

    assign branch_floor[j] = total[23:6];
  end

  // Stage 3: branch
  logic [BRANCHES-1:0][17:0] branch_value;
  logic [14:0]               branch_delay;

  always_ff @(posedge stage_clock[3]) begin
    if (!rst_n) begin
      branch_value <= '0;
      branch_delay <= '0;
    end else begin
      branch_value <= branch_floor;
      branch_delay <= branch_partial_delay;
    end
  end

  // Horner step inputs
  logic [2:0][18:0] horner_multiplicand;
  logic [2:0][14:0] horner_digits;
  logic [2:0][17:0] horner_addend;
  logic [2:0][28:0] horner_sum;
  logic [2:0][28:0] horner_carry;

  logic [18:0]      horner_1_value;
  logic [1:0][17:0] horner_1_branch;
  logic [14:0]      horner_1_delay;
  logic [18:0]      horner_2_value;
  logic [17:0]      horner_2_branch;
  logic [14:0]      horner_2_delay;

  assign horner_multiplicand[0] = {branch_value[3][17], branch_value[3]};
  assign horner_digits[0] = branch_delay;
  assign horner_addend[0] = branch_value[2];

  assign horner_multiplicand[1] = horner_1_value;
  assign horner_digits[1] = horner_1_delay;
  assign horner_addend[1] = horner_1_branch[1];

  assign horner_multiplicand[2] = horner_2_value;
  assign horner_digits[2] = horner_2_delay;
  assign horner_addend[2] = horner_2_branch;

  // Build the Booth rows of v * d plus 1024 * b and compress them
  for (genvar step = 0; step < 3; step++) begin : horner_array
    logic [HORNER_ROWS*29-1:0] rows;
    logic [14:0]               digits;

    assign digits = horner_digits[step];

    for (genvar k = 0; k < DIGITS; k++) begin : digit
      logic [19:0] multiple;
      logic [28:0] placed;

      assign multiple = value_multiple(horner_multiplicand[step], digits[3*k +: 3]);
      assign placed = 29'({~multiple[19], multiple[18:0]}) << (2 * k);

      if (k == 0) begin : first
        assign rows[k*29 +: 29] = placed;
      end else begin : later
        assign rows[k*29 +: 29] = placed | (29'(digits[3*k - 1]) << (2 * k - 2));
      end
    end

    // Add b at weight 1024 with its sign bit inverted
    assign rows[DIGITS*29 +: 29] = 29'({~horner_addend[step][17], horner_addend[step][16:0]}) << 10;

    // Add the constant and the top digit's negation bit
    assign rows[(DIGITS+1)*29 +: 29] = HORNER_CONSTANT | (29'(digits[14]) << 8);

    compressor_tree #(
      .ROWS(HORNER_ROWS),
      .WIDTH(29)
    ) compressor (
      .rows(rows),
      .sum(horner_sum[step]),
      .carry(horner_carry[step])
    );
  end

  // Stage 4: horner_1, partial product of v3 * d
  logic [28:0]      horner_1_partial_sum;
  logic [28:0]      horner_1_partial_carry;
  logic [1:0][17:0] horner_1_partial_branch;
  logic [14:0]      horner_1_partial_delay;

  always_ff @(posedge stage_clock[4]) begin
    if (!rst_n) begin
      horner_1_partial_sum <= '0;
      horner_1_partial_carry <= '0;
      horner_1_partial_branch <= '0;
      horner_1_partial_delay <= '0;
    end else begin
      horner_1_partial_sum <= horner_sum[0];
      horner_1_partial_carry <= horner_carry[0];
      horner_1_partial_branch <= {branch_value[1], branch_value[0]};
      horner_1_partial_delay <= branch_delay;
    end
  end

  // Stage 5: horner_1, v2
  logic [28:0] horner_1_total;

  prefix_adder #(
    .WIDTH(29)
  ) horner_1_adder (
    .a(horner_1_partial_sum),
    .b(horner_1_partial_carry),
    .sum(horner_1_total)
  );

  always_ff @(posedge stage_clock[5]) begin
    if (!rst_n) begin
      horner_1_value <= '0;
      horner_1_branch <= '0;
      horner_1_delay <= '0;
    end else begin
      horner_1_value <= horner_1_total[28:10];
      horner_1_branch <= horner_1_partial_branch;
      horner_1_delay <= horner_1_partial_delay;
    end
  end

  // Stage 6: horner_2, partial product of v2 * d
  logic [28:0] horner_2_partial_sum;
  logic [28:0] horner_2_partial_carry;
  logic [17:0] horner_2_partial_branch;
  logic [14:0] horner_2_partial_delay;

  always_ff @(posedge stage_clock[6]) begin
    if (!rst_n) begin
      horner_2_partial_sum <= '0;
      horner_2_partial_carry <= '0;
      horner_2_partial_branch <= '0;
      horner_2_partial_delay <= '0;
    end else begin
      horner_2_partial_sum <= horner_sum[1];
      horner_2_partial_carry <= horner_carry[1];
      horner_2_partial_branch <= horner_1_branch[0];
      horner_2_partial_delay <= horner_1_delay;
    end
  end

  // Stage 7: horner_2, v1
  logic [28:0] horner_2_total;

  prefix_adder #(
    .WIDTH(29)
  ) horner_2_adder (
    .a(horner_2_partial_sum),
    .b(horner_2_partial_carry),
    .sum(horner_2_total)
  );

  always_ff @(posedge stage_clock[7]) begin
    if (!rst_n) begin
      horner_2_value <= '0;
      horner_2_branch <= '0;
      horner_2_delay <= '0;
    end else begin
      horner_2_value <= horner_2_total[28:10];
      horner_2_branch <= horner_2_partial_branch;
      horner_2_delay <= horner_2_partial_delay;
    end
  end

  // Stage 8: horner_3, partial product of v1 * d
  logic [28:0] horner_3_partial_sum;
  logic [28:0] horner_3_partial_carry;

  always_ff @(posedge stage_clock[8]) begin
    if (!rst_n) begin
      horner_3_partial_sum <= '0;
      horner_3_partial_carry <= '0;
    end else begin
      horner_3_partial_sum <= horner_sum[2];
      horner_3_partial_carry <= horner_carry[2];
    end
  end

  // Stage 9: horner_3, v0
  logic [28:0] horner_3_total;
  logic [18:0] horner_3_value;

  prefix_adder #(
    .WIDTH(29)
  ) horner_3_adder (
    .a(horner_3_partial_sum),
    .b(horner_3_partial_carry),
    .sum(horner_3_total)
  );

  always_ff @(posedge stage_clock[9]) begin
    if (!rst_n) begin
      horner_3_value <= '0;
    end else begin
      horner_3_value <= horner_3_total[28:10];
    end
  end

  // Round v0 / 4 half to even
  logic [16:0] quotient;
  logic        round_up;
  logic [17:0] rounded;

  assign quotient = horner_3_value[18:2];
  assign round_up = horner_3_value[1] & (horner_3_value[0] | quotient[0]);
  assign rounded = {quotient[16], quotient} + 18'(round_up);

  // Saturate to 12 bits
  logic        above;
  logic        below;
  logic [11:0] limited;

  assign above = ~rounded[17] & (rounded[16:11] != 6'b000000);
  assign below = rounded[17] & (rounded[16:11] != 6'b111111);
  assign limited = above ? 12'h7ff : (below ? 12'h800 : rounded[11:0]);

  // Stage 10: output
  logic [11:0] output_sample;

  always_ff @(posedge stage_clock[10]) begin
    if (!rst_n) begin
      output_sample <= '0;
    end else begin
      output_sample <= limited;
    end
  end

  assign sample_out = output_sample;

  // Scan chain is stitched by the flow
  assign scan_out = 1'b0;

endmodule
