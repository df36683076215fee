// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 1;
`endif
  localparam int DEPTH = 16384;
  localparam int MARGIN = 64;

  logic              clock = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  bit                parity [CHAINS];
  bit                history [CHAINS][DEPTH];
  longint unsigned   state [CHAINS];
  int                compared [CHAINS];
  int                errors [CHAINS];
  int                first_error [CHAINS];

  // Both clocks at 100 MHz, in phase
  always #5 clock = ~clock;

`ifdef TOP_LEVEL
  roach_tsc dut (
    .dac_clk(clock),
    .dac_rst_n(1'b1),
    .sample_data(192'd0),
    .sample_valid(1'b0),
    .dac_data(),
    .obs_data(64'd0),
    .obs_valid(1'b0),
    .fab_clk(clock),
    .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  farrow_tile dut (
    .dac_clk(clock),
    .rst_n(1'b1),
    .run(1'b0),
    .sample_in('0),
    .cfg_write(1'b0),
    .cfg_address(5'd0),
    .cfg_data(10'd0),
    .cfg_swap(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in[0]),
    .sample_out(),
    .scan_out(scan_out[0])
  );
`endif

  // Step one chain's pattern generator
  function automatic bit next_bit(int chain);
    longint unsigned x;
    x = state[chain];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    state[chain] = x;
    return x[0];
  endfunction

  // Read the traced length and parity of every chain
  task automatic read_chains(output int longest);
    string path;
    int file;
    int index;
    int chain_length;
    int chain_parity;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) length[i] = -1;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains= file given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open %s", path);
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "scan: chain %0d out of range", index);
      length[index] = chain_length;
      parity[index] = chain_parity[0];
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(file);
  endtask

  initial begin
    int longest;
    int pattern;
    int cycles;
    int failed;
    read_chains(longest);

    // Pattern longer than the longest chain
    pattern = longest + MARGIN;
    cycles = longest + pattern;
    if (cycles > DEPTH) $fatal(1, "scan: %0d cycles exceed the bench depth %0d", cycles, DEPTH);
    $display("scan: %0d chains, longest %0d flops, pattern %0d bits, %0d shift cycles", CHAINS, longest, pattern, cycles);
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 64'h9e3779b97f4a7c15 * longint'(i + 1);
      compared[i] = 0;
      errors[i] = 0;
      first_error[i] = -1;
    end

    // Shift and compare every bit that leaves a chain
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        history[i][cycle] = (cycle < pattern) ? next_bit(i) : 1'b0;
        scan_in[i] = history[i][cycle];
      end
      @(posedge clock);
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        int position;
        position = cycle - length[i] + 1;
        if (length[i] > 0 && position >= 0 && position < pattern) begin
          compared[i]++;
          if (scan_out[i] !== (history[i][position] ^ parity[i])) begin
            errors[i]++;
            if (first_error[i] < 0) first_error[i] = position;
          end
        end
      end
      if (cycle % 1000 == 999) $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Report every chain
    failed = 0;
    $display("scan: chain  length  parity  compared  errors  first error");
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) begin
        $display("scan: %5d  %6s  %6s  %8d  %6s  not traced, so not compared", i, "-", "-", 0, "-");
        failed++;
      end else begin
        $display("scan: %5d  %6d  %6d  %8d  %6d  %0d", i, length[i], parity[i], compared[i], errors[i], first_error[i]);
        if (errors[i] != 0 || compared[i] != pattern) failed++;
      end
    end
    if (failed != 0) $display("scan: FAIL, %0d of %0d chains", failed, CHAINS);
    else $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
