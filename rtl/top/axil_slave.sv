// AXI4-Lite slave

module axil_slave (
  input  logic        axi_clock,
  input  logic        bus_reset,
  input  logic        bus_core_hold,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        bridge_busy,
  input  logic        answer_valid,
  input  logic        answer_error,
  input  logic [31:0] answer_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ABORTED,
    RESPOND
  } slave_state_t;

  slave_state_t state;
  logic         accept_read;
  logic         accept_write;
  logic         accept;
  logic         can_accept;
  logic         strobe_error;
  logic         response_taken;

  // Decode the handshakes
  assign accept_read = s_axil_arready && s_axil_arvalid;
  assign accept_write = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign accept = accept_read || accept_write;
  assign strobe_error = s_axil_wstrb != 4'hF;
  assign response_taken = (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready);

  // Offer ready only to a valid already seen, one channel at a time
  assign can_accept = state == IDLE && !accept && !bus_core_hold && !bridge_busy;

  always_ff @(posedge axi_clock) begin
    if (bus_reset) begin
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      s_axil_arready <= can_accept && s_axil_arvalid;
      s_axil_awready <= can_accept && !s_axil_arvalid && s_axil_awvalid && s_axil_wvalid;
      s_axil_wready <= can_accept && !s_axil_arvalid && s_axil_awvalid && s_axil_wvalid;
    end
  end

  // Capture the access
  // A ready is raised only to a valid already seen, which must stay high, so the ready alone loads the registers and keeps the ports off the enable.
  always_ff @(posedge axi_clock) begin
    if (s_axil_arready) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr[15:2];
    end else if (s_axil_awready) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr[15:2];
      request_wdata <= s_axil_wdata;
    end
  end

  // Track the access from acceptance to response
  // A core reset seen before the answer turns the access into SLVERR, given once the hold ends.
  always_ff @(posedge axi_clock) begin
    if (bus_reset) begin
      state <= IDLE;
      request <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (accept && bus_core_hold) begin
            state <= ABORTED;
          end else if (accept_write && strobe_error) begin
            state <= RESPOND;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= SLVERR;
          end else if (accept) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (bus_core_hold) begin
            state <= ABORTED;
            request <= 1'b0;
          end else if (answer_valid) begin
            state <= RESPOND;
            request <= 1'b0;
            s_axil_bvalid <= request_write;
            s_axil_bresp <= answer_error ? SLVERR : OKAY;
            s_axil_rvalid <= !request_write;
            s_axil_rresp <= answer_error ? SLVERR : OKAY;
          end
        end
        ABORTED: begin
          if (!bus_core_hold) begin
            state <= RESPOND;
            s_axil_bvalid <= request_write;
            s_axil_bresp <= SLVERR;
            s_axil_rvalid <= !request_write;
            s_axil_rresp <= SLVERR;
          end
        end
        default: begin
          if (response_taken) begin
            state <= IDLE;
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Return read data with an OKAY answer only
  always_ff @(posedge axi_clock) begin
    if (state == WAIT && answer_valid && !bus_core_hold) begin
      s_axil_rdata <= answer_error ? 32'd0 : answer_rdata;
    end else if (state != RESPOND) begin
      s_axil_rdata <= 32'd0;
    end
  end

endmodule
