// Synchronizer with late resolution

module synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic previous_input;
  logic late;

  // Let the first stage keep its old value once when the input has changed
  // since the last edge, as a metastable flop may resolve either way
  assign late = $anyseq;

  always_ff @(posedge clk) begin
    previous_input <= data_in;
    if (late && (first_stage == previous_input)) begin
      first_stage <= first_stage;
    end else begin
      first_stage <= data_in;
    end
    data_out <= first_stage;
  end

endmodule
