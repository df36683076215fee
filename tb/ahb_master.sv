// AHB-Lite bus master and response checker

module ahb_master (
  input  logic        fab_clk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // Result codes
  localparam int PENDING = 0;
  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int ABANDONED = 3;
  localparam int PROBE = 4;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    bit          pipelined;
    int          id;
  } request_t;

  request_t queue [$];
  int next_id = 1;

  // Per transfer results
  int          result_code [int];
  logic [31:0] result_data [int];
  int          result_waits [int];
  realtime     result_taken_time [int];
  realtime     result_done_time [int];

  // Statistics and protocol errors
  int protocol_errors = 0;
  int wait_min = 1000;
  int wait_max = -1;
  int okay_wait_min = 1000;
  int okay_wait_max = -1;
  int error_wait_min = 1000;
  int error_wait_max = -1;
  int transfers_done = 0;
  int hang_limit = 2000;
  event done_event;

  // Bus state
  bit       address_busy = 0;
  request_t address_request;
  bit       data_busy = 0;
  request_t data_request;
  int       data_waits = 0;
  bit       error_first = 0;
  bit       reset_previous = 1;
  logic [31:0] noise = 32'h1357_9bdf;

  // Report a protocol error
  function automatic void protocol_error(string text);
    protocol_errors++;
    if (protocol_errors <= 20) begin
      $display("%0t ERROR: AHB protocol: %s", $realtime, text);
    end
  endfunction

  // Finish a transfer
  function automatic void finish(int id, int code, logic [31:0] data, int waits);
    result_code[id] = code;
    result_data[id] = data;
    result_waits[id] = waits;
    result_done_time[id] = $realtime;
    if (code == OKAY || code == ERROR) begin
      transfers_done++;
      if (waits < wait_min) wait_min = waits;
      if (waits > wait_max) wait_max = waits;
    end
    if (code == OKAY) begin
      if (waits < okay_wait_min) okay_wait_min = waits;
      if (waits > okay_wait_max) okay_wait_max = waits;
    end
    if (code == ERROR) begin
      if (waits < error_wait_min) error_wait_min = waits;
      if (waits > error_wait_max) error_wait_max = waits;
    end
  endfunction

  // Queue a transfer and return its id
  function automatic int issue(bit write, logic [15:0] address, logic [31:0] data,
                               logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10,
                               bit select = 1, bit pipelined = 0);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.trans = trans;
    request.select = select;
    request.pipelined = pipelined;
    request.id = next_id;
    next_id++;
    result_code[request.id] = PENDING;
    result_data[request.id] = 'x;
    result_waits[request.id] = 0;
    queue.push_back(request);
    return request.id;
  endfunction

  // Wait for a transfer to end
  task automatic wait_done(int id);
    while (result_code[id] == PENDING) @(done_event);
  endtask

  // Wait until nothing is queued or in flight
  task automatic wait_idle();
    while (queue.size() != 0 || address_busy || data_busy) @(done_event);
  endtask

  // Drop every queued transfer that has not started
  function automatic void flush();
    while (queue.size() != 0) begin
      request_t request;
      request = queue.pop_front();
      finish(request.id, ABANDONED, 'x, 0);
    end
  endfunction

  // Step the bus at each fabric edge
  always @(posedge fab_clk) begin
    logic ready_now;
    logic readyout_now;
    logic response_now;
    logic [31:0] rdata_now;
    logic reset_now;
    bit read_end;

    ready_now = hready;
    readyout_now = hreadyout;
    response_now = hresp;
    rdata_now = hrdata;
    reset_now = hresetn;
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};

    if (!reset_now) begin
      // Check the outputs once the slave has seen the reset
      if (!reset_previous) begin
        if (!readyout_now || response_now) protocol_error("hreadyout low or hresp high during ahb_hresetn");
        if (rdata_now !== 32'h0) protocol_error("hrdata not 0 during ahb_hresetn");
      end

      // Abandon the transfers in flight at the first reset edge
      if (reset_previous) begin
        if (data_busy) finish(data_request.id, ABANDONED, 'x, data_waits);
        if (address_busy) finish(address_request.id, ABANDONED, 'x, 0);
        data_busy = 0;
        address_busy = 0;
        error_first = 0;
      end
    end else begin
      // Check the data phase response
      read_end = 0;
      if (data_busy) begin
        if (!readyout_now) begin
          if (response_now) begin
            if (error_first) protocol_error("ERROR first cycle repeated");
            error_first = 1;
          end else begin
            if (error_first) protocol_error("ERROR response without its second cycle");
            data_waits++;
            if (data_waits > hang_limit) begin
              protocol_error($sformatf("transfer to 0x%04h hangs", data_request.address));
              finish(data_request.id, ABANDONED, 'x, data_waits);
              data_busy = 0;
            end
          end
        end else begin
          if (error_first && !response_now) protocol_error("ERROR second cycle with hresp low");
          if (!error_first && response_now) protocol_error("one-cycle ERROR response");
          read_end = !data_request.write && !response_now;
          finish(data_request.id, response_now ? ERROR : OKAY, rdata_now, data_waits);
          data_busy = 0;
          error_first = 0;
        end
      end else if (reset_previous) begin
        if (!readyout_now || response_now) begin
          protocol_error($sformatf("response without a transfer (hreadyout %0b, hresp %0b)", readyout_now, response_now));
        end
      end
      if (!read_end && rdata_now !== 32'h0 && reset_previous) begin
        protocol_error($sformatf("hrdata 0x%08h outside the last cycle of an OKAY read", rdata_now));
      end

      // Move the address phase to the data phase
      if (address_busy && ready_now) begin
        address_busy = 0;
        if (address_request.select && address_request.trans[1]) begin
          data_busy = 1;
          data_request = address_request;
          data_waits = 0;
          error_first = 0;
          result_taken_time[data_request.id] = $realtime;
        end else begin
          finish(address_request.id, PROBE, 'x, 0);
        end
      end
    end

    // Present the next address phase
    if (!address_busy && queue.size() != 0) begin
      if (queue[0].pipelined || !data_busy) begin
        address_request = queue.pop_front();
        address_busy = 1;
      end
    end

    // Drive the bus
    if (address_busy) begin
      hsel <= address_request.select;
      haddr <= address_request.address;
      htrans <= address_request.trans;
      hwrite <= address_request.write;
      hsize <= address_request.size;
    end else begin
      hsel <= 0;
      haddr <= noise[15:0];
      htrans <= 2'b00;
      hwrite <= noise[16];
      hsize <= noise[19:17];
    end
    if (data_busy && data_request.write) begin
      hwdata <= data_request.data;
    end else begin
      hwdata <= noise ^ 32'ha5a5_0f0f;
    end

    reset_previous = reset_now;
    ->done_event;
  end

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = 0;
  end

endmodule
