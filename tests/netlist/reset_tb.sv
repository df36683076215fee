// Reset and latency bench

`timescale 1ns/1ps

module reset_tb;

  localparam int LANES = 16;
  localparam int WIDTH = 12;
  localparam int LATENCY_LIMIT = 17;
  localparam int DAC_RESET_DAC_EDGES = 4;
  localparam int DAC_RESET_FAB_EDGES = 3;
  localparam int AHB_RESET_DAC_EDGES = 3;
  localparam int AHB_RESET_FAB_EDGES = 2;

  // Clocks
  logic dac_clk = 0;
  logic fab_clk = 0;

  // Ports
  logic                   dac_rst_n = 0;
  logic                   ahb_hresetn = 0;
  logic [LANES*WIDTH-1:0] sample_data = '0;
  logic                   sample_valid = 0;
  logic [63:0]            obs_data = '0;
  logic                   obs_valid = 0;
  logic                   ahb_hsel = 0;
  logic [15:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 0;
  logic [2:0]             ahb_hsize = 3'b010;
  logic [31:0]            ahb_hwdata = '0;
  logic                   data_phase = 0;
  wire                    ahb_hready;
  wire  [LANES*WIDTH-1:0] dac_data;
  wire  [31:0]            ahb_hrdata;
  wire                    ahb_hreadyout;
  wire                    ahb_hresp;
  wire  [19:0]            scan_out;

  // Bench state
  longint dac_edge = 0;
  longint fab_edge = 0;
  bit     watch_control = 0;
  int     control_samples = 0;
  int     control_unknown = 0;
  int     failures = 0;
  string  check = "xprop";

  // Clock the compute side at 889 ps and the fabric at 4 ns, out of phase
  always #0.4445 dac_clk = ~dac_clk;
  initial begin
    #1.3;
    forever #2.0 fab_clk = ~fab_clk;
  end

  // Single slave, so HREADY follows HREADYOUT in a data phase
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  roach_tsc dut (
    .dac_clk(dac_clk),
    .dac_rst_n(dac_rst_n),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .dac_data(dac_data),
    .obs_data(obs_data),
    .obs_valid(obs_valid),
    .fab_clk(fab_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  always @(posedge dac_clk) dac_edge++;
  always @(posedge fab_clk) fab_edge++;

  // Check the control outputs at both fabric edges
  // A reduction is used because this Icarus version reports a concatenation
  // as unknown under $isunknown even when every bit is known.
  always @(fab_clk) begin
    if (watch_control) begin
      control_samples++;
      if ((ahb_hreadyout ^ ahb_hresp) === 1'bx) begin
        control_unknown++;
        if (control_unknown <= 10) begin
          $display("xprop: FAIL at %0t ps, fabric edge %0d: ahb_hreadyout=%b ahb_hresp=%b",
                   $time, fab_edge, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  function automatic int unknown_bits(logic [LANES*WIDTH-1:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) count++;
    end
    return count;
  endfunction

  // Report the data outputs
  task automatic report_data(string when);
    $display("xprop: %s: dac_data %0d of 192 bits unknown, ahb_hrdata %0d of 32, scan_out %0d of 20",
             when, unknown_bits(dac_data, 192), unknown_bits(192'(ahb_hrdata), 32),
             unknown_bits(192'(scan_out), 20));
  endtask

  // Hold one or both resets low for their minimum length
  task automatic apply_reset(bit compute, bit fabric);
    longint dac_start;
    longint fab_start;
    string name;
    @(posedge fab_clk);
    #0.5;
    if (compute) dac_rst_n = 0;
    if (fabric) ahb_hresetn = 0;
    dac_start = dac_edge;
    fab_start = fab_edge;

    // Release the bus reset on a fabric edge once both counts are met
    if (fabric) begin
      while (fab_edge - fab_start < AHB_RESET_FAB_EDGES || dac_edge - dac_start < AHB_RESET_DAC_EDGES) begin
        @(posedge fab_clk);
      end
      #0.5;
      ahb_hresetn = 1;
    end

    // Release the compute reset between compute edges
    if (compute) begin
      while (fab_edge - fab_start < DAC_RESET_FAB_EDGES || dac_edge - dac_start < DAC_RESET_DAC_EDGES) begin
        @(posedge dac_clk);
      end
      #0.3;
      dac_rst_n = 1;
    end
    if (compute && fabric) name = "both resets";
    else if (compute) name = "dac_rst_n";
    else name = "ahb_hresetn";
    $display("%s: %s held for %0d compute and %0d fabric edges", check, name, dac_edge - dac_start, fab_edge - fab_start);
  endtask

  // Read one register over AHB-Lite
  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(posedge fab_clk);
    #0.5;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    @(posedge fab_clk);
    #0.5;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    data_phase = 1;
    waits = 0;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && waits < 40) begin
      waits++;
      @(posedge fab_clk);
    end
    data = ahb_hrdata;
    error = ahb_hresp;
    #0.5;
    data_phase = 0;
    $display("xprop: read 0x%04h after %0d wait states: hrdata=0x%08h hresp=%b", address, waits, data, error);
    if (waits >= 40) begin
      $display("xprop: FAIL, the read of 0x%04h never ended", address);
      failures++;
    end
  endtask

  // Drive known sample words for a number of compute cycles
  task automatic drive_samples(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge dac_clk);
      #0.3;
      sample_valid = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        sample_data[WIDTH*lane +: WIDTH] = WIDTH'((i * 37 + lane * 101) & 12'h3ff);
      end
    end
    @(posedge dac_clk);
    #0.3;
    sample_valid = 0;
    sample_data = '0;
  endtask

  task automatic check_xprop();
    logic [31:0] data;
    logic error;

    // Both resets from an unknown start
    apply_reset(1, 1);
    watch_control = 1;
    report_data("after reset");
    repeat (8) @(posedge fab_clk);
    read_register(16'h0000, data, error);
    drive_samples(20);
    repeat (14) @(posedge dac_clk);
    report_data("after data");

    // Each reset alone
    apply_reset(1, 0);
    repeat (8) @(posedge fab_clk);
    read_register(16'h0004, data, error);
    apply_reset(0, 1);
    repeat (4) @(posedge fab_clk);
    read_register(16'h0004, data, error);
    report_data("at the end");

    $display("xprop: control outputs ahb_hreadyout and ahb_hresp checked at %0d fabric edges, %0d unknown",
             control_samples, control_unknown);
    if (control_unknown != 0 || failures != 0) $display("xprop: FAIL");
    else $display("xprop: PASS");
  endtask

  task automatic check_latency();
    longint edge_in [LANES];
    longint edge_out [LANES];
    int source [LANES];
    int value_out [LANES];
    int latency [LANES];
    int unknown;
    int extra;
    int common;
    bit identical;

    apply_reset(1, 1);
    repeat (8) @(posedge fab_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      edge_out[lane] = -1;
      source[lane] = -1;
    end
    unknown = 0;
    extra = 0;

    // Send one impulse per lane, one word each, with its own height
    fork
      begin
        for (int word = 0; word < LANES; word++) begin
          @(posedge dac_clk);
          #0.3;
          sample_valid = 1;
          sample_data = '0;
          sample_data[WIDTH*word +: WIDTH] = WIDTH'(64 * (word + 1) + word);
          edge_in[word] = dac_edge + 1;
        end
        @(posedge dac_clk);
        #0.3;
        sample_data = '0;
      end
      begin
        repeat (LANES + 40) begin
          @(posedge dac_clk);
          #0.1;
          for (int lane = 0; lane < LANES; lane++) begin
            logic [WIDTH-1:0] sample;
            sample = dac_data[WIDTH*lane +: WIDTH];
            if ((^sample) === 1'bx) begin
              unknown++;
            end else if (sample != 0) begin
              int word;
              word = int'(sample) / 64 - 1;
              if (word < 0 || word >= LANES || int'(sample) != 64 * (word + 1) + word || edge_out[lane] >= 0) begin
                extra++;
                $display("latency: unexpected 0x%03h on lane %0d from edge %0d", sample, lane, dac_edge);
              end else begin
                edge_out[lane] = dac_edge;
                source[lane] = word;
                value_out[lane] = sample;
              end
            end
          end
        end
      end
    join

    // A lane fed from the previous word's input sample leaves one word later
    common = -1;
    identical = 1;
    $display("latency: lane  input lane  input edge  output edge  cycles");
    for (int lane = 0; lane < LANES; lane++) begin
      if (edge_out[lane] < 0) begin
        $display("latency: %4d  no impulse arrived", lane);
        identical = 0;
        continue;
      end
      latency[lane] = int'(edge_out[lane] - edge_in[source[lane]]) + 1 - (lane < source[lane] ? 1 : 0);
      $display("latency: %4d  %10d  %10d  %11d  %6d", lane, source[lane], edge_in[source[lane]], edge_out[lane], latency[lane]);
      if (common < 0) common = latency[lane];
      if (latency[lane] != common) identical = 0;
    end
    $display("latency: %0d unknown lane samples, %0d unexpected samples", unknown, extra);
    if (!identical) $display("latency: FAIL, the lanes do not share one latency");
    else if (common > LATENCY_LIMIT) $display("latency: FAIL, %0d cycles is over the limit of %0d", common, LATENCY_LIMIT);
    else if (unknown != 0 || extra != 0) $display("latency: FAIL, unknown or unexpected output samples");
    else $display("latency: PASS, %0d cycles on every lane", common);
  endtask

  initial begin
    void'($value$plusargs("check=%s", check));
    $display("%s: simulation started", check);
    if (check == "xprop") check_xprop();
    else if (check == "latency") check_latency();
    else $display("%s: FAIL, unknown check", check);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $display("%s: FAIL, time-out at %0t ps", check, $time);
    $finish;
  end

endmodule
