// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic reset_n,
  output logic gated_clock
);

  logic gate_enable;

  // Open the gate during reset so a synchronous reset reaches the gated flops
  assign gate_enable = enable | ~reset_n;

  ICGx1_ASAP7_75t_L gate (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(test_mode),
    .GCLK(gated_clock)
  );

endmodule
