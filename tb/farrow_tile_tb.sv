// Farrow tile testbench

`timescale 1ns / 1ps

module farrow_tile_tb;

  import tsc_pkg::*;

  localparam int DEPTH = 8192;
  localparam int WATCHDOG_CYCLES = 10000;
  localparam int REPORT_LIMIT = 10;
  localparam logic [31:0] HEADER_TAG = 32'h54494C45;

  // Ports
  logic dac_clk;
  logic rst_n;
  logic run;
  logic [12*TAPS-1:0] sample_in;
  logic cfg_write;
  logic [4:0] cfg_address;
  logic [9:0] cfg_data;
  logic cfg_swap;
  logic scan_en;
  logic test_mode;
  logic scan_in;
  logic [11:0] sample_out;
  logic scan_out;

  farrow_tile dut (
    .dac_clk(dac_clk),
    .rst_n(rst_n),
    .run(run),
    .sample_in(sample_in),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .cfg_swap(cfg_swap),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .sample_out(sample_out),
    .scan_out(scan_out)
  );

  // Clock
  real period_ns;
  int period_ps;
  int high_ps;

  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    dac_clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      dac_clk = 1'b1;
      #(high_ps / 1000.0);
      dac_clk = 1'b0;
    end
  end

  // Watchdog
  int edges = 0;

  always @(posedge dac_clk) begin
    edges <= edges + 1;
    if (edges >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d cycles", edges);
      $finish;
    end
  end

  // Vectors
  logic [127:0] vectors [DEPTH];
  string test_name;
  string vector_path;
  int cycle_count;
  int mismatches = 0;
  int checked = 0;

  task automatic apply(input logic [127:0] vector);
    rst_n = vector[16];
    run = vector[17];
    cfg_write = vector[18];
    cfg_swap = vector[19];
    cfg_address = vector[28:24];
    cfg_data = vector[41:32];
    sample_in = vector[48 +: 12*TAPS];
  endtask

  task automatic check(input int cycle, input logic [127:0] vector);
    if (vector[12]) begin
      checked++;
      if (sample_out !== vector[11:0]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("mismatch at cycle %0d: sample_out %0d, expected %0d (inputs rst_n %b run %b write %b address %0d data %0d swap %b)",
                   cycle, $signed(sample_out), $signed(vector[11:0]), vector[16], vector[17], vector[18],
                   vector[28:24], $signed(vector[41:32]), vector[19]);
      end
    end
  endtask

  // Latency of the centre-tap pulse in the latency run
  int pulse_cycle = -1;
  int response_cycle = -1;

  task automatic measure(input int cycle, input logic [127:0] vector);
    if (pulse_cycle < 0 && vector[16] && vector[17] && vector[48 + 12*CENTRE +: 12] != 12'd0)
      pulse_cycle = cycle;
    if (pulse_cycle >= 0 && response_cycle < 0 && sample_out != 12'd0)
      response_cycle = cycle;
  endtask

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    vector_path = $sformatf("tests/cases/tile/%s.hex", test_name);
    for (int i = 0; i < DEPTH; i++)
      vectors[i] = '0;
    $readmemh(vector_path, vectors);

    // Check the header
    if (vectors[0][127:96] !== HEADER_TAG) begin
      $display("BENCH FAIL: no vectors in %s", vector_path);
      $finish;
    end
    if (vectors[0][19:16] != 4'(TAPS)) begin
      $display("BENCH FAIL: %s was generated for TAPS %0d, the package has %0d", vector_path,
               vectors[0][19:16], TAPS);
      $finish;
    end
    cycle_count = int'(vectors[0][15:0]);
    $display("farrow_tile_tb: test %s, TAPS %0d, %0d cycles, period %0.3f ns", test_name, TAPS,
             cycle_count, period_ns);

    // Drive each cycle before its edge and check after it
    apply(vectors[1]);
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      @(negedge dac_clk);
      check(cycle, vectors[cycle + 1]);
      measure(cycle, vectors[cycle + 1]);
      if (cycle + 1 < cycle_count)
        apply(vectors[cycle + 2]);
      if (cycle % 500 == 499)
        $display("cycle %0d of %0d, %0d mismatches", cycle + 1, cycle_count, mismatches);
    end

    // Report
    $display("checked %0d outputs, %0d mismatches", checked, mismatches);
    if (test_name == "latency") begin
      if (pulse_cycle < 0 || response_cycle < 0) begin
        $display("BENCH FAIL: the latency pulse never came out");
        $finish;
      end
      $display("latency %0d cycles", response_cycle - pulse_cycle + 1);
      if (response_cycle - pulse_cycle + 1 != 10) begin
        $display("BENCH FAIL: latency is %0d cycles, not 10", response_cycle - pulse_cycle + 1);
        $finish;
      end
    end
    if (checked == 0)
      $display("BENCH FAIL: nothing was checked");
    else if (mismatches != 0)
      $display("BENCH FAIL: %0d mismatches in test %s", mismatches, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
