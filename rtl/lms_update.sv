// LMS update

module lms_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [159:0] accumulator,
  input  logic [159:0] delay,
  input  logic [8:0]   step,
  input  logic [8:0]   threshold,
  output logic         done,
  output logic [159:0] new_delay
);

  localparam int LANES = tsc_pkg::LANES;
  localparam int DELAY_W = tsc_pkg::DELAY_W;
  localparam int ACCUMULATOR_W = 10;

  // four lanes a cycle, lane 4g + i in group g and column i
  localparam int COLUMNS = 4;
  localparam int GROUPS = LANES / COLUMNS;

  logic [8:0]                 held_step;
  logic [8:0]                 held_threshold;
  logic                       compare_active;
  logic [1:0]                 compare_group;
  logic                       move_active;
  logic [1:0]                 move_group;
  logic [COLUMNS*DELAY_W-1:0] clamped;

  logic start_clock;
  logic compare_clock;
  logic move_clock;

  // Hold the step and threshold for the whole update
  clock_gate start_gate (
    .clk         (clk),
    .enable      (start),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (start_clock)
  );

  always_ff @(posedge start_clock) begin
    if (!rst_n) begin
      held_step <= '0;
      held_threshold <= '0;
    end else begin
      held_step <= step;
      held_threshold <= threshold;
    end
  end

  // Walk the groups, the move step one cycle behind the compare step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_active <= 1'b0;
      compare_group <= '0;
      move_active <= 1'b0;
      move_group <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        compare_active <= 1'b1;
        compare_group <= '0;
      end else if (compare_active) begin
        compare_active <= compare_group != 2'(GROUPS - 1);
        compare_group <= compare_group + 2'd1;
      end
      move_active <= compare_active;
      move_group <= compare_group;
      done <= move_active && move_group == 2'(GROUPS - 1);
    end
  end

  clock_gate compare_gate (
    .clk         (clk),
    .enable      (compare_active),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (compare_clock)
  );

  clock_gate move_gate (
    .clk         (clk),
    .enable      (move_active),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (move_clock)
  );

  genvar i;
  genvar g;
  generate
    for (i = 0; i < COLUMNS; i = i + 1) begin : column
      logic [ACCUMULATOR_W-1:0] total_choice [GROUPS];
      logic [DELAY_W-1:0]       delay_choice [GROUPS];
      logic [ACCUMULATOR_W-1:0] total;
      logic                     negative;
      logic [8:0]               magnitude;
      logic [9:0]               margin;
      logic                     beyond;
      logic [DELAY_W-1:0]       current;
      logic [DELAY_W:0]         addend;
      logic [DELAY_W+1:0]       carried;
      logic [DELAY_W:0]         moved;
      logic [DELAY_W-1:0]       limited;
      logic                     raise;
      logic                     lower;

      // Select this column's lane of each group
      for (g = 0; g < GROUPS; g = g + 1) begin : group
        assign total_choice[g] = accumulator[ACCUMULATOR_W*(COLUMNS*g+i) +: ACCUMULATOR_W];
        assign delay_choice[g] = delay[DELAY_W*(COLUMNS*g+i) +: DELAY_W];
      end

      // Compare acc > thr, or ~acc >= thr for a negative acc, as one carry out
      assign total = total_choice[compare_group];
      assign negative = total[ACCUMULATOR_W-1];
      assign magnitude = total[8:0] ^ {9{negative}};
      assign margin = {1'b0, magnitude} + {1'b0, ~held_threshold} + {9'd0, negative};
      assign beyond = margin[9];

      always_ff @(posedge compare_clock) begin
        if (!rst_n) begin
          raise <= 1'b0;
          lower <= 1'b0;
        end else begin
          raise <= beyond && !negative;
          lower <= beyond && negative;
        end
      end

      // Subtract as the sum of the inverted step and a carry into bit 0
      assign current = delay_choice[move_group];

      always_comb begin
        if (raise) begin
          addend = {2'b00, held_step};
        end else if (lower) begin
          addend = ~{2'b00, held_step};
        end else begin
          addend = '0;
        end
      end

      assign carried = {current[DELAY_W-1], current, 1'b1} + {addend, lower};
      assign moved = carried[DELAY_W+1:1];

      // Saturate when the sign bit and the bit below it differ
      always_comb begin
        if (moved[DELAY_W] != moved[DELAY_W-1]) begin
          limited = {moved[DELAY_W], {(DELAY_W-1){~moved[DELAY_W]}}};
        end else begin
          limited = moved[DELAY_W-1:0];
        end
      end

      assign clamped[DELAY_W*i +: DELAY_W] = limited;
    end
  endgenerate

  // Shift the moved groups in from the top, group 0 ending at the bottom
  always_ff @(posedge move_clock) begin
    if (!rst_n) begin
      new_delay <= '0;
    end else begin
      new_delay <= {clamped, new_delay[LANES*DELAY_W-1:COLUMNS*DELAY_W]};
    end
  end

endmodule
