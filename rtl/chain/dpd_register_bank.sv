// Chain register bank

module dpd_register_bank #(
  parameter int NUM_TAPS       = 2,
  parameter int LOOP_DELAY_MIN = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_sel,
  input  logic                   reg_we,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   reg_ack,
  output logic                   reg_err,
  input  logic [2:0]             state,
  input  logic [2:0]             target,
  input  logic                   tables_valid,
  input  logic                   adapt_busy,
  input  logic                   commit_done,
  input  logic                   block_done,
  output logic [3:0]             mag_shift,
  output logic [4:0]             mu_shift,
  output logic [8:0]             loop_delay,
  output logic [15:0]            adapt_len,
  output logic                   state_write,
  output logic [2:0]             state_request,
  output logic                   loop_delay_write,
  output logic [5:0]             shadow_addr_d,
  output logic [NUM_TAPS-1:0]    shadow_ren_d,
  output logic [NUM_TAPS-1:0]    shadow_wen_d,
  output logic [63:0]            shadow_wdata_d,
  input  logic [NUM_TAPS*64-1:0] shadow_rdata_q
);

  localparam logic [2:0] STATE_LOAD = 3'd2;

  localparam logic [2:0] ADDR_CHAIN_INFO   = 3'd0;
  localparam logic [2:0] ADDR_STATE        = 3'd1;
  localparam logic [2:0] ADDR_MAG_SHIFT    = 3'd2;
  localparam logic [2:0] ADDR_MU_SHIFT     = 3'd3;
  localparam logic [2:0] ADDR_LOOP_DELAY   = 3'd4;
  localparam logic [2:0] ADDR_ADAPT_LEN    = 3'd5;
  localparam logic [2:0] ADDR_COMMIT_COUNT = 3'd6;
  localparam logic [2:0] ADDR_BLOCK_COUNT  = 3'd7;

  localparam logic [8:0] DELAY_MIN = 9'(LOOP_DELAY_MIN);
  localparam logic [8:0] DELAY_MAX = 9'd256;

  // Request registers
  logic        sel_q;
  logic        we_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q <= 1'b0;
    end else begin
      sel_q <= reg_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_sel) begin
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Decode the request
  logic       csr_space;
  logic       csr_read_only;
  logic       shadow_space;
  logic [1:0] tap;
  logic       shadow_allowed;
  logic       csr_write;
  logic       shadow_read;
  logic       error;

  assign csr_space      = addr_q[9:3] == 7'd0;
  assign csr_read_only  = (addr_q[2:0] == ADDR_CHAIN_INFO)
                          || (addr_q[2:0] == ADDR_COMMIT_COUNT)
                          || (addr_q[2:0] == ADDR_BLOCK_COUNT);
  assign shadow_space   = addr_q[9];
  assign tap            = addr_q[8:7];
  assign shadow_allowed = shadow_space && (32'(tap) < NUM_TAPS) && (state == STATE_LOAD);
  assign csr_write      = sel_q && we_q && csr_space;
  assign shadow_read    = sel_q && !we_q && shadow_allowed;
  assign error          = !((csr_space && !(we_q && csr_read_only)) || shadow_allowed);

  // Control registers
  logic [8:0] delay_clamped;

  always_comb begin
    delay_clamped = wdata_q[8:0];
    if (wdata_q[8:0] < DELAY_MIN) begin
      delay_clamped = DELAY_MIN;
    end else if (wdata_q[8:0] > DELAY_MAX) begin
      delay_clamped = DELAY_MAX;
    end
  end

  assign loop_delay_write = csr_write && (addr_q[2:0] == ADDR_LOOP_DELAY);

  // Register the state request
  // The request reaches the controller one edge after the ack is registered, which is before any
  // following request can be decoded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_write <= 1'b0;
    end else begin
      state_write <= csr_write && (addr_q[2:0] == ADDR_STATE);
    end
  end

  always_ff @(posedge clk) begin
    state_request <= wdata_q[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_shift  <= 4'd11;
      mu_shift   <= 5'd23;
      loop_delay <= 9'd64;
      adapt_len  <= 16'd256;
    end else if (csr_write) begin
      case (addr_q[2:0])
        ADDR_MAG_SHIFT:  mag_shift <= wdata_q[3:0];
        ADDR_MU_SHIFT:   mu_shift <= wdata_q[4:0];
        ADDR_LOOP_DELAY: loop_delay <= delay_clamped;
        ADDR_ADAPT_LEN:  adapt_len <= (wdata_q[15:0] == 16'd0) ? 16'd1 : wdata_q[15:0];
        default:         ;
      endcase
    end
  end

  // Count commits and adapt blocks
  logic [15:0] commit_count;
  logic [15:0] block_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count <= 16'd0;
      block_count  <= 16'd0;
    end else begin
      if (commit_done) begin
        commit_count <= commit_count + 16'd1;
      end
      if (block_done) begin
        block_count <= block_count + 16'd1;
      end
    end
  end

  // Shadow table access
  // A low-word write only fills the holding register, so the entry changes in one write.
  logic [31:0] holding;

  always_ff @(posedge clk) begin
    if (sel_q && we_q && shadow_allowed && !addr_q[0]) begin
      holding <= wdata_q;
    end
  end

  assign shadow_addr_d  = addr_q[6:1];
  assign shadow_wdata_d = {wdata_q, holding};

  always_comb begin
    shadow_ren_d = '0;
    shadow_wen_d = '0;
    for (int m = 0; m < NUM_TAPS; m++) begin
      if (32'(tap) == m) begin
        shadow_ren_d[m] = shadow_read;
        shadow_wen_d[m] = sel_q && we_q && shadow_allowed && addr_q[0];
      end
    end
  end

  // Follow a shadow read to its read-data register
  logic [2:0] read_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= 3'b000;
    end else begin
      read_pipe <= {read_pipe[1:0], shadow_read};
    end
  end

  // Select the read data
  logic [31:0] csr_rdata;
  logic [63:0] shadow_word;
  logic [31:0] shadow_rdata;

  always_comb begin
    case (addr_q[2:0])
      ADDR_CHAIN_INFO:   csr_rdata = {16'hD9C0, 4'd0, 4'(2 * NUM_TAPS + 1), 4'd0, 4'(NUM_TAPS)};
      ADDR_STATE:        csr_rdata = {22'd0, adapt_busy, tables_valid, 1'b0, target, 1'b0, state};
      ADDR_MAG_SHIFT:    csr_rdata = {28'd0, mag_shift};
      ADDR_MU_SHIFT:     csr_rdata = {27'd0, mu_shift};
      ADDR_LOOP_DELAY:   csr_rdata = {23'd0, loop_delay};
      ADDR_ADAPT_LEN:    csr_rdata = {16'd0, adapt_len};
      ADDR_COMMIT_COUNT: csr_rdata = {16'd0, commit_count};
      default:           csr_rdata = {16'd0, block_count};
    endcase
  end

  always_comb begin
    shadow_word = shadow_rdata_q[63:0];
    for (int m = 1; m < NUM_TAPS; m++) begin
      if (32'(tap) == m) begin
        shadow_word = shadow_rdata_q[m*64 +: 64];
      end
    end
  end

  assign shadow_rdata = addr_q[0] ? shadow_word[63:32] : shadow_word[31:0];

  // Answer the request
  // Data is driven only in the answer cycle and reads as zero otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      reg_ack <= (sel_q && !shadow_read) || read_pipe[2];
      reg_err <= sel_q && error;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[2]) begin
      reg_rdata <= shadow_rdata;
    end else if (sel_q && !we_q && csr_space) begin
      reg_rdata <= csr_rdata;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
