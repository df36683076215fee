// Two-flop synchronizer

module synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // Sample the foreign signal and give it one cycle to settle
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
