// Roach-TSC top testbench

`timescale 1ns/1ps

module roach_tsc_tb;

  import tsc_pkg::*;

  localparam int WORD_BITS = LANES * SAMPLE_W;
  localparam int STREAM_MAX = 1024;
  localparam int TABLE_SIZE = 16384;
  localparam int FAB_PERIOD_PS = 4000;
  localparam int FAB_START_PS = 1313;
  localparam int DAC_START_PS = 257;
  localparam int PIPE = 12;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] CMD = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] CAP_A = 16'h0010;
  localparam logic [15:0] CAP_K = 16'h0014;
  localparam logic [15:0] CAP_N0 = 16'h0018;
  localparam logic [15:0] CAP_FIRST_J = 16'h001C;
  localparam logic [15:0] LMS_STEP = 16'h0020;
  localparam logic [15:0] LMS_THRESH = 16'h0024;
  localparam logic [15:0] PASS_CYCLES = 16'h0028;
  localparam logic [15:0] ITERATIONS = 16'h002C;
  localparam logic [31:0] ID_VALUE = 32'h5453_0100 + TAPS;

  // Commands
  localparam logic [31:0] CAPTURE = 32'h01;
  localparam logic [31:0] PASS = 32'h02;
  localparam logic [31:0] UPDATE = 32'h04;
  localparam logic [31:0] SWAP = 32'h08;
  localparam logic [31:0] STOP = 32'h10;

  // Transfer results
  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int ABANDONED = 3;
  localparam int PROBE = 4;

  // Expected output sources
  localparam int SOURCE_IDENTITY = 0;
  localparam int SOURCE_FIRST = 1;
  localparam int SOURCE_SECOND = 2;
  localparam int SOURCE_UNKNOWN = 3;
  localparam int SOURCE_NONE = 4;

  // Reset kinds
  localparam int RESET_DAC = 0;
  localparam int RESET_AHB = 1;
  localparam int RESET_BOTH = 2;

  function automatic logic [15:0] delay_address(int k);
    return 16'h0040 + 16'(4 * k);
  endfunction

  function automatic logic [15:0] acc_address(int k);
    return 16'h0080 + 16'(4 * k);
  endfunction

  function automatic logic [15:0] coef_address(int tile, int a);
    return 16'h1000 + 16'(128 * tile) + 16'(4 * a);
  endfunction

  function automatic logic [15:0] coef_all_address(int a);
    return 16'h1800 + 16'(4 * a);
  endfunction

  function automatic logic [15:0] memory_address(int m, int row, bit high);
    return 16'h8000 + 16'(16'h800 * m) + 16'(8 * row) + (high ? 16'd4 : 16'd0);
  endfunction

  // Ports
  logic                 dac_clk = 0;
  logic                 dac_rst_n = 0;
  logic [WORD_BITS-1:0] sample_data = 0;
  logic                 sample_valid = 0;
  logic [WORD_BITS-1:0] dac_data;
  logic [63:0]          obs_data;
  logic                 obs_valid;
  logic                 fab_clk = 0;
  logic                 ahb_hresetn = 0;
  logic                 ahb_hsel;
  logic [15:0]          ahb_haddr;
  logic [1:0]           ahb_htrans;
  logic                 ahb_hwrite;
  logic [2:0]           ahb_hsize;
  logic [31:0]          ahb_hwdata;
  logic                 ahb_hready;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic                 scan_en = 0;
  logic                 test_mode = 0;
  logic [19:0]          scan_in = 0;
  logic [19:0]          scan_out;

  roach_tsc dut (
    .dac_clk       (dac_clk),
    .dac_rst_n     (dac_rst_n),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .dac_data      (dac_data),
    .obs_data      (obs_data),
    .obs_valid     (obs_valid),
    .fab_clk       (fab_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  ahb_master ahb (
    .fab_clk   (fab_clk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  adc_model adc (
    .dac_clk   (dac_clk),
    .dac_rst_n (dac_rst_n),
    .dac_data  (dac_data),
    .obs_data  (obs_data),
    .obs_valid (obs_valid)
  );

  // Run control
  string  test_name;
  int     seed = 1;
  int     errors = 0;
  int     dac_period_ps = 889;
  longint watchdog_ns = 200000;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // Report a failed check
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("%0t ERROR: %s", $realtime, text);
    if (errors == 40) $display("%0t further errors are counted only", $realtime);
  endfunction

  function automatic void note(string text);
    $display("%0t [%s] %s", $realtime, test_name, text);
  endfunction

  // Draw from the bench's own generator
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Clocks
  initial begin
    real period_ns;
    int high_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) dac_period_ps = int'(period_ns * 1000.0);
    high_ps = dac_period_ps / 2;
    #(DAC_START_PS / 1000.0);
    forever begin
      dac_clk = 1;
      #(high_ps / 1000.0);
      dac_clk = 0;
      #((dac_period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    #(FAB_START_PS / 1000.0);
    forever begin
      fab_clk = 1;
      #(FAB_PERIOD_PS / 2000.0);
      fab_clk = 0;
      #(FAB_PERIOD_PS / 2000.0);
    end
  end

  // Edge arithmetic in picoseconds
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic longint dac_edges_until(longint t);
    if (t < DAC_START_PS) return 0;
    return (t - DAC_START_PS) / dac_period_ps + 1;
  endfunction

  function automatic longint dac_edge_time(longint x);
    return DAC_START_PS + (x - 1) * dac_period_ps;
  endfunction

  function automatic longint next_fab_edge(longint t);
    if (t < FAB_START_PS) return FAB_START_PS;
    return FAB_START_PS + ((t - FAB_START_PS) / FAB_PERIOD_PS + 1) * FAB_PERIOD_PS;
  endfunction

  function automatic bit near_edge(longint t);
    longint dac_phase;
    longint fab_phase;
    dac_phase = (t - DAC_START_PS) % dac_period_ps;
    if (dac_phase < 0) dac_phase += dac_period_ps;
    fab_phase = (t - FAB_START_PS) % FAB_PERIOD_PS;
    if (fab_phase < 0) fab_phase += FAB_PERIOD_PS;
    return dac_phase < 60 || dac_phase > dac_period_ps - 60 || fab_phase < 60 || fab_phase > FAB_PERIOD_PS - 60;
  endfunction

  // Move a time off every clock edge
  function automatic longint clear_of_edges(longint t);
    while (near_edge(t)) t += 20;
    return t;
  endfunction

  task automatic wait_until_ps(longint t);
    longint now;
    now = now_ps();
    if (t > now) #((t - now) / 1000.0);
  endtask

  task automatic dac_cycles(int count);
    repeat (count) @(posedge dac_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // Compute reset bookkeeping, with values sampled before each edge
  longint dac_edge = 0;
  logic   reset_sampled [4];
  longint edge_reset_start = -1;
  longint edge_reset_end = -1;
  longint reset_end_ps = -1;
  longint last_rise_ps = 0;
  longint last_fall_ps = 0;
  int     compute_resets = 0;

  function automatic void track_reset();
    dac_edge++;
    reset_sampled[3] = reset_sampled[2];
    reset_sampled[2] = reset_sampled[1];
    reset_sampled[1] = reset_sampled[0];
    reset_sampled[0] = dac_rst_n;
    if (!reset_sampled[0] && reset_sampled[1]) edge_reset_start = dac_edge;
    if (reset_sampled[0] && !reset_sampled[1]) begin
      edge_reset_end = dac_edge;
      reset_end_ps = now_ps();
      compute_resets++;
    end
  endfunction

  initial begin
    for (int i = 0; i < 4; i++) reset_sampled[i] = 1;
  end

  // Input streams
  logic [195:0] stream_file [STREAM_MAX];
  int           stream_words = 0;
  bit           stream_from_file = 0;

  task automatic load_stream(string name);
    for (int m = 0; m < STREAM_MAX; m++) stream_file[m] = {4'hf, 192'h0};
    $readmemh({"tests/cases/top/stream_", name, ".hex"}, stream_file);
    stream_words = 0;
    while (stream_words < STREAM_MAX && stream_file[stream_words][195:192] != 4'hf) stream_words++;
    if (stream_words == 0) fail({"stream ", name, " not loaded"});
    stream_from_file = 1;
    note($sformatf("stream %s, %0d words", name, stream_words));
  endtask

  // Word number registered at edge x of the current epoch
  function automatic longint word_at_edge(longint x);
    if (edge_reset_end < 0) return -1;
    return x - (edge_reset_end + 2);
  endfunction

  // Drive each word for the next edge
  function automatic void drive_sample();
    longint word;
    logic [195:0] entry;
    word = word_at_edge(dac_edge + 1);
    if (stream_from_file && dac_rst_n && reset_sampled[0] && word >= 0) begin
      entry = stream_file[word % stream_words];
      sample_data <= entry[191:0];
      sample_valid <= entry[192];
    end else begin
      sample_data <= {random32(), random32(), random32(), random32(), random32(), random32()};
      sample_valid <= random32() & 1;
    end
  endfunction

  // Expected output tables
  logic [191:0] expected_first [STREAM_MAX];
  logic [191:0] expected_second [STREAM_MAX];

  task automatic load_expected(int slot, string name);
    if (slot == 0) $readmemh({"tests/cases/top/output_", name, ".hex"}, expected_first);
    else $readmemh({"tests/cases/top/output_", name, ".hex"}, expected_second);
  endtask

  // Configuration sets
  logic [9:0] configuration [LANES * 32];

  task automatic load_configuration(string name);
    $readmemh({"tests/cases/top/config_", name, ".hex"}, configuration);
  endtask

  // Calibration tables
  logic [15:0] reference_table [TABLE_SIZE];
  logic [15:0] observation_table [TABLE_SIZE];
  logic [15:0] skew_table [LANES];
  bit          observation_table_loaded = 0;

  task automatic load_calibration(string stream, string observation, string skew);
    $readmemh({"tests/cases/top/reference_", stream, ".hex"}, reference_table);
    $readmemh({"tests/cases/top/observation_", observation, ".hex"}, observation_table);
    $readmemh({"tests/cases/top/skew_", skew, ".hex"}, skew_table);
    observation_table_loaded = 1;
    for (int k = 0; k < LANES; k++) adc.skew[k] = int'($signed(skew_table[k]));
  endtask

  // Output checker state
  typedef struct {
    bit           known;
    logic [191:0] current;
    logic [191:0] following;
    int           generation;
    longint       word;
    longint       edge_taken;
  } entry_t;

  entry_t       pipe [PIPE];
  logic [191:0] last_taken = 0;
  logic [191:0] output_before = 0;
  logic [191:0] presented_data = 0;
  logic         presented_valid = 0;
  bit           presented_known = 0;
  int           source_current = SOURCE_UNKNOWN;
  int           source_next = SOURCE_NONE;
  int           generation = 0;
  bit           continuous = 0;
  bit           infer_run = 0;
  bit           freeze_allowed = 0;
  longint       frozen_edges = 0;
  longint       swap_word = -1;
  longint       swap_edge = -1;
  longint       outputs_checked = 0;
  longint       output_errors = 0;
  int           match_run = 0;
  longint       match_word = -1;
  longint       match_edge = -1;

  // Latency search
  bit           measure_latency = 0;
  logic [191:0] latency_ring [64];
  longint       latency_ring_edge [64];
  longint       latency_hits [LANES][16];
  longint       latency_misses [LANES][16];

  // Throughput window
  bit           count_throughput = 0;
  longint       throughput_cycles = 0;
  longint       throughput_words = 0;

  function automatic logic [191:0] identity_output(logic [191:0] word, logic [191:0] previous);
    logic [191:0] result;
    for (int k = 0; k < LANES; k++) begin
      if (k >= CENTRE) result[12*k +: 12] = word[12*(k - CENTRE) +: 12];
      else result[12*k +: 12] = previous[12*(LANES + k - CENTRE) +: 12];
    end
    return result;
  endfunction

  function automatic bit source_output(int source, logic [191:0] word, logic [191:0] previous,
                                       longint m, output logic [191:0] result);
    result = 0;
    if (source == SOURCE_IDENTITY) begin
      result = identity_output(word, previous);
      return 1;
    end
    if (source == SOURCE_FIRST || source == SOURCE_SECOND) begin
      if (!continuous || m < 1) begin
        fail("bench: a model table needs a continuous stream from reset");
        return 0;
      end
      result = (source == SOURCE_FIRST) ? expected_first[m % stream_words] : expected_second[m % stream_words];
      return 1;
    end
    return 0;
  endfunction

  function automatic string lane_report(logic [191:0] got, logic [191:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int k = 0; k < LANES; k++) begin
      if (got[12*k +: 12] !== expected[12*k +: 12] && shown < 4) begin
        text = {text, $sformatf(" lane %0d got %0d expected %0d;", k,
                $signed(got[12*k +: 12]), $signed(expected[12*k +: 12]))};
        shown++;
      end
    end
    return text;
  endfunction

  // Check dac_data against the model of the pipeline, one edge behind
  function automatic void check_output();
    longint y;
    logic [191:0] observed;
    logic [191:0] taken;
    logic [191:0] current;
    logic [191:0] following;
    bit has_current;
    bit has_following;
    bit effect;
    bit run;
    entry_t candidate [PIPE];
    entry_t head;
    logic [191:0] wanted;
    bit compare;

    y = dac_edge - 1;
    observed = dac_data;
    effect = !reset_sampled[3];

    if (effect) begin
      // Reset reaches the flops
      for (int i = 0; i < PIPE; i++) begin
        pipe[i].known = 1;
        pipe[i].current = 0;
        pipe[i].following = 0;
        pipe[i].generation = generation;
        pipe[i].word = -1;
        pipe[i].edge_taken = y;
      end
      last_taken = 0;
      source_current = SOURCE_IDENTITY;
      source_next = SOURCE_NONE;
      match_run = 0;
      continuous = 1;
      if (y > edge_reset_start + 2 && observed !== 192'h0) begin
        fail($sformatf("dac_data not 0 after edge %0d of the compute reset:%s", y - edge_reset_start,
                       lane_report(observed, 0)));
      end
    end else if (presented_known) begin
      // Model the word taken at edge y
      taken = presented_valid ? presented_data : 192'h0;
      has_current = source_output(source_current, taken, last_taken, word_at_edge(y), current);
      has_following = source_output(source_next, taken, last_taken, word_at_edge(y), following);
      for (int i = PIPE - 1; i > 0; i--) candidate[i] = pipe[i - 1];
      candidate[0].known = has_current || has_following;
      candidate[0].current = has_current ? current : following;
      candidate[0].following = has_following ? following : current;
      candidate[0].generation = generation;
      candidate[0].word = word_at_edge(y);
      candidate[0].edge_taken = y;
      head = candidate[PIPE - 1];
      wanted = (head.generation < generation) ? head.following : head.current;

      // Decide whether the datapath ran at edge y
      run = 1;
      if (infer_run && observed === output_before) begin
        if (!(head.known && (observed === wanted
              || (head.generation == generation && source_next != SOURCE_NONE && observed === head.following)))) begin
          run = 0;
        end
      end
      if (!run) begin
        frozen_edges++;
        continuous = 0;
        if (!freeze_allowed) fail($sformatf("dac_data held at edge %0d without CTRL.run low", y));
      end else begin
        for (int i = 0; i < PIPE; i++) pipe[i] = candidate[i];
        last_taken = taken;
        compare = head.known && source_current != SOURCE_UNKNOWN;
        if (source_current == SOURCE_UNKNOWN && source_next != SOURCE_NONE) begin
          // Take the new set after four words in a row match it
          if (head.known && head.generation == generation && observed === head.following) begin
            if (match_run == 0) begin
              match_word = head.word;
              match_edge = head.edge_taken;
            end
            match_run++;
          end else begin
            match_run = 0;
          end
          if (match_run == 4) begin
            generation++;
            source_current = source_next;
            source_next = SOURCE_NONE;
            swap_word = match_word;
            swap_edge = match_edge;
            match_run = 0;
            note($sformatf("new set from output word %0d (taken at edge %0d)", match_word, match_edge));
          end
        end else if (compare) begin
          if (head.generation == generation && source_next != SOURCE_NONE
              && observed !== head.current && observed === head.following) begin
            generation++;
            source_current = source_next;
            source_next = SOURCE_NONE;
            swap_word = head.word;
            swap_edge = head.edge_taken;
            note($sformatf("new set from output word %0d (taken at edge %0d)", head.word, head.edge_taken));
          end else if (observed !== wanted) begin
            output_errors++;
            fail($sformatf("dac_data after edge %0d, word %0d:%s", y, head.word, lane_report(observed, wanted)));
          end else begin
            outputs_checked++;
            if (count_throughput && head.word >= 0) throughput_words++;
          end
        end
        if (count_throughput) throughput_cycles++;

        // Record the word for the latency search
        latency_ring[y % 64] = candidate[0].current;
        latency_ring_edge[y % 64] = candidate[0].known ? y : -1;
      end
    end

    // Search the latency lane by lane
    if (measure_latency && !effect) begin
      for (int l = 9; l <= 15; l++) begin
        longint x;
        x = y + 1 - l;
        if (x >= 0 && latency_ring_edge[x % 64] == x) begin
          for (int k = 0; k < LANES; k++) begin
            if (observed[12*k +: 12] === latency_ring[x % 64][12*k +: 12]) latency_hits[k][l]++;
            else latency_misses[k][l]++;
          end
        end
      end
    end

    output_before = observed;
    presented_data = sample_data;
    presented_valid = sample_valid;
    presented_known = 1;
  endfunction

  // Step the bench at each compute edge
  always @(posedge dac_clk) begin
    track_reset();
    check_output();
    drive_sample();
  end

  // Report the latency of every lane
  task automatic report_latency(output int latency);
    int lanes_at [16];
    latency = -1;
    for (int l = 0; l < 16; l++) lanes_at[l] = 0;
    for (int k = 0; k < LANES; k++) begin
      int found;
      found = -1;
      for (int l = 9; l <= 15; l++) begin
        if (latency_hits[k][l] > 100 && latency_misses[k][l] == 0) found = l;
      end
      if (found < 0) fail($sformatf("lane %0d has no consistent latency", k));
      else lanes_at[found]++;
      note($sformatf("lane %0d latency %0d cycles", k, found));
    end
    for (int l = 9; l <= 15; l++) begin
      if (lanes_at[l] == LANES) latency = l;
    end
    if (latency != 12) fail($sformatf("lanes do not all have latency 12 (common latency %0d)", latency));
  endtask

  task automatic clear_latency();
    for (int k = 0; k < LANES; k++) begin
      for (int l = 0; l < 16; l++) begin
        latency_hits[k][l] = 0;
        latency_misses[k][l] = 0;
      end
    end
    for (int i = 0; i < 64; i++) latency_ring_edge[i] = -1;
  endtask

  // Register operations, served by one process so that each check is compiled once
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          expected;
    bit          check_data;
    logic [31:0] expected_data;
    bit          pipelined;
    string       what;
    int          ticket;
  } operation_t;

  operation_t  operation_queue [$];
  int          operations_submitted = 0;
  int          operations_started = 0;
  int          operations_done = 0;
  int          operation_code [int];
  logic [31:0] operation_data [int];
  longint      operation_taken_ps [int];
  longint      operation_ended_ps [int];

  function automatic string code_name(int code);
    case (code)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABANDONED: return "no response";
      PROBE: return "probe";
      default: return "pending";
    endcase
  endfunction

  // Queue an operation and return its ticket
  function automatic int submit(bit write, logic [15:0] address, logic [31:0] data, int expected,
                                string what, bit pipelined = 0, logic [2:0] size = 3'b010,
                                bit check_data = 0, logic [31:0] expected_data = 0);
    operation_t operation;
    operations_submitted++;
    operation.write = write;
    operation.address = address;
    operation.data = data;
    operation.size = size;
    operation.expected = expected;
    operation.check_data = check_data;
    operation.expected_data = expected_data;
    operation.pipelined = pipelined;
    operation.what = what;
    operation.ticket = operations_submitted;
    operation_queue.push_back(operation);
    return operations_submitted;
  endfunction

  task automatic wait_ticket(int ticket);
    wait (operations_done >= ticket);
  endtask

  // Serve queued operations, back to back where asked
  always begin
    operation_t batch [$];
    int ids [$];
    wait (operations_submitted > operations_started);
    batch = {};
    ids = {};
    while (operation_queue.size() != 0) begin
      operation_t operation;
      operation = operation_queue.pop_front();
      batch.push_back(operation);
      ids.push_back(ahb.issue(operation.write, operation.address, operation.data, operation.size, 2'b10, 1,
                              operation.pipelined));
      operations_started++;
    end
    foreach (batch[i]) begin
      int code;
      logic [31:0] data;
      ahb.wait_done(ids[i]);
      code = ahb.result_code[ids[i]];
      data = ahb.result_data[ids[i]];
      operation_code[batch[i].ticket] = code;
      operation_data[batch[i].ticket] = data;
      operation_taken_ps[batch[i].ticket] = ahb.result_taken_time.exists(ids[i])
                                            ? longint'(ahb.result_taken_time[ids[i]] * 1000.0) : -1;
      operation_ended_ps[batch[i].ticket] = longint'(ahb.result_done_time[ids[i]] * 1000.0);
      if (batch[i].expected != 0 && code != batch[i].expected) begin
        fail($sformatf("%s: %s of 0x%04h ended with %s, expected %s", batch[i].what,
                       batch[i].write ? "write" : "read", batch[i].address, code_name(code),
                       code_name(batch[i].expected)));
      end else if (batch[i].check_data && code == OKAY && data !== batch[i].expected_data) begin
        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", batch[i].what, batch[i].address,
                       data, batch[i].expected_data));
      end
      operations_done = batch[i].ticket;
    end
  end

  task automatic operate(bit write, logic [15:0] address, logic [31:0] data, int expected, string what,
                         output int code, output logic [31:0] read_data, input logic [2:0] size = 3'b010,
                         input bit check_data = 0, input logic [31:0] expected_data = 0);
    int ticket;
    ticket = submit(write, address, data, expected, what, 0, size, check_data, expected_data);
    wait (operations_done >= ticket);
    code = operation_code[ticket];
    read_data = operation_data[ticket];
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output int code,
                        output logic [31:0] read_data, input logic [2:0] size = 3'b010);
    operate(write, address, data, 0, "", code, read_data, size);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, string what = "register write");
    int code;
    logic [31:0] unused;
    operate(1, address, data, OKAY, what, code, unused);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int code;
    operate(0, address, 0, OKAY, "register read", code, data);
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, string what);
    int code;
    logic [31:0] unused;
    operate(0, address, 0, OKAY, what, code, unused, 3'b010, 1, expected);
  endtask

  task automatic expect_code(bit write, logic [15:0] address, logic [31:0] data, int expected, string what,
                             input logic [2:0] size = 3'b010);
    int code;
    logic [31:0] unused;
    operate(write, address, data, expected, what, code, unused, size);
  endtask

  // Queue a transfer back to back with the previous one
  function automatic void expect_soon(bit write, logic [15:0] address, logic [31:0] data, int expected, string what,
                                      logic [2:0] size = 3'b010);
    void'(submit(write, address, data, expected, what, 1, size));
  endfunction

  // Issue many transfers back to back
  task automatic write_burst(logic [15:0] addresses [$], logic [31:0] values [$], string what);
    int last;
    last = 0;
    foreach (addresses[i]) last = submit(1, addresses[i], values[i], OKAY, what, 1);
    wait (operations_done >= last);
  endtask

  task automatic read_burst(logic [15:0] addresses [$], output logic [31:0] values [$], input string what);
    int tickets [$];
    foreach (addresses[i]) tickets.push_back(submit(0, addresses[i], 0, OKAY, what, 1));
    if (tickets.size() != 0) wait (operations_done >= tickets[tickets.size() - 1]);
    values = {};
    foreach (tickets[i]) values.push_back(operation_data[tickets[i]]);
  endtask

  // Poll STATUS until the engine is idle
  task automatic wait_engine_idle(int limit_us, string what, output logic [31:0] status);
    longint deadline;
    deadline = now_ps() + longint'(limit_us) * 1000000;
    forever begin
      read_register(STATUS, status);
      if (status[1:0] == 2'd0) break;
      if (now_ps() > deadline) begin
        fail($sformatf("%s: engine still busy (STATUS 0x%08h)", what, status));
        break;
      end
      fab_cycles(16);
    end
  endtask

  // Reset pulses at their minimum length
  task automatic pulse_dac_reset(longint fall_ps);
    longint fall;
    longint rise;
    longint first_fab;
    fall = clear_of_edges(fall_ps);
    wait_until_ps(fall);
    dac_rst_n = 0;
    last_fall_ps = fall;
    first_fab = next_fab_edge(fall);
    rise = clear_of_edges(first_fab + 2 * FAB_PERIOD_PS + 150);
    if (dac_edges_until(rise) - dac_edges_until(fall) < 4) rise = clear_of_edges(dac_edge_time(dac_edges_until(fall) + 4) + 100);
    wait_until_ps(rise);
    dac_rst_n = 1;
    last_rise_ps = now_ps();
  endtask

  task automatic pulse_ahb_reset(longint fall_ps);
    longint fall;
    longint rise;
    longint first_fab;
    fall = clear_of_edges(fall_ps);
    wait_until_ps(fall);
    ahb_hresetn = 0;
    first_fab = next_fab_edge(fall);
    rise = clear_of_edges(first_fab + FAB_PERIOD_PS + 150);
    if (dac_edges_until(rise) - dac_edges_until(fall) < 3) rise = clear_of_edges(dac_edge_time(dac_edges_until(fall) + 3) + 100);
    wait_until_ps(rise);
    ahb_hresetn = 1;
  endtask

  task automatic pulse_reset(int kind, longint fall_ps);
    if (kind == RESET_DAC) begin
      pulse_dac_reset(fall_ps);
    end else if (kind == RESET_AHB) begin
      pulse_ahb_reset(fall_ps);
    end else begin
      fork
        pulse_dac_reset(fall_ps);
        pulse_ahb_reset(fall_ps);
      join
    end
  endtask

  // Bring the block up from power-on
  task automatic power_on();
    longint rise;
    dac_rst_n = 0;
    ahb_hresetn = 0;
    fab_cycles(6);
    rise = clear_of_edges(now_ps() + 1500);
    wait_until_ps(rise);
    ahb_hresetn = 1;
    rise = clear_of_edges(now_ps() + 2300);
    wait_until_ps(rise);
    dac_rst_n = 1;
    last_rise_ps = now_ps();
    wait_compute_ready();
  endtask

  // Wait until the slave no longer sees the compute reset
  task automatic wait_compute_ready();
    while (edge_reset_end < 0 || reset_end_ps < last_rise_ps || dac_edge < edge_reset_end + 2) @(posedge dac_clk);
    wait_until_ps(dac_edge_time(edge_reset_end + 2) + 4 * FAB_PERIOD_PS);
    fab_cycles(1);
  endtask

  function automatic longint wrap32(longint value);
    return value & 64'hffff_ffff;
  endfunction

  function automatic longint signed32(longint value);
    value = wrap32(value);
    return value >= 64'h8000_0000 ? value - 64'h1_0000_0000 : value;
  endfunction

  // Capture settings and results
  longint      capture_edge_first;
  longint      capture_edge_last;
  int          capture_a = 5;
  int          capture_k = 5;
  longint      capture_n0 = 0;
  logic [63:0] expected_reference [1024];
  logic [63:0] expected_observation [1024];
  int          expected_accumulator [LANES];
  int          expected_phase [4096];

  // Routines run by one process, so that each is compiled once
  localparam int ROUTINE_CAPTURE = 1;
  localparam int ROUTINE_EXPECT_CAPTURE = 2;
  localparam int ROUTINE_MEMORIES = 3;
  localparam int ROUTINE_PASS = 4;
  localparam int ROUTINE_UPDATE = 5;
  localparam int ROUTINE_SWAP = 6;
  localparam int ROUTINE_PROGRAM = 7;
  localparam int ROUTINE_RESET_VALUES = 8;
  localparam int ROUTINE_FIRST_ACCESS = 9;

  int     routines_requested = 0;
  int     routines_served = 0;
  int     routine_code;
  string  routine_what;
  longint routine_argument [3];
  longint routine_result;

  task automatic routine(int code, string what, longint first = 0, longint second = 0, longint third = 0);
    wait (routines_served == routines_requested);
    routine_code = code;
    routine_what = what;
    routine_argument[0] = first;
    routine_argument[1] = second;
    routine_argument[2] = third;
    routines_requested++;
    wait (routines_served == routines_requested);
  endtask

  task automatic run_capture(string what, output longint j_first);
    routine(ROUTINE_CAPTURE, what);
    j_first = routine_result;
  endtask

  task automatic expect_capture(longint j_first, string what);
    routine(ROUTINE_EXPECT_CAPTURE, what, j_first);
  endtask

  task automatic check_memories(int rows_per_memory, string what);
    routine(ROUTINE_MEMORIES, what, rows_per_memory);
  endtask

  task automatic run_pass(string what, output int cycles);
    routine(ROUTINE_PASS, what);
    cycles = int'(routine_result);
  endtask

  task automatic run_update(int step, int threshold, string what);
    routine(ROUTINE_UPDATE, what, step, threshold);
  endtask

  task automatic swap_to(int source, string what);
    routine(ROUTINE_SWAP, what, source);
  endtask

  task automatic program_configuration(string what);
    routine(ROUTINE_PROGRAM, what);
  endtask

  task automatic check_reset_values(string what);
    routine(ROUTINE_RESET_VALUES, what);
  endtask

  task automatic first_access_after_compute_reset(logic [15:0] address, logic [31:0] expected, string what);
    routine(ROUTINE_FIRST_ACCESS, what, address, expected);
  endtask

  always begin
    wait (routines_requested > routines_served);
    case (routine_code)
      ROUTINE_CAPTURE: capture_body(routine_what);
      ROUTINE_EXPECT_CAPTURE: expect_capture_body(routine_argument[0], routine_what);
      ROUTINE_MEMORIES: memories_body(int'(routine_argument[0]), routine_what);
      ROUTINE_PASS: pass_body(routine_what);
      ROUTINE_UPDATE: update_body(int'(routine_argument[0]), int'(routine_argument[1]), routine_what);
      ROUTINE_SWAP: swap_body(int'(routine_argument[0]), routine_what);
      ROUTINE_PROGRAM: program_body(routine_what);
      ROUTINE_RESET_VALUES: reset_values_body(routine_what);
      ROUTINE_FIRST_ACCESS: first_access_body(routine_argument[0][15:0], routine_argument[1][31:0], routine_what);
      default: fail("bench: unknown routine");
    endcase
    routines_served++;
  end

  // Write a whole configuration set, common values through COEF_ALL
  task automatic program_body(string what);
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    for (int a = 0; a < 32; a++) begin
      logic [9:0] common;
      int best;
      if (a == 31 || a % 8 >= TAPS) continue;

      // Write the value most tiles share to all, then the others tile by tile
      best = 0;
      common = configuration[a];
      for (int t = 0; t < LANES; t++) begin
        int count;
        count = 0;
        for (int u = 0; u < LANES; u++) count += (configuration[32 * u + a] == configuration[32 * t + a]) ? 1 : 0;
        if (count > best) begin
          best = count;
          common = configuration[32 * t + a];
        end
      end
      addresses.push_back(coef_all_address(a));
      values.push_back(32'(signed'(common)));
      for (int t = 0; t < LANES; t++) begin
        if (configuration[32 * t + a] != common) begin
          addresses.push_back(coef_address(t, a));
          values.push_back(32'(signed'(configuration[32 * t + a])));
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      addresses.push_back(delay_address(k));
      values.push_back(32'(signed'(configuration[32 * k + 31])));
    end
    note($sformatf("%s: %0d configuration writes", what, addresses.size()));
    write_burst(addresses, values, what);
  endtask

  // Issue a swap and wait for the checker to see the new set
  task automatic swap_body(int source, string what);
    int code;
    logic [31:0] unused;
    longint edge_issue;
    longint edge_done;
    longint limit;
    int start_generation;
    start_generation = generation;
    source_next = source;
    edge_issue = dac_edge;
    operate(1, CMD, SWAP, OKAY, {what, ": CMD swap"}, code, unused);
    edge_done = dac_edge;
    limit = dac_edge + 200;
    while (generation == start_generation && dac_edge < limit) @(posedge dac_clk);
    if (generation == start_generation) begin
      fail({what, ": the new set never reached dac_data"});
      source_next = SOURCE_NONE;
    end else begin
      note($sformatf("%s: swap edge %0d, CMD issued at edge %0d and answered at edge %0d",
                     what, swap_edge + 1, edge_issue, edge_done));
      if (swap_edge + 1 < edge_issue || swap_edge > edge_done + 64) fail($sformatf("%s: swap outside its CMD transfer", what));
    end
  endtask

  // Check every readable register against its reset value
  task automatic reset_values_body(string what);
    logic [15:0] addresses [$];
    logic [31:0] expected [$];
    logic [31:0] values [$];
    addresses = {ID, CTRL, CMD, STATUS, CAP_A, CAP_K, CAP_N0, CAP_FIRST_J, LMS_STEP, LMS_THRESH, PASS_CYCLES, ITERATIONS};
    expected = {ID_VALUE, 32'h1, 32'h0, 32'h0, 32'd5, 32'd5, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0};
    for (int k = 0; k < LANES; k++) begin
      addresses.push_back(delay_address(k));
      expected.push_back(0);
      addresses.push_back(acc_address(k));
      expected.push_back(0);
    end
    read_burst(addresses, values, what);
    foreach (addresses[i]) begin
      if (values[i] !== expected[i]) begin
        fail($sformatf("%s: register 0x%04h reads 0x%08h, reset value 0x%08h", what, addresses[i], values[i], expected[i]));
      end
    end
  endtask

  // Read until the slave answers after a compute reset, checking the window
  task automatic first_access_body(logic [15:0] address, logic [31:0] expected, string what);
    int attempts;
    attempts = 0;
    forever begin
      int ticket;
      int code;
      longint window_end;
      ticket = submit(0, address, 0, 0, what);
      wait_ticket(ticket);
      code = operation_code[ticket];
      attempts++;
      window_end = (edge_reset_end >= 0 && dac_rst_n) ? dac_edge_time(edge_reset_end + 2) + 3 * FAB_PERIOD_PS : -1;
      if (code == OKAY) begin
        if (operation_data[ticket] !== expected) begin
          fail($sformatf("%s: first read of 0x%04h after the compute reset returned 0x%08h, expected 0x%08h",
                         what, address, operation_data[ticket], expected));
        end
        if (operation_ended_ps[ticket] < dac_edge_time(edge_reset_end + 2)) fail($sformatf("%s: OKAY before the compute reset ended", what));
        break;
      end
      if (code != ERROR) fail($sformatf("%s: read after the compute reset ended with %s", what, code_name(code)));
      if (window_end >= 0 && operation_taken_ps[ticket] > window_end) begin
        fail($sformatf("%s: ERROR for a transfer taken %0d ps after edge R+2", what,
                       operation_taken_ps[ticket] - dac_edge_time(edge_reset_end + 2)));
      end
      if (attempts > 12) begin
        fail($sformatf("%s: slave still refuses after %0d transfers", what, attempts));
        break;
      end
    end
  endtask

  // Check j_first against the rule at some edge of the start transfer
  longint start_counts [256];

  function automatic void record_start_counts();
    for (longint x = capture_edge_first - 4; x <= capture_edge_last + 4 && x < capture_edge_first + 250; x++) begin
      start_counts[(x - capture_edge_first + 4) % 256] = adc.count_at_edge[x % 1024];
    end
  endfunction

  int first_index_round = -1;

  function automatic bit first_index_matches(longint j_first);
    for (longint x = capture_edge_first - 3; x <= capture_edge_last + 4 && x < capture_edge_first + 250; x++) begin
      longint j_start;
      longint registered;
      longint candidate;
      int round;
      // Observations before the start edge, and words registered by edge x + 23
      j_start = start_counts[(x - 1 - capture_edge_first + 4) % 256];
      registered = LANES * (x + 23 - (edge_reset_end + 2) + 1);
      candidate = 0;
      round = 0;
      for (int t = 0; t < 64; t++) begin
        longint n_first;
        candidate = wrap32(j_start + 32 + 64 * t);
        n_first = wrap32(capture_n0 + capture_a * candidate);
        round = t;
        if (signed32(n_first - CENTRE - 1 - registered) >= 0) break;
      end
      if (candidate == j_first) begin
        first_index_round = round;
        return 1;
      end
    end
    return 0;
  endfunction

  // Start a capture and wait for it to end
  task automatic capture_body(string what);
    int code;
    logic [31:0] status;
    logic [31:0] value;
    bit reference_first;
    capture_edge_first = dac_edge;
    operate(1, CMD, CAPTURE, OKAY, {what, ": CMD capture"}, code, value);
    capture_edge_last = dac_edge;
    dac_cycles(6);
    record_start_counts();
    read_register(STATUS, status);
    if (status[1:0] != 2'd1 || status[3]) fail($sformatf("%s: STATUS 0x%08h just after the capture start", what, status));
    reference_first = 0;
    forever begin
      fab_cycles(64);
      read_register(STATUS, status);
      if (status[5] && !status[6] && status[1:0] == 2'd1) reference_first = 1;
      if (status[1:0] == 2'd0) break;
    end
    if (!status[3]) fail($sformatf("%s: capture ended without capture valid (STATUS 0x%08h)", what, status));
    read_register(CAP_FIRST_J, value);
    routine_result = value;
    note($sformatf("%s: capture ended, j_first %0d, reference side done first %0b", what, value, reference_first));
    if (!first_index_matches(value)) begin
      fail($sformatf("%s: j_first %0d breaks the j_first rule", what, value));
      for (longint x = capture_edge_first - 4; x <= capture_edge_last + 4; x += 4) begin
        note($sformatf("edge %0d: %0d observations and %0d input samples registered", x,
                       start_counts[(x - capture_edge_first + 4) % 256], LANES * (x - (edge_reset_end + 2) + 1)));
      end
    end
  endtask

  // Expected capture contents from the model tables and the observations sent
  task automatic expect_capture_body(longint j_first, string what);
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < LANES; k++) expected_accumulator[k] = 0;
    for (int p = 0; p < 4096; p++) begin
      longint j;
      longint n;
      longint q;
      logic [15:0] reference;
      logic [15:0] observation;
      j = wrap32(j_first + capture_k * p);
      n = wrap32(capture_n0 + capture_a * j);
      q = wrap32(n - CENTRE);
      reference = reference_table[q % TABLE_SIZE];
      observation = adc.emitted[j % 262144];
      if (observation_table_loaded && observation !== observation_table[n % TABLE_SIZE]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: observation %0d of output %0d was sent as %0d, model %0d", what, j, n,
                         $signed(observation), $signed(observation_table[n % TABLE_SIZE])));
        end
      end
      expected_reference[p / 4][16 * (p % 4) +: 16] = reference;
      expected_observation[p / 4][16 * (p % 4) +: 16] = observation;
      expected_phase[p] = int'(n % LANES);
      expected_accumulator[n % LANES] += pair_term(p);
    end
  endtask

  // Term that pair p adds to the accumulator of its phase
  function automatic int pair_slope(int p);
    logic [15:0] reference;
    reference = expected_reference[p / 4][16 * (p % 4) +: 16];
    return reference[15:14] == 2'b01 ? 1 : reference[15:14] == 2'b11 ? -1 : 0;
  endfunction

  function automatic int pair_term(int p);
    int value;
    int error;
    value = int'($signed(expected_reference[p / 4][16 * (p % 4) +: 13]));
    error = int'($signed(expected_observation[p / 4][16 * (p % 4) +: 16])) - 8 * value;
    return (error > 0 ? 1 : error < 0 ? -1 : 0) * pair_slope(p);
  endfunction

  // Read rows of every memory back through the window
  task automatic memories_body(int rows_per_memory, string what);
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    logic [63:0] expected [$];
    int mismatches;
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < rows_per_memory; i++) begin
        int row;
        int w;
        row = (rows_per_memory >= 256) ? i : (i * 256 / rows_per_memory + random_range(0, 256 / rows_per_memory - 1));
        w = 256 * (m % 4) + row;
        addresses.push_back(memory_address(m, row, 0));
        addresses.push_back(memory_address(m, row, 1));
        expected.push_back(m < 4 ? expected_reference[w] : expected_observation[w]);
      end
    end
    read_burst(addresses, values, what);
    mismatches = 0;
    foreach (expected[i]) begin
      if ({values[2 * i + 1], values[2 * i]} !== expected[i]) begin
        mismatches++;
        if (mismatches <= 6) begin
          fail($sformatf("%s: memory word at 0x%04h reads 0x%08h_%08h, model 0x%016h", what,
                         addresses[2 * i], values[2 * i + 1], values[2 * i], expected[i]));
        end
      end
    end
    note($sformatf("%s: %0d memory words read back, %0d differ from the model", what, expected.size(), mismatches));
  endtask

  // Run a pass and compare the accumulators
  task automatic pass_body(string what);
    int code;
    logic [31:0] status;
    logic [31:0] value;
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    operate(1, CMD, PASS, OKAY, {what, ": CMD pass"}, code, value);
    wait_engine_idle(20, what, status);
    if (!status[4]) fail($sformatf("%s: pass ended without pass valid (STATUS 0x%08h)", what, status));
    read_register(PASS_CYCLES, value);
    routine_result = value;
    if (value != 1024) fail($sformatf("%s: PASS_CYCLES %0d, expected 1024", what, value));
    for (int k = 0; k < LANES; k++) addresses.push_back(acc_address(k));
    read_burst(addresses, values, what);
    for (int k = 0; k < LANES; k++) begin
      if (values[k] !== 32'(expected_accumulator[k])) begin
        fail($sformatf("%s: ACC[%0d] reads %0d, model %0d", what, k, $signed(values[k]), expected_accumulator[k]));
      end
    end
    note($sformatf("%s: pass of %0d cycles, accumulators %p", what, value, expected_accumulator));
  endtask

  // Rewrite observations so that every accumulator ends odd
  // An error of 256 in each term cancels in an accumulator that is a multiple
  // of four, so one term of each even phase is changed by one.
  task automatic rewrite_observations(string what);
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    for (int phase = 0; phase < LANES; phase++) begin
      if (expected_accumulator[phase] % 2 == 0) begin
        for (int p = 0; p < 4096; p++) begin
          int wanted;
          int value;
          if (expected_phase[p] != phase || pair_slope(p) == 0) continue;

          // Set f to 8 r + sign(e), so that e is 0 or +1
          wanted = pair_term(p) == 0 ? pair_slope(p) : 0;
          value = int'($signed(expected_reference[p / 4][16 * (p % 4) +: 13]));
          expected_accumulator[phase] += wanted - pair_term(p);
          expected_observation[p / 4][16 * (p % 4) +: 16] = 16'(8 * value + (wanted == 0 ? 0 : 1));
          addresses.push_back(memory_address(4 + p / 1024, (p / 4) % 256, 0));
          values.push_back(expected_observation[p / 4][31:0]);
          addresses.push_back(memory_address(4 + p / 1024, (p / 4) % 256, 1));
          values.push_back(expected_observation[p / 4][63:32]);
          break;
        end
      end
    end
    note($sformatf("%s: %0d observation words rewritten", what, addresses.size() / 2));
    write_burst(addresses, values, what);

    // Expected accumulators of the rewritten sets
    for (int k = 0; k < LANES; k++) expected_accumulator[k] = 0;
    for (int p = 0; p < 4096; p++) expected_accumulator[expected_phase[p]] += pair_term(p);
    for (int k = 0; k < LANES; k++) begin
      if (expected_accumulator[k] % 2 == 0) fail($sformatf("bench: accumulator %0d stays even at %0d", k, expected_accumulator[k]));
    end
  endtask

  // Run one update and check the delay words
  task automatic update_body(int step, int threshold, string what);
    int code;
    logic [31:0] status;
    logic [31:0] unused;
    logic [15:0] delay_addresses [$];
    logic [15:0] acc_addresses [$];
    logic [31:0] old_delays [$];
    logic [31:0] new_delays [$];
    logic [31:0] accumulators [$];
    for (int k = 0; k < LANES; k++) begin
      delay_addresses.push_back(delay_address(k));
      acc_addresses.push_back(acc_address(k));
    end
    write_register(LMS_STEP, 32'(step), what);
    write_register(LMS_THRESH, 32'(threshold), what);
    read_burst(delay_addresses, old_delays, what);
    read_burst(acc_addresses, accumulators, what);
    operate(1, CMD, UPDATE, OKAY, {what, ": CMD update"}, code, unused);
    wait_engine_idle(20, what, status);
    read_burst(delay_addresses, new_delays, what);
    for (int k = 0; k < LANES; k++) begin
      int d;
      int a;
      a = int'($signed(accumulators[k]));
      d = int'($signed(old_delays[k]));
      if (a > threshold) d += step;
      else if (a < -threshold) d -= step;
      if (d > 511) d = 511;
      if (d < -512) d = -512;
      if (new_delays[k] !== 32'(d)) fail($sformatf("%s: DELAY[%0d] %0d after the update, expected %0d", what, k, $signed(new_delays[k]), d));
    end
  endtask

  // Sustained workload at full rate
  task automatic test_workload();
    longint j_first;
    int cycles;
    int latency;
    real rate;
    watchdog_ns = 60000;
    load_stream("random");
    load_configuration("workload");
    load_expected(0, "workload_random");
    load_calibration("random", "random_workload", "workload");
    capture_n0 = 1001;
    adc.n0 = capture_n0;
    adc.enable = 1;
    adc.pause_percent = 10;
    power_on();
    note("reset released, identity datapath");
    write_register(CAP_N0, 32'(capture_n0));
    write_register(LMS_THRESH, 100);
    program_configuration("workload set");
    swap_to(SOURCE_FIRST, "workload set");

    // Measure while capture, pass and update run
    clear_latency();
    measure_latency = 1;
    count_throughput = 1;
    $display("FIGURE power_window_start_ns %0d", now_ps() / 1000);
    run_capture("workload capture", j_first);
    note($sformatf("workload capture: first kept pair has phase %0d", wrap32(capture_n0 + capture_a * j_first) % LANES));
    if (wrap32(capture_n0 + capture_a * j_first) % 2 == 0) fail("workload capture: first kept pair has an even phase");
    expect_capture(j_first, "workload capture");
    check_memories(2, "workload capture");
    run_pass("workload pass", cycles);
    $display("FIGURE correlation_cycles %0d", cycles);
    dac_cycles(100);
    $display("FIGURE power_window_end_ns %0d", now_ps() / 1000);
    measure_latency = 0;
    count_throughput = 0;
    report_latency(latency);
    $display("FIGURE latency_cycles %0d", latency);
    rate = (throughput_cycles == 0) ? 0.0 : 16.0 * throughput_words / throughput_cycles;
    note($sformatf("%0d words in %0d cycles", throughput_words, throughput_cycles));
    $display("FIGURE samples_per_cycle %0.2f", rate);
    if (throughput_words < 8000 || rate < 16.0) fail($sformatf("throughput %0.2f samples per cycle", rate));

    // Pass again over observations rewritten through the memory window
    rewrite_observations("rewritten observations");
    run_pass("pass over rewritten observations", cycles);

    // A single update moves the lanes whose accumulators pass the threshold
    source_current = SOURCE_UNKNOWN;
    run_update(1, 100, "workload update");
    check_register(ITERATIONS, 1, "workload update");

    // Set the threshold to the magnitude of one accumulator with the most bits, bit 4 among them
    begin
      int threshold;
      int best;
      threshold = 0;
      best = -1;
      for (int k = 0; k < LANES; k++) begin
        int magnitude;
        magnitude = expected_accumulator[k] < 0 ? -expected_accumulator[k] : expected_accumulator[k];
        if (magnitude[4] && $countones(magnitude) > best) begin
          best = $countones(magnitude);
          threshold = magnitude;
        end
      end
      if (best < 0) fail("workload pass: no accumulator has bit 4 of its magnitude set");
      note($sformatf("second update with LMS_THRESH %0d", threshold));
      run_update(2, threshold, "workload update at an accumulator");
      check_register(ITERATIONS, 2, "second workload update");
    end

    // Move delay words near both ends past the clamp, some landing exactly on it
    begin
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      int raised;
      int lowered;
      raised = 0;
      lowered = 0;
      for (int k = 0; k < LANES; k++) begin
        int start;
        start = 0;
        if (expected_accumulator[k] > 0) begin
          start = raised % 2 ? 411 : 500;
          raised++;
        end else if (expected_accumulator[k] < 0) begin
          start = lowered % 2 ? -412 : -500;
          lowered++;
        end
        addresses.push_back(delay_address(k));
        values.push_back(32'(start));
      end
      if (raised < 2 || lowered < 2) fail($sformatf("workload pass: %0d lanes to raise and %0d to lower", raised, lowered));
      write_burst(addresses, values, "delays near the clamp");
      run_update(100, 0, "workload update into the clamp");
      check_register(ITERATIONS, 3, "clamping workload update");
    end
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // Datapath: latency, freeze, sets with saturation and ties, swaps
  task automatic test_datapath();
    int latency;
    longint frozen_before;
    int ids [$];
    watchdog_ns = 60000;
    load_stream("random");
    power_on();

    // Latency of every lane with the reset set
    clear_latency();
    measure_latency = 1;
    dac_cycles(400);
    measure_latency = 0;
    report_latency(latency);

    // CTRL.run low holds dac_data and takes no words
    infer_run = 1;
    freeze_allowed = 1;
    frozen_edges = 0;
    write_register(CTRL, 0);
    frozen_before = frozen_edges;
    dac_cycles(60);
    if (frozen_edges - frozen_before < 58) fail($sformatf("only %0d of 60 edges held with CTRL.run low", frozen_edges - frozen_before));
    check_register(CTRL, 0, "run low");
    write_register(CTRL, 1);
    dac_cycles(30);
    note($sformatf("%0d edges held while CTRL.run was low", frozen_edges));
    frozen_before = frozen_edges;
    void'(submit(1, CTRL, 0, OKAY, "run toggle", 1));
    wait_ticket(submit(1, CTRL, 1, OKAY, "run toggle", 1));
    dac_cycles(30);
    freeze_allowed = 0;
    note($sformatf("back-to-back run toggle held %0d edges", frozen_edges - frozen_before));
    dac_cycles(100);

    // Set A from a fresh compute reset, every tile its own coefficients
    load_stream("datapath");
    load_expected(0, "a_datapath");
    load_expected(1, "b_datapath");
    pulse_dac_reset(now_ps() + 1000);
    wait_compute_ready();
    infer_run = 0;
    load_configuration("a");
    program_configuration("set a");
    swap_to(SOURCE_FIRST, "set a");
    dac_cycles(560);

    // Set B, common values through COEF_ALL
    load_configuration("b");
    program_configuration("set b");
    dac_cycles(20);
    swap_to(SOURCE_SECOND, "set b");
    dac_cycles(100);

    // Delay write queued behind an update reaches the shadow only
    load_configuration("b2");
    load_expected(0, "b2_datapath");
    void'(submit(1, CMD, UPDATE, OKAY, "update with a delay write behind it", 1));
    wait_ticket(submit(1, delay_address(5), 32'(signed'(configuration[32 * 5 + 31])), OKAY, "delay write behind an update", 1));
    check_register(delay_address(5), 32'(signed'(configuration[32 * 5 + 31])), "delay written during an update");
    check_register(ITERATIONS, 1, "single update");
    dac_cycles(100);
    swap_to(SOURCE_FIRST, "set b2");
    dac_cycles(60);

    // A swap with no shadow changed leaves the outputs alone
    write_register(CMD, SWAP);
    dac_cycles(100);

    // Set C, the first Horner product on a carry boundary in most samples
    source_current = SOURCE_UNKNOWN;
    load_stream("carry");
    load_expected(0, "c_carry");
    pulse_dac_reset(now_ps() + 1000);
    wait_compute_ready();
    load_configuration("c");
    program_configuration("set c");
    swap_to(SOURCE_FIRST, "set c");
    dac_cycles(2 * stream_words + 20);
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // Register file, AHB-Lite responses and the memory window
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] values [$];
    logic [15:0] addresses [$];
    logic [31:0] data [$];
    int ids [$];
    logic [15:0] unmapped [$];
    int ticket;
    int command_values [6] = '{0, 3, 5, 12, 17, 31};
    int bad [5] = '{0, 3, 4, 6, 254};
    watchdog_ns = 120000;
    load_stream("random");
    infer_run = 1;
    freeze_allowed = 1;
    capture_n0 = 700;
    adc.n0 = capture_n0;
    adc.enable = 1;
    power_on();
    check_reset_values("power-on");
    check_register(CMD, 0, "CMD read");

    // Read and write back every field
    note("register fields");
    write_register(CAP_A, 32'hffff_ff07);
    check_register(CAP_A, 7, "CAP_A");
    write_register(CAP_K, 32'h0000_00ff);
    check_register(CAP_K, 255, "CAP_K");
    write_register(CAP_A, 5);
    write_register(CAP_K, 5);
    value = random32();
    write_register(CAP_N0, value);
    check_register(CAP_N0, value, "CAP_N0");
    write_register(CAP_N0, 32'(capture_n0));
    write_register(LMS_STEP, 32'hffff_ffff);
    check_register(LMS_STEP, 32'h1ff, "LMS_STEP");
    write_register(LMS_STEP, 1);
    write_register(LMS_THRESH, 32'h0001_2345);
    check_register(LMS_THRESH, 32'h145, "LMS_THRESH");
    write_register(CTRL, 32'hffff_fffd);
    check_register(CTRL, 1, "CTRL");
    addresses = {};
    data = {};
    for (int k = 0; k < LANES; k++) begin
      addresses.push_back(delay_address(k));
      data.push_back(k == 0 ? 32'h0000_0200 : k == 1 ? 32'h0000_01ff : k == 2 ? 32'hffff_fc00 : random32());
    end
    write_burst(addresses, data, "DELAY burst");
    read_burst(addresses, values, "DELAY burst");
    for (int k = 0; k < LANES; k++) begin
      if (values[k] !== 32'(signed'(data[k][9:0]))) fail($sformatf("DELAY[%0d] reads 0x%08h after writing 0x%08h", k, values[k], data[k]));
    end

    // Zero the delay shadows again, so that a later swap keeps the identity
    for (int k = 0; k < LANES; k++) data[k] = 0;
    write_burst(addresses, data, "DELAY burst");

    // Write then read the same register back to back
    void'(submit(1, LMS_THRESH, 17, OKAY, "write then read", 1));
    void'(submit(0, LMS_THRESH, 0, OKAY, "write then read", 1, 3'b010, 1, 17));
    void'(submit(1, LMS_THRESH, 33, OKAY, "write then read", 1));
    wait_ticket(submit(0, LMS_THRESH, 0, OKAY, "write then read", 1, 3'b010, 1, 33));

    // Transfer size and alignment
    note("size, alignment and unmapped addresses");
    write_register(LMS_THRESH, 9);
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      expect_soon(s % 2, LMS_THRESH, 100 + s, ERROR, $sformatf("size %0d", s), 3'(s));
    end
    expect_soon(0, LMS_THRESH, 0, ERROR, "size 1", 3'b001);
    for (int offset = 1; offset < 4; offset++) begin
      expect_soon(offset % 2, LMS_THRESH + 16'(offset), 200, ERROR, "unaligned");
    end
    expect_soon(0, LMS_THRESH + 16'(1), 0, ERROR, "unaligned");
    expect_soon(1, LMS_THRESH + 16'(2), 200, ERROR, "unaligned byte", 3'b000);
    check_register(LMS_THRESH, 9, "refused size or alignment");

    // Unmapped addresses
    unmapped = {16'h0030, 16'h003c, 16'h00c0, 16'h0ffc, 16'h1880, 16'h4000, 16'hc000, 16'hfffc};
    foreach (unmapped[i]) begin
      expect_soon(i % 2, unmapped[i], 32'h55, ERROR, "unmapped");
      expect_soon((i + 1) % 2, unmapped[i] ^ 16'h0004, 32'h55, ERROR, "unmapped");
    end

    // Read-only registers and write-only coefficients
    note("read-only, write-only and coefficient addresses");
    addresses = {ID, STATUS, CAP_FIRST_J, PASS_CYCLES, ITERATIONS, acc_address(0), acc_address(7), acc_address(15)};
    foreach (addresses[i]) expect_soon(1, addresses[i], 32'h3, ERROR, "write to a read-only register");
    check_register(ID, ID_VALUE, "ID after a write");
    check_register(ITERATIONS, 0, "ITERATIONS after a write");
    check_register(acc_address(7), 0, "ACC after a write");
    expect_soon(0, coef_address(0, 0), 0, ERROR, "read of COEF");
    expect_soon(0, coef_address(15, 8 + CENTRE), 0, ERROR, "read of COEF");
    expect_soon(0, coef_all_address(0), 0, ERROR, "read of COEF_ALL");
    expect_soon(1, coef_address(3, 31), 5, ERROR, "COEF address 31");
    expect_soon(1, coef_all_address(31), 5, ERROR, "COEF_ALL address 31");
    for (int j = 0; j < 4; j++) begin
      for (int i = TAPS; i < 8; i++) begin
        expect_soon(1, coef_address(j * 4 + 1, 8 * j + i), 5, ERROR, "COEF tap beyond TAPS");
      end
      expect_soon(1, coef_all_address(8 * j + 7), 5, ERROR, "COEF_ALL tap beyond TAPS");
    end

    // CMD with no bit or two bits
    foreach (command_values[i]) begin
      expect_soon(1, CMD, command_values[i], ERROR, $sformatf("CMD 0x%02h", command_values[i]));
    end
    check_register(STATUS, 0, "after refused commands");

    // Even or small CAP_A and CAP_K
    foreach (bad[i]) begin
      expect_soon(1, CAP_A, bad[i], ERROR, $sformatf("CAP_A %0d", bad[i]));
      expect_soon(1, CAP_K, bad[i], ERROR, $sformatf("CAP_K %0d", bad[i]));
    end
    check_register(CAP_A, 5, "CAP_A after refused writes");
    check_register(CAP_K, 5, "CAP_K after refused writes");

    // A refused access followed at once by a write
    note("refused access followed back to back");
    void'(submit(1, CAP_A, 6, ERROR, "refused CAP_A before a write", 1));
    void'(submit(1, CAP_K, 9, OKAY, "write after a refused CAP_A", 1));
    void'(submit(0, coef_address(2, 0), 0, ERROR, "refused COEF read before a write", 1));
    void'(submit(1, LMS_THRESH, 77, OKAY, "write after a refused COEF read", 1));
    void'(submit(1, 16'hc000, 1, ERROR, "refused unmapped write before a write", 1));
    void'(submit(1, CAP_N0, 4242, OKAY, "write after a refused unmapped write", 1));
    void'(submit(1, LMS_THRESH, 78, ERROR, "refused size before a read", 1, 3'b001));
    wait_ticket(submit(0, LMS_THRESH, 0, OKAY, "read after a refused size", 1, 3'b010, 1, 77));
    check_register(CAP_A, 5, "refused CAP_A");
    check_register(CAP_K, 9, "write after a refused access");
    check_register(CAP_N0, 4242, "write after a refused access");
    write_register(CAP_K, 5);
    write_register(CAP_N0, 32'(capture_n0));

    // Transfers that are not for this slave
    note("IDLE, BUSY and unselected transfers");
    ids = {};
    ids.push_back(ahb.issue(1, LMS_THRESH, 300, 3'b010, 2'b10, 0, 1));
    ids.push_back(ahb.issue(1, LMS_THRESH, 301, 3'b010, 2'b00, 1, 1));
    ids.push_back(ahb.issue(1, LMS_THRESH, 302, 3'b010, 2'b01, 1, 1));
    ids.push_back(ahb.issue(0, LMS_THRESH, 0, 3'b010, 2'b00, 1, 1));
    foreach (ids[i]) ahb.wait_done(ids[i]);
    fab_cycles(2);
    check_register(LMS_THRESH, 77, "IDLE, BUSY and unselected writes");

    // Busy engine during a capture, and a memory read right after its start
    note("busy engine");
    void'(submit(1, CMD, CAPTURE, OKAY, "capture start", 1));
    wait_ticket(submit(0, memory_address(0, 0, 0), 0, ERROR, "memory read right after a capture start", 1));
    expect_soon(1, CMD, CAPTURE, ERROR, "capture while capturing");
    expect_soon(1, CMD, PASS, ERROR, "pass while capturing");
    expect_soon(1, CMD, UPDATE, ERROR, "update while capturing");
    expect_soon(1, CTRL, 3, ERROR, "loop set while capturing");
    expect_soon(1, CAP_A, 7, ERROR, "CAP_A while capturing");
    expect_soon(1, CAP_K, 7, ERROR, "CAP_K while capturing");
    expect_soon(1, CAP_N0, 7, ERROR, "CAP_N0 while capturing");
    expect_soon(0, memory_address(5, 17, 1), 0, ERROR, "memory read while capturing");
    expect_soon(1, memory_address(3, 9, 0), 1, ERROR, "memory write while capturing");
    expect_soon(1, memory_address(3, 9, 1), 1, ERROR, "memory write while capturing");
    expect_soon(1, LMS_STEP, 3, OKAY, "LMS_STEP while capturing");
    expect_soon(1, CMD, SWAP, OKAY, "swap while capturing");
    read_register(STATUS, value);
    if (value[1:0] != 1 || value[3]) fail($sformatf("STATUS 0x%08h while capturing", value));
    check_register(CAP_A, 5, "CAP_A after a refused write");
    check_register(CAP_N0, 32'(capture_n0), "CAP_N0 after a refused write");
    write_register(CMD, STOP);
    check_register(STATUS, 0, "after stop");

    // Busy engine during a pass
    void'(submit(1, CMD, PASS, OKAY, "pass start", 1));
    void'(submit(0, memory_address(4, 0, 1), 0, ERROR, "memory read right after a pass start", 1));
    void'(submit(1, CMD, CAPTURE, ERROR, "capture during a pass", 1));
    ticket = submit(0, STATUS, 0, OKAY, "STATUS during a pass", 1);
    wait_ticket(ticket);
    if (operation_data[ticket][1:0] != 2) fail($sformatf("STATUS 0x%08h during a pass", operation_data[ticket]));
    wait_engine_idle(10, "pass", value);
    if (!value[4] || value[3]) fail($sformatf("STATUS 0x%08h after a pass following a stopped capture", value));
    check_register(PASS_CYCLES, 1024, "pass");

    // Loop mode refuses configuration writes
    note("loop mode");
    write_register(CTRL, 3);
    read_register(STATUS, value);
    if (!value[2] || value[1:0] != 1) fail($sformatf("STATUS 0x%08h after loop set", value));
    expect_soon(1, delay_address(4), 5, ERROR, "DELAY in loop mode");
    expect_soon(1, coef_address(4, 0), 5, ERROR, "COEF in loop mode");
    expect_soon(1, coef_all_address(1), 5, ERROR, "COEF_ALL in loop mode");
    expect_soon(1, CMD, SWAP, ERROR, "swap in loop mode");
    expect_soon(1, CTRL, 3, ERROR, "loop set while the loop runs");
    expect_soon(1, CMD, CAPTURE, ERROR, "capture in loop mode");
    check_register(delay_address(4), 32'(signed'(data[4][9:0])), "DELAY after a refused write");
    write_register(CMD, STOP);
    check_register(CTRL, 1, "loop after stop");
    read_register(STATUS, value);
    if (value[2:0] != 0) fail($sformatf("STATUS 0x%08h after stop in loop mode", value));

    // With the largest A the first candidate of a capture is already far enough ahead
    note("capture with A of 255");
    write_register(CAP_A, 255);
    capture_a = 255;
    capture_edge_first = dac_edge;
    write_register(CMD, CAPTURE);
    capture_edge_last = dac_edge;
    dac_cycles(6);
    record_start_counts();
    dac_cycles(20);
    read_register(CAP_FIRST_J, value);
    if (!first_index_matches(value)) fail($sformatf("capture with A of 255: j_first %0d breaks the j_first rule", value));
    else if (first_index_round != 0) fail($sformatf("bench: capture with A of 255 took t = %0d, not 0", first_index_round));
    else note($sformatf("capture with A of 255: j_first %0d with t = 0", value));
    write_register(CMD, STOP);
    read_register(STATUS, value);
    if (value[3:0] != 0) fail($sformatf("STATUS 0x%08h after a stopped capture", value));
    write_register(CAP_A, 5);
    capture_a = 5;

    // Memory window
    note("memory window");
    test_memory_window();
    note($sformatf("wait states from %0d to %0d fab_clk cycles", ahb.wait_min, ahb.wait_max));
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  task automatic test_memory_window();
    logic [15:0] addresses [$];
    logic [31:0] data [$];
    logic [31:0] values [$];
    logic [63:0] words [$];
    int rows [$];
    logic [31:0] staged;

    // Whole words, low half first
    for (int m = 0; m < 8; m++) begin
      rows = {m % 2 ? 255 : 0, random_range(1, 254)};
      foreach (rows[i]) begin
        logic [63:0] word;
        word = {random32(), random32()};
        words.push_back(word);
        addresses.push_back(memory_address(m, rows[i], 0));
        data.push_back(word[31:0]);
        addresses.push_back(memory_address(m, rows[i], 1));
        data.push_back(word[63:32]);
      end
    end
    write_burst(addresses, data, "memory write");
    read_burst(addresses, values, "memory read");
    foreach (words[i]) begin
      if ({values[2 * i + 1], values[2 * i]} !== words[i]) begin
        fail($sformatf("memory word at 0x%04h reads 0x%08h_%08h, written 0x%016h", addresses[2 * i],
                       values[2 * i + 1], values[2 * i], words[i]));
      end
    end

    // A low half stays staged until a high half is written
    write_register(memory_address(2, 5, 0), 32'h1111_2222);
    write_register(memory_address(2, 5, 1), 32'h3333_4444);
    staged = 32'h5555_6666;
    write_register(memory_address(2, 5, 0), staged);
    check_register(memory_address(2, 5, 0), 32'h1111_2222, "low half before its high half");
    write_register(memory_address(2, 5, 1), 32'h7777_8888);
    check_register(memory_address(2, 5, 0), staged, "staged low half");
    check_register(memory_address(2, 5, 1), 32'h7777_8888, "high half");
    write_register(memory_address(6, 200, 1), 32'h9999_aaaa);
    check_register(memory_address(6, 200, 0), staged, "staged low half written with another row");
    check_register(memory_address(6, 200, 1), 32'h9999_aaaa, "high half of another row");
    check_register(memory_address(2, 5, 0), staged, "row of the first high half");
  endtask

  // Reset sweep over one transfer, and each reset in mid-traffic
  bit     background_on = 0;
  bit     background_running = 0;
  int     background_count = 0;

  // Keep harmless transfers going until told to stop
  task automatic background_traffic();
    int code;
    logic [31:0] value;
    while (background_on) begin
      case (random_range(0, 3))
        0: begin
          access(0, ID, 0, code, value);
          if (code == OKAY && value !== ID_VALUE) fail($sformatf("background read of ID returned 0x%08h", value));
        end
        1: access(1, LMS_STEP, random_range(0, 511), code, value);
        2: access(0, STATUS, 0, code, value);
        default: access(0, delay_address(random_range(0, 15)), 0, code, value);
      endcase
      background_count++;
    end
  endtask

  // One transfer with a reset at a chosen point in it
  logic [31:0] known_n0 = 0;

  task automatic reset_trial(int kind, int offset, bit write);
    logic [31:0] written;
    logic [31:0] threshold;
    logic [31:0] value;
    longint start;
    int id;
    int follow;
    int code;
    written = random32();
    threshold = random_range(0, 511);
    @(posedge fab_clk);
    #0.5;
    start = now_ps();
    id = ahb.issue(write, CAP_N0, written);
    follow = 0;
    fork
      pulse_reset(kind, start + longint'(offset) * dac_period_ps + 170);
      begin
        // Queue the first access of the bus after its reset
        if (kind != RESET_DAC) begin
          wait (ahb_hresetn == 0);
          @(posedge fab_clk);
          #0.5;
          follow = ahb.issue(offset % 2, offset % 2 ? LMS_THRESH : CAP_N0, threshold);
        end
      end
    join
    ahb.wait_done(id);
    code = ahb.result_code[id];

    // Outcome of the transfer in flight
    if (kind == RESET_DAC && code == ABANDONED) fail($sformatf("offset %0d: transfer lost in a compute reset", offset));
    if (kind == RESET_AHB && code == ERROR) fail($sformatf("offset %0d: transfer in flight got ERROR in a bus reset", offset));
    if (code == OKAY && !write && ahb.result_data[id] !== known_n0) begin
      fail($sformatf("offset %0d: read in flight returned 0x%08h, expected 0x%08h", offset, ahb.result_data[id], known_n0));
    end

    // Check that a compute reset leaves an answer already given. The slave
    // acts on the answer one fab_clk edge before an OKAY ends and two before
    // an ERROR ends, and the acknowledge passes at least two fab_clk flops,
    // so the answer left the compute side two edges before that.
    if (kind != RESET_AHB && code != ABANDONED) begin
      longint departure;
      string order;
      departure = longint'(ahb.result_done_time[id] * 1000.0 + 0.5) - (code == ERROR ? 4 : 3) * FAB_PERIOD_PS;
      order = "before";
      if (last_fall_ps > departure) order = "after";
      note($sformatf("offset %0d: %s, compute reset fell %0d ps %s the answer left at the latest", offset,
                     code_name(code), last_fall_ps > departure ? last_fall_ps - departure : departure - last_fall_ps, order));
      if (code == ERROR && last_fall_ps > departure) begin
        fail($sformatf("offset %0d: ERROR although the compute reset fell %0d ps after the answer had left", offset,
                       last_fall_ps - departure));
      end
    end

    // First access after the reset
    if (kind == RESET_AHB) begin
      ahb.wait_done(follow);
      if (ahb.result_code[follow] != OKAY) begin
        fail($sformatf("offset %0d: access in the first cycle after ahb_hresetn ended with %s", offset, code_name(ahb.result_code[follow])));
      end else if (offset % 2 == 0) begin
        value = ahb.result_data[follow];
        if (value !== known_n0 && !(write && value === written)) begin
          fail($sformatf("offset %0d: first read after ahb_hresetn returned 0x%08h (before 0x%08h, written 0x%08h)",
                         offset, value, known_n0, written));
        end
        known_n0 = value;
      end else begin
        read_register(CAP_N0, value);
        if (value !== known_n0 && !(write && value === written)) fail($sformatf("offset %0d: CAP_N0 reads 0x%08h", offset, value));
        known_n0 = value;
        check_register(LMS_THRESH, threshold, $sformatf("offset %0d: write in the first cycle after ahb_hresetn", offset));
      end
    end else begin
      if (kind == RESET_BOTH) begin
        ahb.wait_done(follow);
        if (ahb.result_code[follow] == ABANDONED) fail($sformatf("offset %0d: access after both resets got no response", offset));
        if (ahb.result_code[follow] == OKAY && offset % 2 == 0 && ahb.result_data[follow] !== 0) begin
          fail($sformatf("offset %0d: read after both resets returned 0x%08h", offset, ahb.result_data[follow]));
        end
      end
      first_access_after_compute_reset(CAP_N0, 0, $sformatf("offset %0d", offset));
      known_n0 = 0;
    end
  endtask

  // Each reset in mid-traffic with a capture running, then swept over a transfer
  task automatic test_reset_sweep(int kind);
    string name;
    logic [31:0] value;
    name = kind == RESET_DAC ? "compute reset" : kind == RESET_AHB ? "bus reset" : "both resets";
    watchdog_ns = 40000;
    load_stream("random");
    load_configuration("reset");
    load_expected(0, "reset_random");
    load_calibration("random", "random_workload", "workload");
    observation_table_loaded = 0;
    capture_n0 = 900;
    adc.n0 = capture_n0;
    adc.enable = 1;
    power_on();
    write_register(CAP_N0, 32'(capture_n0));
    write_register(CAP_A, 7);
    adc.stride = 7;
    capture_a = 7;

    // Mid-traffic, a capture running and the bus busy
    note($sformatf("%s in mid-traffic", name));
    write_register(CMD, CAPTURE);
    fab_cycles(150);
    background_on = 1;
    background_running = 1;
    fork
      begin
        background_traffic();
        background_running = 0;
      end
    join_none
    fab_cycles(random_range(5, 15));
    pulse_reset(kind, now_ps() + random_range(100, 3900));
    background_on = 0;
    wait (!background_running);
    note($sformatf("%0d background transfers", background_count));
    if (kind == RESET_AHB) begin
      read_register(STATUS, value);
      if (value[1:0] != 1) fail($sformatf("capture stopped by a bus reset (STATUS 0x%08h)", value));
      check_register(CAP_A, 7, "CAP_A kept through a bus reset");
      write_register(CMD, STOP);
    end else begin
      first_access_after_compute_reset(ID, ID_VALUE, "mid-traffic");
      check_reset_values(name);
    end

    // Coefficients and delays after the reset
    if (kind != RESET_AHB) begin
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      for (int k = 0; k < LANES; k++) begin
        addresses.push_back(delay_address(k));
        values.push_back(32'(signed'(configuration[32 * k + 31])));
      end
      write_burst(addresses, values, "reset delays");
      swap_to(SOURCE_FIRST, "nominal coefficients with delays");
      dac_cycles(50);
      for (int k = 0; k < LANES; k++) values[k] = 0;
      write_burst(addresses, values, "zero delays");
      swap_to(SOURCE_IDENTITY, "zero delays");
    end

    // Sweep the reset over every cycle of one transfer
    note($sformatf("%s swept over a transfer", name));
    read_register(CAP_N0, known_n0);
    for (int offset = kind % 2; offset < 34; offset += 2) begin
      reset_trial(kind, offset, offset % 4 >= 2);
    end

    // A delay write waiting behind an update
    note($sformatf("%s with a write waiting behind an update", name));
    source_current = SOURCE_UNKNOWN;
    for (int trial = 0; trial < 3; trial++) begin
      int ids [$];
      logic [31:0] after;
      ids = {};
      ids.push_back(ahb.issue(1, CMD, UPDATE, 3'b010, 2'b10, 1, 1));
      ids.push_back(ahb.issue(1, delay_address(6), 32'(trial + 1), 3'b010, 2'b10, 1, 1));

      // Reset while the write waits behind the update it follows
      ahb.wait_done(ids[0]);
      pulse_reset(kind, now_ps() + trial * 2000 + random_range(100, 1900));
      foreach (ids[i]) ahb.wait_done(ids[i]);
      note($sformatf("trial %0d: update %s (taken %0t, ended %0t), delay write %s (ended %0t), reset from %0d to %0d ps",
                     trial, code_name(ahb.result_code[ids[0]]), ahb.result_taken_time[ids[0]], ahb.result_done_time[ids[0]],
                     code_name(ahb.result_code[ids[1]]), ahb.result_done_time[ids[1]], last_fall_ps, last_rise_ps));
      if (kind == RESET_AHB) begin
        read_register(delay_address(6), after);
        if (after !== 32'(trial + 1) && after !== 32'(trial)) fail($sformatf("DELAY[6] reads %0d after a bus reset during a queued write", after));
        write_register(delay_address(6), 32'(trial + 1));
      end else begin
        // Only a write taken after the reset ended may leave its value
        after = 0;
        if (ahb.result_code[ids[1]] == OKAY && longint'(ahb.result_taken_time[ids[1]] * 1000.0) > last_rise_ps) after = trial + 1;
        first_access_after_compute_reset(delay_address(6), after, "queued delay write");
        dac_cycles(100);
        check_register(delay_address(6), after, "DELAY[6] 100 cycles after the compute reset");
      end
    end
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // Random traffic and register activity, then a reset
  task automatic random_operation();
    int code;
    logic [31:0] value;
    int r;
    r = random_range(0, 99);
    if (r < 8) access(1, random32() & 1 ? CAP_A : CAP_K, random_range(0, 20), code, value);
    else if (r < 12) access(1, CAP_N0, random32(), code, value);
    else if (r < 18) access(1, random32() & 1 ? LMS_STEP : LMS_THRESH, random32(), code, value);
    else if (r < 32) access(1, delay_address(random_range(0, 15)), random32(), code, value);
    else if (r < 46) access(1, coef_address(random_range(0, 15), random_range(0, 31)), random32(), code, value);
    else if (r < 50) access(1, coef_all_address(random_range(0, 31)), random32(), code, value);
    else if (r < 62) access(1, CMD, 32'h1 << random_range(0, 5), code, value);
    else if (r < 68) access(1, CTRL, (random_range(0, 9) == 0 ? 0 : 1) | (random_range(0, 4) == 0 ? 2 : 0), code, value);
    else if (r < 78) access(random32() & 1, memory_address(random_range(0, 7), random_range(0, 255), random32() & 1), random32(), code, value);
    else access(0, 16'(4 * random_range(0, 47)), 0, code, value);
  endtask

  task automatic test_reset_random();
    watchdog_ns = 120000;
    load_stream("random");
    load_configuration("reset");
    load_expected(0, "reset_random");
    load_calibration("random", "random_workload", "workload");
    observation_table_loaded = 0;
    power_on();
    for (int round = 0; round < 3; round++) begin
      int kind;
      kind = (round + seed) % 3;

      // Random state
      note($sformatf("round %0d: random activity", round));
      source_current = SOURCE_UNKNOWN;
      source_next = SOURCE_NONE;
      stream_from_file = 0;
      adc.n0 = random_range(0, 4000);
      adc.enable = 1;
      adc.pause_percent = random_range(0, 50);
      repeat (random_range(20, 35)) random_operation();
      stream_from_file = 1;

      // Reset with traffic in flight
      background_on = 1;
      background_running = 1;
      fork
        begin
          while (background_on) random_operation();
          background_running = 0;
        end
      join_none
      fab_cycles(random_range(2, 20));
      note($sformatf("round %0d: %s", round, kind == RESET_DAC ? "compute reset" : kind == RESET_AHB ? "bus reset" : "both resets"));
      pulse_reset(kind, now_ps() + random_range(100, 3900));
      background_on = 0;
      wait (!background_running);
      adc.pause_percent = 0;

      if (kind == RESET_AHB) begin
        // The bus works and the compute side kept its state
        check_register(ID, ID_VALUE, "after a bus reset");
        write_register(LMS_THRESH, 123);
        check_register(LMS_THRESH, 123, "after a bus reset");
        write_register(CMD, STOP);
        write_register(CTRL, 1);
      end else begin
        first_access_after_compute_reset(ID, ID_VALUE, "random start");
        check_reset_values("random start");
        begin
          logic [15:0] addresses [$];
          logic [31:0] values [$];
          for (int k = 0; k < LANES; k++) begin
            addresses.push_back(delay_address(k));
            values.push_back(32'(signed'(configuration[32 * k + 31])));
          end
          write_burst(addresses, values, "reset delays");
          swap_to(SOURCE_FIRST, "nominal coefficients with delays");
        end
        dac_cycles(40);
      end
    end

    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // Calibration loop with two skewed lanes
  bit reload_on = 0;
  int reload_attempts = 0;

  // Try to reload every coefficient while the loop runs
  task automatic reload_attempts_task();
    int code;
    logic [31:0] value;
    int t;
    int a;
    t = 0;
    a = 0;
    while (reload_on) begin
      if (reload_attempts % 17 == 16) access(1, coef_all_address(a), 32'h1ff, code, value);
      else access(1, coef_address(t, a), 32'h1ff - 32'(t), code, value);
      if (code != ERROR) fail($sformatf("coefficient write in loop mode ended with %s", code_name(code)));
      reload_attempts++;
      a = (a + 1) % 32;
      if (a % 8 >= TAPS) a = (a / 8 + 1) * 8 % 32;
      if (a == 0) t = (t + 1) % LANES;
      if (a == 31) a = 0;
    end
  endtask

  task automatic test_loop();
    logic [31:0] value;
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] history [$];
    int last_iterations;
    longint j_first;
    longint first_j_first;
    int step;
    int target [LANES];
    watchdog_ns = 120000;
    step = 16;
    load_stream("sine");
    load_calibration("sine", "sine_calibration", "calibration");
    observation_table_loaded = 0;
    load_configuration("reset");
    load_expected(0, "reset_sine");
    capture_n0 = -3000;
    adc.n0 = capture_n0;
    adc.enable = 1;
    power_on();

    // Count samples for a while, then restart the numbering with a compute reset
    write_register(CAP_N0, 32'h1234_5678);
    dac_cycles(300);
    pulse_dac_reset(now_ps() + 300);
    wait_compute_ready();
    for (int k = 0; k < LANES; k++) target[k] = -int'($signed(skew_table[k]));
    write_register(CAP_N0, 32'(capture_n0));
    write_register(LMS_STEP, step);
    write_register(LMS_THRESH, 0);
    for (int k = 0; k < LANES; k++) addresses.push_back(delay_address(k));

    // Start the loop and try to reload coefficients across its updates
    source_current = SOURCE_UNKNOWN;
    adc.pause_percent = 10;
    write_register(CTRL, 3);
    dac_cycles(40);
    read_register(CAP_FIRST_J, value);
    first_j_first = value;
    reload_on = 1;
    fork
      reload_attempts_task();
    join_none
    last_iterations = 0;
    while (last_iterations < 1) begin
      fab_cycles(64);
      read_register(ITERATIONS, value);
      if (value != last_iterations) begin
        last_iterations = value;
        read_burst(addresses, values, "loop delays");
        note($sformatf("iteration %0d: DELAY[3] %0d, DELAY[10] %0d", last_iterations,
                       $signed(values[3]), $signed(values[10])));
        for (int k = 0; k < LANES; k++) begin
          int d;
          d = int'($signed(values[k]));
          if (target[k] == 0 && d != 0) fail($sformatf("lane %0d without skew moved to %0d", k, d));
          if (target[k] != 0 && last_iterations == 1 && d != (target[k] > 0 ? step : -step)) begin
            fail($sformatf("lane %0d moved to %0d in the first update, target %0d", k, d, target[k]));
          end
        end
        history = values;
      end
    end

    // Accumulators of the first pass match its captured data
    expect_capture(first_j_first, "first loop capture");
    begin
      logic [15:0] acc_addresses [$];
      logic [31:0] accumulators [$];
      for (int k = 0; k < LANES; k++) acc_addresses.push_back(acc_address(k));
      read_burst(acc_addresses, accumulators, "first loop accumulators");
      for (int k = 0; k < LANES; k++) begin
        if (accumulators[k] !== 32'(expected_accumulator[k])) begin
          fail($sformatf("first pass: ACC[%0d] reads %0d, model %0d", k, $signed(accumulators[k]), expected_accumulator[k]));
        end
      end
      note($sformatf("first capture j_first %0d, accumulators %p", first_j_first, expected_accumulator));
    end
    reload_on = 0;
    expect_code(1, delay_address(3), 0, ERROR, "DELAY in loop mode");
    expect_code(1, CMD, SWAP, ERROR, "swap in loop mode");
    expect_code(1, CTRL, 3, ERROR, "loop set while the loop runs");
    note($sformatf("%0d coefficient writes refused across the updates", reload_attempts));

    // Clear loop, let the iteration end with its update
    write_register(CTRL, 1);
    wait_engine_idle(30, "loop end", value);
    if (value[2]) fail($sformatf("STATUS 0x%08h after loop cleared", value));
    check_register(ITERATIONS, 2, "loop end");
    read_burst(addresses, values, "final delays");
    for (int k = 0; k < LANES; k++) begin
      int d;
      d = int'($signed(values[k]));
      if (target[k] == 0 && d != 0) fail($sformatf("lane %0d without skew ended at %0d", k, d));
      if (target[k] != 0 && (d - target[k] > step || target[k] - d > step)) begin
        fail($sformatf("lane %0d ended at %0d, target %0d, step %0d", k, d, target[k], step));
      end
    end
    note($sformatf("final DELAY[3] %0d (target %0d), DELAY[10] %0d (target %0d)",
                   $signed(values[3]), target[3], $signed(values[10]), target[10]));

    // Accumulators of the last pass match its captured data
    read_register(CAP_FIRST_J, value);
    j_first = value;
    note($sformatf("observation phases of the two captures: %0d and %0d", (first_j_first - 32) % 64, (j_first - 32) % 64));
    expect_capture(j_first, "last loop capture");
    check_memories(1, "last loop capture");
    begin
      logic [15:0] acc_addresses [$];
      logic [31:0] accumulators [$];
      for (int k = 0; k < LANES; k++) acc_addresses.push_back(acc_address(k));
      read_burst(acc_addresses, accumulators, "loop accumulators");
      for (int k = 0; k < LANES; k++) begin
        int d;
        if (accumulators[k] !== 32'(expected_accumulator[k])) begin
          fail($sformatf("ACC[%0d] reads %0d, model %0d", k, $signed(accumulators[k]), expected_accumulator[k]));
        end
        d = int'($signed(history[k]));
        if (expected_accumulator[k] > 0) d += step;
        else if (expected_accumulator[k] < 0) d -= step;
        if (values[k] !== 32'(d)) fail($sformatf("DELAY[%0d] %0d after the last update, model %0d", k, $signed(values[k]), d));
      end
      note($sformatf("last accumulators %p", expected_accumulator));
    end

    // No refused coefficient reached a tile
    for (int k = 0; k < LANES; k++) values[k] = 32'(signed'(configuration[32 * k + 31]));
    write_burst(addresses, values, "reset delays");
    swap_to(SOURCE_FIRST, "nominal coefficients after the loop");
    dac_cycles(100);
    $display("FIGURE cycles %0d", dac_edge);
  endtask

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("%0t BENCH FAIL: watchdog after %0d ns in test %s", $realtime, watchdog_ns, test_name);
        $finish;
      end
    end
  end

  // Test selection
  int    selected = 0;
  bit    finished = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int i = 0; i < 8; i++) void'(random32());
    clear_latency();
    note($sformatf("start, seed %0d, dac_clk period %0d ps, TAPS %0d", seed, dac_period_ps, TAPS));
    if (test_name == "reset_dac" || test_name == "reset_ahb" || test_name == "reset_both") begin
      selected = 4;
    end else if (test_name == "workload" || test_name == "datapath" || test_name == "ahb" || test_name == "reset_random"
                 || test_name == "loop") begin
      selected = test_name == "workload" ? 1 : test_name == "datapath" ? 2 : test_name == "ahb" ? 3
                 : test_name == "reset_random" ? 5 : 7;
    end else begin
      fail({"unknown test ", test_name});
      finished = 1;
    end
    wait (finished);
    errors += ahb.protocol_errors;
    note($sformatf("%0d outputs checked, %0d transfers, %0d errors", outputs_checked, ahb.transfers_done, errors));
    if (ahb.okay_wait_max >= 0) note($sformatf("OKAY after %0d to %0d wait states", ahb.okay_wait_min, ahb.okay_wait_max));
    if (ahb.error_wait_max >= 0) note($sformatf("ERROR after %0d to %0d wait states", ahb.error_wait_min, ahb.error_wait_max));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Each test runs in its own process
  initial begin
    wait (selected == 1);
    test_workload();
    finished = 1;
  end

  initial begin
    wait (selected == 2);
    test_datapath();
    finished = 1;
  end

  initial begin
    wait (selected == 3);
    test_ahb();
    finished = 1;
  end

  initial begin
    wait (selected == 4);
    test_reset_sweep(test_name == "reset_dac" ? RESET_DAC : test_name == "reset_ahb" ? RESET_AHB : RESET_BOTH);
    finished = 1;
  end

  initial begin
    wait (selected == 5);
    test_reset_random();
    finished = 1;
  end

  initial begin
    wait (selected == 7);
    test_loop();
    finished = 1;
  end

endmodule
