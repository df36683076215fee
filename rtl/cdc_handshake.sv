// Register crossing handshake

module cdc_handshake (
  // fabric half
  input  logic        fab_clk,
  input  logic        ahb_hresetn,
  input  logic        transfer_load,
  input  logic [15:0] transfer_address,
  input  logic        transfer_write,
  input  logic        transfer_raise,
  input  logic [31:0] transfer_write_data,
  output logic        transfer_ready,
  output logic        transfer_answered,
  output logic        transfer_error,
  output logic [31:0] transfer_read_data,
  output logic        compute_reset,

  // compute half
  input  logic        dac_clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error,
  output logic        fabric_reset
);

  // Compute half states
  localparam logic [1:0] WAIT_IDLE = 2'd0;
  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] ANSWER = 2'd3;

  // Fabric half
  logic        request;
  logic        request_tag;
  logic [15:0] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic [1:0]  settle;
  logic        raise_write;

  // Compute half
  logic [1:0]  state;
  logic        acknowledge;
  logic        acknowledge_tag;
  logic [31:0] answer_data;
  logic        answer_error;
  logic        take;
  logic        refuse;
  logic        finish;

  // Synchronized views of the other domain
  logic        acknowledge_seen;
  logic        compute_running;
  logic        request_seen;
  logic        fabric_running;

  // Synchronize acknowledge and the compute reset into fab_clk
  synchronizer acknowledge_synchronizer (
    .clk      (fab_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  synchronizer compute_reset_synchronizer (
    .clk      (fab_clk),
    .data_in  (rst_n),
    .data_out (compute_running)
  );

  // Synchronize request and the AHB reset into dac_clk
  synchronizer request_synchronizer (
    .clk      (dac_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  synchronizer fabric_reset_synchronizer (
    .clk      (dac_clk),
    .data_in  (ahb_hresetn),
    .data_out (fabric_running)
  );

  // Fabric half status
  assign compute_reset = !compute_running;
  assign transfer_ready = settle[1] && !request && !acknowledge_seen && compute_running;
  assign transfer_answered = request && acknowledge_seen && (acknowledge_tag == request_tag);
  assign transfer_error = answer_error;
  assign transfer_read_data = answer_data;

  // Hold address and direction of a transfer that will cross. These
  // registers have no reset, so that a reset of either domain can't change
  // them while the other domain still samples them.
  always_ff @(posedge fab_clk) begin
    if (transfer_load) begin
      held_address <= transfer_address;
      held_write <= transfer_write;
    end
  end

  // Hold write data from the edge that raises the request
  assign raise_write = transfer_load ? transfer_write : held_write;

  always_ff @(posedge fab_clk) begin
    if (transfer_raise && raise_write) begin
      held_write_data <= transfer_write_data;
    end
  end

  // Raise the request, and drop it only when answered. After the AHB reset
  // the first request waits two edges, so that the acknowledge it checks was
  // sampled after the compute half began to clear; an acknowledge raised
  // just before that clear can't then pass for the answer to the new request.
  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn) begin
      request <= 1'b0;
      request_tag <= 1'b0;
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
      if (transfer_raise) begin
        request <= 1'b1;
        request_tag <= !request_tag;
      end else if (transfer_answered) begin
        request <= 1'b0;
      end
    end
  end

  // Take a request that the compute half has not served yet
  assign fabric_reset = !fabric_running;
  assign take = (state == IDLE) && request_seen && !fabric_reset;

  // Offer the held transfer to the sequencer
  assign access_valid = take && rst_n;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_write_data;

  // Step the compute half. Only the AHB reset clears it, and it then takes
  // no request until it has seen the request low, because the one it sees
  // may have been answered or dropped already. The compute reset leaves it
  // running: a request that arrives during that reset, or whose access the
  // sequencer dropped, is answered with an error, so every request the
  // slave raises gets exactly one answer, and an answer already given stays.
  always_ff @(posedge dac_clk) begin
    if (fabric_reset) begin
      state <= WAIT_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (take && !rst_n) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end else if (take) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!rst_n || access_done) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Return the tag of the request being served
  always_ff @(posedge dac_clk) begin
    if (take) begin
      acknowledge_tag <= request_tag;
    end
  end

  // Hold the answer, without reset like the held transfer
  assign refuse = (take && !rst_n) || ((state == BUSY) && !rst_n);
  assign finish = (state == BUSY) && rst_n && access_done;

  always_ff @(posedge dac_clk) begin
    if (!fabric_reset && finish) begin
      answer_data <= access_read_data;
    end
  end

  always_ff @(posedge dac_clk) begin
    if (!fabric_reset && (finish || refuse)) begin
      answer_error <= refuse || access_error;
    end
  end

endmodule
