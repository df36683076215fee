// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;

  // Pass both edges of the reset through two plain flops. The kit's scan
  // flops have no reset pin, so assertion is synchronous too, and the logic
  // behind sees the release two edges after the first stage samples it.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    reset_out_n <= first_stage;
  end

endmodule
