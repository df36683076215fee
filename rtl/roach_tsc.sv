// Roach-TSC top

module roach_tsc (
  input  logic         dac_clk,
  input  logic         dac_rst_n,
  input  logic [191:0] sample_data,
  input  logic         sample_valid,
  output logic [191:0] dac_data,
  input  logic [63:0]  obs_data,
  input  logic         obs_valid,
  input  logic         fab_clk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int LANES = tsc_pkg::LANES;
  localparam int TAPS = tsc_pkg::TAPS;
  localparam int WIDTH = tsc_pkg::SAMPLE_W;

  // Read latency of capture_memory, from the cycle in which its request is
  // presented to the cycle in which its read data holds the word.
  localparam int MEMORY_READ_LATENCY = 3;

  // engine states
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CAPTURE = 2'd1;
  localparam logic [1:0] PASS = 2'd2;

  // resets
  logic                          rst_n;
  logic                          tile_rst_n;
  logic                          fabric_reset;
  logic                          compute_reset;

  // register access
  logic                          access_valid;
  logic                          access_write;
  logic [15:0]                   access_address;
  logic [31:0]                   access_write_data;
  logic                          access_done;
  logic [31:0]                   access_read_data;
  logic                          access_error;

  // fabric half of the crossing
  logic                          transfer_load;
  logic [15:0]                   transfer_address;
  logic                          transfer_write;
  logic                          transfer_raise;
  logic [31:0]                   transfer_write_data;
  logic                          transfer_ready;
  logic                          transfer_answered;
  logic                          transfer_error;
  logic [31:0]                   transfer_read_data;

  // datapath
  logic                          run;
  logic [LANES*WIDTH-1:0]        sample_word;
  logic [LANES*TAPS*WIDTH-1:0]   window;
  logic [LANES*WIDTH-1:0]        tile_sample;

  // tile configuration bus
  logic [15:0]                   cfg_write;
  logic [4:0]                    cfg_address;
  logic [9:0]                    cfg_data;
  logic                          cfg_swap;

  // engine
  logic [1:0]                    engine_state;
  logic                          capture_start;
  logic                          capture_stop;
  logic [7:0]                    cap_a;
  logic [7:0]                    cap_k;
  logic [31:0]                   cap_n0;
  logic                          capture_done;
  logic [31:0]                   capture_first_j;
  logic [3:0]                    first_phase;
  logic [3:0]                    phase_step;
  logic                          reference_done;
  logic                          observation_done;
  logic                          pass_start;
  logic                          pass_stop;
  logic                          pass_done;
  logic [159:0]                  accumulator;
  logic [10:0]                   pass_cycles;
  logic                          update_start;
  logic                          update_done;
  logic [159:0]                  delay;
  logic [159:0]                  new_delay;
  logic [8:0]                    lms_step;
  logic [8:0]                    lms_threshold;

  // capture writes and correlator reads
  logic                          ref_write;
  logic [9:0]                    ref_address;
  logic [63:0]                   ref_data;
  logic                          obs_write;
  logic [9:0]                    obs_address;
  logic [63:0]                   obs_word;
  logic                          correlator_read;
  logic [9:0]                    correlator_read_address;
  logic [63:0]                   ref_read_data;
  logic [63:0]                   obs_read_data;

  // register-file memory window
  logic                          memory_request;
  logic                          memory_write;
  logic [2:0]                    memory_index;
  logic [7:0]                    memory_row;
  logic [63:0]                   memory_write_data;
  logic [63:0]                   memory_read_data;

  // memory pins
  logic [7:0]                    memory_enable;
  logic [7:0]                    memory_write_enable;
  logic [7:0]                    memory_address [8];
  logic [63:0]                   memory_data_in [8];
  logic [63:0]                   memory_data_out [8];
  logic [1:0]                    read_bank [MEMORY_READ_LATENCY];

  // Synchronize the compute reset
  reset_synchronizer compute_reset_synchronizer (
    .clk         (dac_clk),
    .reset_in_n  (dac_rst_n),
    .reset_out_n (rst_n)
  );

  // Delay the tile reset by one stage, so the tiles leave reset at the edge
  // after the sample bank does, just in time for word 0.
  always_ff @(posedge dac_clk) begin
    tile_rst_n <= rst_n;
  end

  // Register file, fabric side
  ahb_slave register_slave (
    .fab_clk             (fab_clk),
    .ahb_hresetn         (ahb_hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .transfer_load       (transfer_load),
    .transfer_address    (transfer_address),
    .transfer_write      (transfer_write),
    .transfer_raise      (transfer_raise),
    .transfer_write_data (transfer_write_data),
    .transfer_ready      (transfer_ready),
    .transfer_answered   (transfer_answered),
    .transfer_error      (transfer_error),
    .transfer_read_data  (transfer_read_data),
    .compute_reset       (compute_reset)
  );

  // Register crossing
  cdc_handshake register_crossing (
    .fab_clk             (fab_clk),
    .ahb_hresetn         (ahb_hresetn),
    .transfer_load       (transfer_load),
    .transfer_address    (transfer_address),
    .transfer_write      (transfer_write),
    .transfer_raise      (transfer_raise),
    .transfer_write_data (transfer_write_data),
    .transfer_ready      (transfer_ready),
    .transfer_answered   (transfer_answered),
    .transfer_error      (transfer_error),
    .transfer_read_data  (transfer_read_data),
    .compute_reset       (compute_reset),
    .dac_clk             (dac_clk),
    .rst_n               (rst_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .access_error        (access_error),
    .fabric_reset        (fabric_reset)
  );

  // Configuration sequencer
  config_sequencer sequencer (
    .clk               (dac_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .fabric_reset      (fabric_reset),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .run               (run),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .cfg_swap          (cfg_swap),
    .engine_state      (engine_state),
    .capture_start     (capture_start),
    .capture_stop      (capture_stop),
    .cap_a             (cap_a),
    .cap_k             (cap_k),
    .cap_n0            (cap_n0),
    .capture_done      (capture_done),
    .capture_first_j   (capture_first_j),
    .reference_done    (reference_done),
    .observation_done  (observation_done),
    .pass_start        (pass_start),
    .pass_stop         (pass_stop),
    .pass_done         (pass_done),
    .accumulator       (accumulator),
    .pass_cycles       (pass_cycles),
    .update_start      (update_start),
    .delay             (delay),
    .lms_step          (lms_step),
    .lms_threshold     (lms_threshold),
    .update_done       (update_done),
    .new_delay         (new_delay),
    .memory_request    (memory_request),
    .memory_write      (memory_write),
    .memory_index      (memory_index),
    .memory_row        (memory_row),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data)
  );

  // Sample register and windows
  sample_distribution distribution (
    .clk          (dac_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .run          (run),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_word  (sample_word),
    .window       (window)
  );

  // Tiles
  genvar t;
  generate
    for (t = 0; t < LANES; t = t + 1) begin : lane
      farrow_tile tile (
        .dac_clk     (dac_clk),
        .rst_n       (tile_rst_n),
        .run         (run),
        .sample_in   (window[t*TAPS*WIDTH +: TAPS*WIDTH]),
        .cfg_write   (cfg_write[t]),
        .cfg_address (cfg_address),
        .cfg_data    (cfg_data),
        .cfg_swap    (cfg_swap),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[t]),
        .sample_out  (tile_sample[t*WIDTH +: WIDTH]),
        .scan_out    (scan_out[t])
      );
    end
  endgenerate

  // The top's own chains are stitched at scan insertion.
  assign scan_out[19:16] = 4'd0;

  // Output register
  output_register dac_output (
    .clk         (dac_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .run         (run),
    .tile_sample (tile_sample),
    .dac_data    (dac_data)
  );

  // Capture unit
  capture_unit capture (
    .clk              (dac_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .start            (capture_start),
    .stop             (capture_stop),
    .cap_a            (cap_a),
    .cap_k            (cap_k),
    .cap_n0           (cap_n0),
    .sample_word      (sample_word),
    .sample_enable    (run),
    .obs_data         (obs_data),
    .obs_valid        (obs_valid),
    .busy             (),
    .done             (capture_done),
    .first_j          (capture_first_j),
    .first_phase      (first_phase),
    .phase_step       (phase_step),
    .reference_done   (reference_done),
    .observation_done (observation_done),
    .ref_write        (ref_write),
    .ref_address      (ref_address),
    .ref_data         (ref_data),
    .obs_write        (obs_write),
    .obs_address      (obs_address),
    .obs_word         (obs_word)
  );

  // Correlator
  correlator correlation (
    .clk           (dac_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (pass_start),
    .stop          (pass_stop),
    .first_phase   (first_phase),
    .phase_step    (phase_step),
    .ref_read_data (ref_read_data),
    .obs_read_data (obs_read_data),
    .read          (correlator_read),
    .read_address  (correlator_read_address),
    .busy          (),
    .done          (pass_done),
    .accumulator   (accumulator),
    .pass_cycles   (pass_cycles)
  );

  // LMS update
  lms_update update (
    .clk         (dac_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (update_start),
    .accumulator (accumulator),
    .delay       (delay),
    .step        (lms_step),
    .threshold   (lms_threshold),
    .done        (update_done),
    .new_delay   (new_delay)
  );

  // Give the memories to their owner, memories 0 to 3 holding the
  // reference set and 4 to 7 the observation set
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      memory_enable[m] = 1'b0;
      memory_write_enable[m] = 1'b0;
      memory_address[m] = memory_row;
      memory_data_in[m] = memory_write_data;
      case (engine_state)
        CAPTURE: begin
          if (m < 4) begin
            memory_enable[m] = ref_write && ref_address[9:8] == 2'(m);
            memory_address[m] = ref_address[7:0];
            memory_data_in[m] = ref_data;
          end else begin
            memory_enable[m] = obs_write && obs_address[9:8] == 2'(m - 4);
            memory_address[m] = obs_address[7:0];
            memory_data_in[m] = obs_word;
          end
          memory_write_enable[m] = 1'b1;
        end
        PASS: begin
          memory_enable[m] = correlator_read && correlator_read_address[9:8] == 2'(m % 4);
          memory_address[m] = correlator_read_address[7:0];
        end
        IDLE: begin
          memory_enable[m] = memory_request && memory_index == 3'(m);
          memory_write_enable[m] = memory_write;
        end
        default: begin
          memory_enable[m] = 1'b0;
        end
      endcase
    end
  end

  // Capture memories
  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : memory
      capture_memory store (
        .clk        (dac_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .enable     (memory_enable[m]),
        .write      (memory_write_enable[m]),
        .address    (memory_address[m]),
        .write_data (memory_data_in[m]),
        .read_data  (memory_data_out[m])
      );
    end
  endgenerate

  // Track the bank of each correlator read until its data returns
  always_ff @(posedge dac_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < MEMORY_READ_LATENCY; s++) begin
        read_bank[s] <= 2'd0;
      end
    end else begin
      read_bank[0] <= correlator_read_address[9:8];
      for (int s = 1; s < MEMORY_READ_LATENCY; s++) begin
        read_bank[s] <= read_bank[s-1];
      end
    end
  end

  // Return read data to the correlator and the register file
  assign ref_read_data = memory_data_out[{1'b0, read_bank[MEMORY_READ_LATENCY-1]}];
  assign obs_read_data = memory_data_out[{1'b1, read_bank[MEMORY_READ_LATENCY-1]}];
  assign memory_read_data = memory_data_out[memory_index];

endmodule
