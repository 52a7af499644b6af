// Register bus bridge

module register_bridge #(
  parameter int CHAINS = dpd_pkg::DPD_NUM_CHAINS
) (
  input  logic                 clk,
  input  logic                 core_reset_n,
  input  logic                 phase_enable,
  input  logic                 core_hold,
  input  logic                 request,
  input  logic                 request_write,
  input  logic [13:0]          request_address,
  input  logic [31:0]          request_wdata,
  output logic                 bridge_busy,
  output logic                 answer_valid,
  output logic                 answer_error,
  output logic [31:0]          answer_rdata,
  output logic                 top_select,
  output logic                 top_write,
  output logic [9:0]           top_address,
  output logic [31:0]          top_wdata,
  input  logic [31:0]          top_rdata,
  input  logic                 top_error,
  output logic [CHAINS-1:0]    chain_select,
  output logic                 chain_write,
  output logic [9:0]           chain_address,
  output logic [31:0]          chain_wdata,
  input  logic [CHAINS-1:0]    response_ack,
  input  logic [CHAINS-1:0]    response_error,
  input  logic [CHAINS*32-1:0] response_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    CHAIN_WAIT,
    ANSWER
  } bridge_state_t;

  bridge_state_t     state;
  logic              start;
  logic [3:0]        window;
  logic              chain_window;
  logic [CHAINS-1:0] window_select;
  logic              hub_ack;
  logic              hub_error;
  logic [31:0]       hub_rdata;
  logic [31:0]       merged_rdata;

  // Decode the window of a new request
  // The request comes from the axi_clk domain, which has a fixed phase to clk, so it is sampled directly.
  assign start = state == IDLE && request && !core_hold;
  assign window = request_address[13:10];
  assign chain_window = window >= 4'd1 && window <= 4'(CHAINS);

  always_comb begin
    for (int k = 0; k < CHAINS; k++) begin
      window_select[k] = window == 4'(k + 1);
    end
  end

  // Top registers answer in the same cycle
  assign top_select = start && window == 4'd0;
  assign top_write = request_write;
  assign top_address = request_address[9:0];
  assign top_wdata = request_wdata;

  // Issue a chain request into the spine
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      chain_select <= '0;
    end else if (start && chain_window) begin
      chain_select <= window_select;
    end else begin
      chain_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && chain_window) begin
      chain_write <= request_write;
      chain_address <= request_address[9:0];
      chain_wdata <= request_wdata;
    end
  end

  // Merge the chain answers at the hub
  // A chain drives reg_rdata to zero outside its answer cycle, so the answers are ORed.
  always_comb begin
    merged_rdata = '0;
    for (int k = 0; k < CHAINS; k++) begin
      merged_rdata = merged_rdata | response_rdata[k*32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      hub_ack <= 1'b0;
      hub_error <= 1'b0;
    end else begin
      hub_ack <= |response_ack;
      hub_error <= |(response_ack & response_error);
    end
  end

  always_ff @(posedge clk) begin
    hub_rdata <= merged_rdata;
  end

  // Hold each answer until the slave drops its request
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start && chain_window) begin
            state <= CHAIN_WAIT;
          end else if (start) begin
            state <= ANSWER;
          end
        end
        CHAIN_WAIT: begin
          if (hub_ack) begin
            state <= ANSWER;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Register the answer
  // Windows past the last chain get SLVERR without asking any chain.
  always_ff @(posedge clk) begin
    if (top_select) begin
      answer_error <= top_error;
      answer_rdata <= top_rdata;
    end else if (start && !chain_window) begin
      answer_error <= 1'b1;
      answer_rdata <= 32'd0;
    end else if (state == CHAIN_WAIT && hub_ack) begin
      answer_error <= hub_error;
      answer_rdata <= hub_rdata;
    end
  end

  // Show the state to the slave on edges between axi_clk edges
  // The answer data is loaded with the state change, so it is stable by the time answer_valid is seen.
  always_ff @(posedge clk) begin
    if (phase_enable) begin
      bridge_busy <= state != IDLE;
      answer_valid <= state == ANSWER;
    end
  end

endmodule
