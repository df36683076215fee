// AHB-Lite register slave

module ahb_slave (
  input  logic        fab_clk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // fabric half of the crossing
  output logic        transfer_load,
  output logic [15:0] transfer_address,
  output logic        transfer_write,
  output logic        transfer_raise,
  output logic [31:0] transfer_write_data,
  input  logic        transfer_ready,
  input  logic        transfer_answered,
  input  logic        transfer_error,
  input  logic [31:0] transfer_read_data,
  input  logic        compute_reset
);

  // Data phase states
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_HOLD = 2'd1;
  localparam logic [1:0] PHASE_REQUEST = 2'd2;
  localparam logic [1:0] PHASE_ERROR = 2'd3;

  logic [1:0] phase;
  logic       data_write;
  logic       accept;
  logic       malformed;
  logic       refuse;

  // Take an address phase while this slave's last data phase ends. Nothing
  // is taken during the AHB reset, because the held registers of the
  // crossing have no reset and the compute side may still be reading them.
  assign accept = ahb_hresetn && ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign malformed = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
  assign refuse = malformed || compute_reset;

  // Hand the transfer to the crossing
  assign transfer_load = accept && !refuse;
  assign transfer_address = ahb_haddr;
  assign transfer_write = ahb_hwrite;
  assign transfer_write_data = ahb_hwdata;

  // Raise a read in its address phase and a write once its data is on the bus
  always_comb begin
    transfer_raise = 1'b0;
    if (ahb_hresetn && transfer_ready) begin
      if (phase == PHASE_HOLD) begin
        transfer_raise = 1'b1;
      end else if (transfer_load && !ahb_hwrite) begin
        transfer_raise = 1'b1;
      end
    end
  end

  // Remember the direction for the response
  always_ff @(posedge fab_clk) begin
    if (accept) begin
      data_write <= ahb_hwrite;
    end
  end

  // Drive the data phase
  always_ff @(posedge fab_clk) begin
    if (!ahb_hresetn) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= 32'd0;
      case (phase)
        PHASE_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (accept) begin
            ahb_hreadyout <= 1'b0;
            if (refuse) begin
              phase <= PHASE_ERROR;
              ahb_hresp <= 1'b1;
            end else if (transfer_raise) begin
              phase <= PHASE_REQUEST;
            end else begin
              phase <= PHASE_HOLD;
            end
          end
        end
        PHASE_HOLD: begin
          if (compute_reset) begin
            phase <= PHASE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (transfer_raise) begin
            phase <= PHASE_REQUEST;
          end
        end
        PHASE_REQUEST: begin
          if (transfer_answered) begin
            if (transfer_error) begin
              phase <= PHASE_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              phase <= PHASE_IDLE;
              ahb_hreadyout <= 1'b1;
              if (!data_write) begin
                ahb_hrdata <= transfer_read_data;
              end
            end
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
