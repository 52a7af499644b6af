// Top registers

module array_registers (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        select,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        error,
  output logic        train_enable,
  output logic [2:0]  train_select,
  output logic [7:0]  align_frac,
  output logic [15:0] align_gain_i,
  output logic [15:0] align_gain_q
);

  localparam logic [9:0] ARRAY_INFO = 10'd0;
  localparam logic [9:0] TRAIN = 10'd1;
  localparam logic [9:0] ALIGN_FRAC = 10'd2;
  localparam logic [9:0] ALIGN_GAIN = 10'd3;

  localparam logic [31:0] ARRAY_INFO_VALUE = {
    16'hD9DA,
    8'(dpd_pkg::DPD_NUM_CHAINS * dpd_pkg::DPD_NUM_MACROS),
    4'(dpd_pkg::DPD_NUM_CHAINS),
    4'(dpd_pkg::DPD_NUM_TAPS)
  };

  logic write_enable;

  // Refuse writes to ARRAY_INFO and any unmapped word
  assign error = address > ALIGN_GAIN || (write && address == ARRAY_INFO);
  assign write_enable = select && write && !error;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      train_enable <= 1'b0;
      train_select <= 3'd0;
      align_frac <= 8'd0;
      align_gain_i <= 16'h4000;
      align_gain_q <= 16'd0;
    end else if (write_enable) begin
      case (address)
        TRAIN: begin
          train_enable <= wdata[8];
          train_select <= wdata[2:0];
        end
        ALIGN_FRAC: begin
          align_frac <= wdata[7:0];
        end
        default: begin
          align_gain_i <= wdata[15:0];
          align_gain_q <= wdata[31:16];
        end
      endcase
    end
  end

  // Read back
  always_comb begin
    case (address)
      ARRAY_INFO: rdata = ARRAY_INFO_VALUE;
      TRAIN: rdata = {23'd0, train_enable, 5'd0, train_select};
      ALIGN_FRAC: rdata = {24'd0, align_frac};
      ALIGN_GAIN: rdata = {align_gain_q, align_gain_i};
      default: rdata = 32'd0;
    endcase
  end

endmodule
