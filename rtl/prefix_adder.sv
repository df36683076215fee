// Parallel-prefix adder

module prefix_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Levels needed to span the word
  function automatic int level_count(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  // Generate and propagate of bit i after level l sit at index l*WIDTH + i
  wire [(LEVELS+1)*WIDTH-1:0] generate_bits;
  wire [(LEVELS+1)*WIDTH-1:0] propagate_bits;

  // Form bit generate and propagate
  assign generate_bits[WIDTH-1:0] = a & b;
  assign propagate_bits[WIDTH-1:0] = a ^ b;

  // Combine blocks of doubling size, Sklansky style
  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    for (genvar i = 0; i < WIDTH; i++) begin : column
      localparam int HERE = level * WIDTH + i;
      localparam int NEXT = (level + 1) * WIDTH + i;
      localparam int LOWER = level * WIDTH + ((i >> level) << level) - 1;

      if (((i >> level) & 1) == 1) begin : combine
        assign generate_bits[NEXT] = generate_bits[HERE] | (propagate_bits[HERE] & generate_bits[LOWER]);
        assign propagate_bits[NEXT] = propagate_bits[HERE] & propagate_bits[LOWER];
      end else begin : pass
        assign generate_bits[NEXT] = generate_bits[HERE];
        assign propagate_bits[NEXT] = propagate_bits[HERE];
      end
    end
  end

  // Add the carry into each bit
  assign sum[0] = propagate_bits[0];

  for (genvar i = 1; i < WIDTH; i++) begin : result
    assign sum[i] = propagate_bits[i] ^ generate_bits[LEVELS*WIDTH + i - 1];
  end

endmodule
