// Spine stage beside one partition

module chain_spine #(
  parameter int MACROS = dpd_pkg::DPD_NUM_MACROS
) (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              spine_reset_n,
  output logic              chain_reset_n,
  input  logic              request_select,
  input  logic              request_write,
  input  logic [9:0]        request_address,
  input  logic [31:0]       request_wdata,
  output logic              reg_sel,
  output logic              reg_we,
  output logic [9:0]        reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic [31:0]       reg_rdata,
  input  logic              reg_ack,
  input  logic              reg_err,
  output logic              response_ack,
  output logic              response_error,
  output logic [31:0]       response_rdata,
  input  logic              fb_valid_hub,
  input  logic [31:0]       fb_data_hub,
  output logic              fb_valid,
  output logic [31:0]       fb_data,
  input  logic [MACROS-1:0] bist_start_hub,
  output logic [MACROS-1:0] bist_start,
  input  logic [MACROS-1:0] bist_done,
  input  logic [MACROS-1:0] bist_fail,
  input  logic              bist_refused,
  output logic [MACROS-1:0] done,
  output logic [MACROS-1:0] fail,
  output logic              refused
);

  // Second stage of the core reset
  always_ff @(posedge clk) begin
    chain_reset_n <= spine_reset_n;
  end

  // Stages with a reset: strobes and levels
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reg_sel <= 1'b0;
      response_ack <= 1'b0;
      response_error <= 1'b0;
      fb_valid <= 1'b0;
      bist_start <= '0;
      done <= '0;
      fail <= '0;
      refused <= 1'b0;
    end else begin
      reg_sel <= request_select;
      response_ack <= reg_ack;
      response_error <= reg_err;
      fb_valid <= fb_valid_hub;
      bist_start <= bist_start_hub;
      done <= bist_done;
      fail <= bist_fail;
      refused <= bist_refused;
    end
  end

  // Data stages
  always_ff @(posedge clk) begin
    reg_we <= request_write;
    reg_addr <= request_address;
    reg_wdata <= request_wdata;
    response_rdata <= reg_rdata;
    fb_data <= fb_data_hub;
  end

endmodule
