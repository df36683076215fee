// Capture memory

module capture_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // A request presented in cycle t is registered at the pins at the end of
  // t, the macro reads at the end of t + 1, and read_data holds the word in
  // cycle t + 3. The correlator's READ_LATENCY is this count.

  // pin registers
  logic        pin_enable;
  logic        pin_write;
  logic [7:0]  pin_address;
  logic [63:0] pin_data;
  logic        macro_read;
  logic [63:0] macro_data;

  logic address_clock;
  logic data_clock;
  logic read_clock;

  // Register the control at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      pin_enable <= enable;
      pin_write <= enable && write;
      macro_read <= pin_enable && !pin_write;
    end
  end

  // Register the address and write data at the pins
  clock_gate address_gate (
    .clk         (clk),
    .enable      (enable),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (!rst_n) begin
      pin_address <= '0;
    end else begin
      pin_address <= address;
    end
  end

  clock_gate data_gate (
    .clk         (clk),
    .enable      (enable && write),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else begin
      pin_data <= write_data;
    end
  end

  // Macro
  fakeram_256x64 macro (
    .rd_out  (macro_data),
    .addr_in (pin_address),
    .we_in   (pin_write),
    .wd_in   (pin_data),
    .clk     (clk),
    .ce_in   (pin_enable)
  );

  // Register the read word at the pins
  clock_gate read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_mode   (test_mode),
    .reset_n     (rst_n),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
