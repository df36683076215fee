// Carry-save compressor tree

module compressor_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Rows left after a level of 4:2 or of 3:2 compressors
  function automatic int after_four(int count);
    return 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  function automatic int after_three(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  // Delay to two rows, counted in XOR gates (3:2 costs 2, 4:2 costs 3)
  function automatic int finish_delay(int count);
    int delay [ROWS+1];
    int four;
    int three;
    for (int m = 0; m <= count; m++) begin
      if (m <= 2) begin
        delay[m] = 0;
      end else begin
        four = ((m >= 4) ? 3 : 2) + delay[after_four(m)];
        three = 2 + delay[after_three(m)];
        delay[m] = (four <= three) ? four : three;
      end
    end
    return delay[count];
  endfunction

  // Choose the faster kind of level for a row count
  function automatic bit four_to_two(int count);
    int four;
    int three;
    four = ((count >= 4) ? 3 : 2) + finish_delay(after_four(count));
    three = 2 + finish_delay(after_three(count));
    return four <= three;
  endfunction

  function automatic int next_count(int count);
    return four_to_two(count) ? after_four(count) : after_three(count);
  endfunction

  function automatic int row_count(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = next_count(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Row r of level l sits in tree[l*ROWS + r]
  wire [WIDTH-1:0] tree [(LEVELS+1)*ROWS];

  // Load the input rows
  for (genvar r = 0; r < ROWS; r++) begin : load
    assign tree[r] = rows[r*WIDTH +: WIDTH];
  end

  // Reduce level by level
  for (genvar level = 0; level < LEVELS; level++) begin : stage
    localparam int COUNT = row_count(level);
    localparam bit FOUR = four_to_two(COUNT);
    localparam int GROUP = FOUR ? 4 : 3;
    localparam int GROUPS = COUNT / GROUP;
    localparam int LEFT = COUNT % GROUP;
    localparam int IN = level * ROWS;
    localparam int OUT = (level + 1) * ROWS;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      if (FOUR) begin : four_two
        wire [WIDTH-1:0] a;
        wire [WIDTH-1:0] b;
        wire [WIDTH-1:0] c;
        wire [WIDTH-1:0] d;
        wire [WIDTH-1:0] partial;
        wire [WIDTH-1:0] carry_out;
        wire [WIDTH-1:0] carry_in;
        wire [WIDTH-1:0] sum_bits;
        wire [WIDTH-1:0] carry_bits;

        assign a = tree[IN + 4*g];
        assign b = tree[IN + 4*g + 1];
        assign c = tree[IN + 4*g + 2];
        assign d = tree[IN + 4*g + 3];

        // Pass the first carry sideways one column
        assign carry_in = {carry_out[WIDTH-2:0], 1'b0};

        // Compress four bits and a sideways carry per column, three XOR deep
        for (genvar i = 0; i < WIDTH; i++) begin : column
          assign partial[i] = (a[i] ^ b[i]) ^ (c[i] ^ d[i]);
          assign carry_out[i] = (a[i] & b[i]) | (a[i] & c[i]) | (b[i] & c[i]);
          assign sum_bits[i] = partial[i] ^ carry_in[i];
          assign carry_bits[i] = partial[i] ? carry_in[i] : d[i];
        end

        assign tree[OUT + 2*g] = sum_bits;
        assign tree[OUT + 2*g + 1] = {carry_bits[WIDTH-2:0], 1'b0};
      end else begin : three_two
        wire [WIDTH-1:0] a;
        wire [WIDTH-1:0] b;
        wire [WIDTH-1:0] c;
        wire [WIDTH-1:0] sum_bits;
        wire [WIDTH-1:0] carry_bits;

        assign a = tree[IN + 3*g];
        assign b = tree[IN + 3*g + 1];
        assign c = tree[IN + 3*g + 2];

        // Add three bits per column
        for (genvar i = 0; i < WIDTH; i++) begin : column
          assign sum_bits[i] = a[i] ^ b[i] ^ c[i];
          assign carry_bits[i] = (a[i] & b[i]) | (a[i] & c[i]) | (b[i] & c[i]);
        end

        assign tree[OUT + 2*g] = sum_bits;
        assign tree[OUT + 2*g + 1] = {carry_bits[WIDTH-2:0], 1'b0};
      end
    end

    // Three rows left over from a 4:2 level take full adders
    if (FOUR && LEFT == 3) begin : remainder
      wire [WIDTH-1:0] a;
      wire [WIDTH-1:0] b;
      wire [WIDTH-1:0] c;
      wire [WIDTH-1:0] sum_bits;
      wire [WIDTH-1:0] carry_bits;

      assign a = tree[IN + 4*GROUPS];
      assign b = tree[IN + 4*GROUPS + 1];
      assign c = tree[IN + 4*GROUPS + 2];

      for (genvar i = 0; i < WIDTH; i++) begin : column
        assign sum_bits[i] = a[i] ^ b[i] ^ c[i];
        assign carry_bits[i] = (a[i] & b[i]) | (a[i] & c[i]) | (b[i] & c[i]);
      end

      assign tree[OUT + 2*GROUPS] = sum_bits;
      assign tree[OUT + 2*GROUPS + 1] = {carry_bits[WIDTH-2:0], 1'b0};
    end else begin : remainder
      for (genvar r = 0; r < LEFT; r++) begin : pass
        assign tree[OUT + 2*GROUPS + r] = tree[IN + GROUP*GROUPS + r];
      end
    end
  end

  assign sum = tree[LEVELS*ROWS];
  assign carry = tree[LEVELS*ROWS + 1];

endmodule
