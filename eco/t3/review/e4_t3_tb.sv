// E4 bench on the three-tap partition

// The release 1.2 bench is used as it stands, so it is read from the repository root, where make runs.
`include "eco/r12/review/e4_tb.sv"

// Give the derivative's partition the name that the bench instantiates
module dpd_chain (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [27:0]                         s_axis_tx_tdata,
  input  logic                                s_axis_tx_tvalid,
  output logic                                s_axis_tx_tready,
  output logic [31:0]                         m_axis_dac_tdata,
  output logic                                m_axis_dac_tvalid,
  input  logic                                fb_valid,
  input  logic [31:0]                         fb_data,
  input  logic                                reg_sel,
  input  logic                                reg_we,
  input  logic [9:0]                          reg_addr,
  input  logic [31:0]                         reg_wdata,
  output logic [31:0]                         reg_rdata,
  output logic                                reg_ack,
  output logic                                reg_err,
  input  logic [dpd_pkg::DPD_NUM_MACROS-1:0]  bist_start,
  output logic [dpd_pkg::DPD_NUM_MACROS-1:0]  bist_done,
  output logic [dpd_pkg::DPD_NUM_MACROS-1:0]  bist_fail,
  output logic                                bist_refused,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [7:0]                          scan_in,
  output logic [7:0]                          scan_out,
  input  logic [255:0]                        rx_in_data,
  input  logic                                rx_in_valid,
  output logic [255:0]                        rx_out_data,
  output logic                                rx_out_valid
);

  dpd_chain_t3 u_chain (.*);

endmodule
