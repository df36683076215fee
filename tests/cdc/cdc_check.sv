// Register crossing properties

module cdc_check #(
  parameter int MIN_DAC_EDGES = 2,
  parameter int MAX_DAC_EDGES = 6,
  parameter int RESPONSE_LIMIT = 24
) (
  input logic        fab_toggle,
  input logic        dac_toggle,
  input logic        hresetn_choice,
  input logic        dac_rst_n,
  input logic        hsel_choice,
  input logic [1:0]  htrans_choice,
  input logic        hwrite_choice,
  input logic [2:0]  hsize_choice,
  input logic [1:0]  offset_choice,
  input logic        watch_choice,
  input logic [31:0] hwdata_choice,
  input logic        perform_choice,
  input logic        done_choice,
  input logic [31:0] read_data_choice,
  input logic        error_choice
);

  // Clocks of free phase and ratio
  logic fab_clk;
  logic dac_clk;
  logic fab_clk_before;
  logic dac_clk_before;
  logic fab_edge;
  logic dac_edge;
  logic [3:0] dac_edges_since_fab = 4'(MIN_DAC_EDGES);

  always @($global_clock) begin
    fab_clk <= fab_clk ^ fab_toggle;
    dac_clk <= dac_clk ^ dac_toggle;
    fab_clk_before <= fab_clk;
    dac_clk_before <= dac_clk;
  end

  assign fab_edge = fab_clk && !fab_clk_before;
  assign dac_edge = dac_clk && !dac_clk_before;

  // Keep the ratio between MIN and MAX dac edges in each fab period
  always @($global_clock) begin
    if (fab_edge) begin
      dac_edges_since_fab <= 4'd0;
    end else if (dac_edge) begin
      dac_edges_since_fab <= dac_edges_since_fab + 4'd1;
    end
  end

  always @* begin
    if (fab_edge) begin
      assume (dac_edges_since_fab >= 4'(MIN_DAC_EDGES));
    end
    assume (dac_edges_since_fab <= 4'(MAX_DAC_EDGES));
  end

  // AHB reset, released on a fab_clk edge
  logic ahb_hresetn;

  always_ff @(posedge fab_clk) begin
    ahb_hresetn <= hresetn_choice;
  end

  // Count the edges that sample each reset low
  logic hresetn_before;
  logic dac_rst_n_before;
  logic [3:0] hresetn_fab_count = 4'd0;
  logic [3:0] hresetn_dac_count = 4'd0;
  logic [3:0] dac_reset_fab_count = 4'd0;
  logic [3:0] dac_reset_dac_count = 4'd0;
  logic [3:0] hresetn_fab_total;
  logic [3:0] hresetn_dac_total;
  logic [3:0] dac_reset_fab_total;
  logic [3:0] dac_reset_dac_total;

  always_comb begin
    hresetn_fab_total = 4'd0;
    hresetn_dac_total = 4'd0;
    dac_reset_fab_total = 4'd0;
    dac_reset_dac_total = 4'd0;
    if (!hresetn_before) begin
      hresetn_fab_total = hresetn_fab_count + 4'(fab_edge && (hresetn_fab_count != 4'd15));
      hresetn_dac_total = hresetn_dac_count + 4'(dac_edge && (hresetn_dac_count != 4'd15));
    end
    if (!dac_rst_n_before) begin
      dac_reset_fab_total = dac_reset_fab_count + 4'(fab_edge && (dac_reset_fab_count != 4'd15));
      dac_reset_dac_total = dac_reset_dac_count + 4'(dac_edge && (dac_reset_dac_count != 4'd15));
    end
  end

  always @($global_clock) begin
    hresetn_before <= ahb_hresetn;
    dac_rst_n_before <= dac_rst_n;
    hresetn_fab_count <= hresetn_fab_total;
    hresetn_dac_count <= hresetn_dac_total;
    dac_reset_fab_count <= dac_reset_fab_total;
    dac_reset_dac_count <= dac_reset_dac_total;
  end

  // Start in both resets and hold each for its minimum length
  always @* begin
    if ($initstate) begin
      assume (!fab_clk && !dac_clk);
      assume (!ahb_hresetn);
      assume (!dac_rst_n);
      assume (!hresetn_before);
      assume (!dac_rst_n_before);
    end
    if (ahb_hresetn && !hresetn_before) begin
      assume (hresetn_fab_total >= 4'd2);
      assume (hresetn_dac_total >= 4'd3);
    end
    if (dac_rst_n && !dac_rst_n_before) begin
      assume (dac_reset_fab_total >= 4'd3);
      assume (dac_reset_dac_total >= 4'd4);
    end
  end

  // Count fab edges since the compute reset pin was last low
  logic [3:0] fab_edges_since_dac_reset = 4'd0;

  always @($global_clock) begin
    if (!dac_rst_n) begin
      fab_edges_since_dac_reset <= 4'd0;
    end else if (fab_edge && (fab_edges_since_dac_reset != 4'd15)) begin
      fab_edges_since_dac_reset <= fab_edges_since_dac_reset + 4'd1;
    end
  end

  // Design: compute reset synchronizer, slave and crossing
  logic        rst_n;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        transfer_load;
  logic [15:0] transfer_address;
  logic        transfer_write;
  logic        transfer_raise;
  logic [31:0] transfer_write_data;
  logic        transfer_ready;
  logic        transfer_answered;
  logic        transfer_error;
  logic [31:0] transfer_read_data;
  logic        compute_reset;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        fabric_reset;

  reset_synchronizer dac_reset_synchronizer (
    .clk         (dac_clk),
    .reset_in_n  (dac_rst_n),
    .reset_out_n (rst_n)
  );

  ahb_slave slave (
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

  cdc_handshake crossing (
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

  // AHB master: one transfer, chosen freely, is watched. Only it uses
  // address bit 2, so its access is known by the address. The master may
  // drive transfers during the AHB reset too, which the slave must ignore.
  logic accept;
  logic watch_taken = 1'b0;
  logic watch_allowed;

  assign ahb_hready = ahb_hreadyout;
  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign watch_allowed = !watch_taken && !(accept && ahb_haddr[2]);

  always_ff @(posedge fab_clk) begin
    if (ahb_hready || !hresetn_choice) begin
      ahb_hsel <= hsel_choice;
      ahb_htrans <= htrans_choice;
      ahb_hwrite <= hwrite_choice;
      ahb_hsize <= hsize_choice;
      ahb_haddr <= {13'd0, watch_allowed && watch_choice, offset_choice};
    end
    if (ahb_hready) begin
      ahb_hwdata <= hwdata_choice;
    end
  end

  // Sequencer model: performs each access once, then answers
  localparam logic [1:0] SEQUENCER_IDLE = 2'd0;
  localparam logic [1:0] SEQUENCER_PENDING = 2'd1;
  localparam logic [1:0] SEQUENCER_PERFORMED = 2'd2;

  logic [1:0]  sequencer_state;
  logic [1:0]  sequencer_wait;
  logic        sequencer_watched;
  logic        sequencer_write;
  logic [15:0] sequencer_address;
  logic [31:0] sequencer_write_data;
  logic        sequencer_started = 1'b0;

  // What happened to the watched access
  logic [1:0]  watched_performed = 2'd0;
  logic        watched_write = 1'b0;
  logic [31:0] watched_write_data = 32'd0;
  logic        watched_answered = 1'b0;
  logic        watched_error = 1'b0;
  logic [31:0] watched_read_value = 32'd0;

  always_ff @(posedge dac_clk) begin
    access_done <= 1'b0;
    if (!rst_n || fabric_reset) begin
      sequencer_state <= SEQUENCER_IDLE;
      sequencer_started <= 1'b1;
    end else if (!sequencer_started) begin
      sequencer_state <= SEQUENCER_IDLE;
    end else if (access_valid) begin
      assert (sequencer_state == SEQUENCER_IDLE);
      sequencer_state <= SEQUENCER_PENDING;
      sequencer_wait <= 2'd0;
      sequencer_watched <= access_address[2];
      sequencer_write <= access_write;
      sequencer_address <= access_address;
      sequencer_write_data <= access_write_data;
    end else if (sequencer_state != SEQUENCER_IDLE) begin
      assert (access_address == sequencer_address);
      assert (access_write == sequencer_write);
      assert (access_write_data == sequencer_write_data);
      if (sequencer_state == SEQUENCER_PENDING) begin
        if (perform_choice || (sequencer_wait == 2'd3)) begin
          sequencer_state <= SEQUENCER_PERFORMED;
          sequencer_wait <= 2'd0;
          if (sequencer_watched) begin
            watched_performed <= watched_performed + 2'd1;
            watched_write <= sequencer_write;
            watched_write_data <= sequencer_write_data;
          end
        end else begin
          sequencer_wait <= sequencer_wait + 2'd1;
        end
      end else begin
        if (done_choice || (sequencer_wait == 2'd3)) begin
          sequencer_state <= SEQUENCER_IDLE;
          access_done <= 1'b1;
          access_read_data <= read_data_choice;
          access_error <= error_choice;
          if (sequencer_watched) begin
            watched_answered <= 1'b1;
            watched_read_value <= read_data_choice;
            watched_error <= error_choice;
          end
        end else begin
          sequencer_wait <= sequencer_wait + 2'd1;
        end
      end
    end
  end

  // Follow the data phase on the bus
  logic        data_phase;
  logic        phase_watched;
  logic        phase_write;
  logic        phase_malformed;
  logic [31:0] phase_write_data;
  logic        phase_reset_near;
  logic [4:0]  phase_cycles;
  logic        last_reset;
  logic        last_error_first;
  logic        watched_refused = 1'b0;
  logic        reset_near;

  assign reset_near = fab_edges_since_dac_reset < 4'd8;

  always_ff @(posedge fab_clk) begin
    last_reset <= !ahb_hresetn;
    last_error_first <= ahb_hresetn && ahb_hresp && !ahb_hreadyout;
    if (!ahb_hresetn) begin
      data_phase <= 1'b0;
    end else begin
      // Check the cycle that ends at this edge
      if (last_reset) begin
        assert (ahb_hreadyout && !ahb_hresp);
      end
      if (last_error_first) begin
        assert (ahb_hresp && ahb_hreadyout);
      end
      if (ahb_hresp && ahb_hreadyout) begin
        assert (last_error_first);
      end
      if (!data_phase) begin
        assert (ahb_hreadyout && !ahb_hresp);
      end
      if (!(data_phase && ahb_hreadyout && !ahb_hresp && !phase_write)) begin
        assert (ahb_hrdata == 32'd0);
      end
      if (data_phase && !ahb_hreadyout) begin
        assert (phase_cycles < 5'(RESPONSE_LIMIT));
        phase_cycles <= phase_cycles + 5'd1;
        if (reset_near) begin
          phase_reset_near <= 1'b1;
        end
      end

      // Judge the watched transfer's response
      if (data_phase && ahb_hreadyout && phase_watched) begin
        if (!ahb_hresp) begin
          assert (!phase_malformed);
          assert (watched_performed == 2'd1);
          assert (watched_answered && !watched_error);
          assert (watched_write == phase_write);
          if (phase_write) begin
            assert (watched_write_data == phase_write_data);
          end else begin
            assert (ahb_hrdata == watched_read_value);
          end
        end else if (phase_malformed) begin
          assert (watched_performed == 2'd0);
          watched_refused <= 1'b1;
        end else if (!phase_reset_near) begin
          assert (watched_performed == 2'd1);
          assert (watched_answered && watched_error);
        end
      end

      // Open a data phase
      if (!(data_phase && !ahb_hreadyout)) begin
        data_phase <= accept;
        phase_watched <= ahb_haddr[2];
        phase_write <= ahb_hwrite;
        phase_malformed <= (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
        phase_cycles <= 5'd0;
        phase_reset_near <= reset_near;
        if (accept && ahb_haddr[2]) begin
          watch_taken <= 1'b1;
        end
      end
      if (data_phase && !ahb_hreadyout && phase_write) begin
        phase_write_data <= ahb_hwdata;
      end
    end
  end

  // Access once at most, and never after a local refusal
  always @* begin
    assert (watched_performed <= 2'd1);
    if (watched_refused) begin
      assert (watched_performed == 2'd0);
    end
  end

  // Reach the interesting ends
  always_ff @(posedge fab_clk) begin
    if (ahb_hresetn && data_phase && ahb_hreadyout && phase_watched) begin
      cover (!ahb_hresp && !phase_write);
      cover (!ahb_hresp && phase_write);
      cover (ahb_hresp && !phase_malformed && phase_reset_near && watched_performed == 2'd0);
      cover (ahb_hresp && !phase_malformed && !phase_reset_near);
    end
  end

endmodule
