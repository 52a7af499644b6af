// Predistortion array top

module dpd_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,
  input  logic [223:0] s_axis_tx_tdata,
  input  logic [7:0]   s_axis_tx_tvalid,
  output logic [7:0]   s_axis_tx_tready,
  output logic [255:0] m_axis_dac_tdata,
  output logic [7:0]   m_axis_dac_tvalid,
  input  logic [31:0]  s_axis_obs_tdata,
  input  logic         s_axis_obs_tvalid,
  output logic         s_axis_obs_tready,
  input  logic [255:0] rx_in_data,
  input  logic         rx_in_valid,
  output logic [255:0] rx_out_data,
  output logic         rx_out_valid,
  output logic         axil_aclk,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  localparam int CHAINS = dpd_pkg::DPD_NUM_CHAINS;
  localparam int MACROS = dpd_pkg::DPD_NUM_MACROS;
  localparam int TOTAL = CHAINS * MACROS;
  localparam int STATUS = 2 * TOTAL + CHAINS;

  // Clocks and resets
  logic axi_clock;
  logic tap_clock;
  logic tap_reset_n;
  logic core_sync_n;
  logic core_reset_n;
  logic spine_reset_n;
  logic phase_enable;
  logic core_hold;
  logic bus_reset;
  logic bus_core_hold;

  array_clock_reset u_clocks (
    .clk           (clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .axil_aclk     (axil_aclk),
    .axi_clock     (axi_clock),
    .tap_clock     (tap_clock),
    .tap_reset_n   (tap_reset_n),
    .core_sync_n   (core_sync_n),
    .core_reset_n  (core_reset_n),
    .spine_reset_n (spine_reset_n),
    .phase_enable  (phase_enable),
    .core_hold     (core_hold),
    .bus_reset     (bus_reset),
    .bus_core_hold (bus_core_hold)
  );

  // AXI4-Lite slave on axi_clk
  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_wdata;
  logic        bridge_busy;
  logic        answer_valid;
  logic        answer_error;
  logic [31:0] answer_rdata;

  axil_slave u_axil (
    .axi_clock       (axi_clock),
    .bus_reset       (bus_reset),
    .bus_core_hold   (bus_core_hold),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .bridge_busy     (bridge_busy),
    .answer_valid    (answer_valid),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata)
  );

  // Register bridge on clk
  logic                top_select;
  logic                top_write;
  logic [9:0]          top_address;
  logic [31:0]         top_wdata;
  logic [31:0]         top_rdata;
  logic                top_error;
  logic [CHAINS-1:0]   chain_select;
  logic                chain_write;
  logic [9:0]          chain_address;
  logic [31:0]         chain_wdata;
  logic [CHAINS-1:0]   response_ack;
  logic [CHAINS-1:0]   response_error;
  logic [CHAINS*32-1:0] response_rdata;

  register_bridge u_bridge (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .phase_enable    (phase_enable),
    .core_hold       (core_hold),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .bridge_busy     (bridge_busy),
    .answer_valid    (answer_valid),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata),
    .top_select      (top_select),
    .top_write       (top_write),
    .top_address     (top_address),
    .top_wdata       (top_wdata),
    .top_rdata       (top_rdata),
    .top_error       (top_error),
    .chain_select    (chain_select),
    .chain_write     (chain_write),
    .chain_address   (chain_address),
    .chain_wdata     (chain_wdata),
    .response_ack    (response_ack),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  // Top registers
  logic        train_enable;
  logic [2:0]  train_select;
  logic [7:0]  align_frac;
  logic [15:0] align_gain_i;
  logic [15:0] align_gain_q;

  array_registers u_registers (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .select       (top_select),
    .write        (top_write),
    .address      (top_address),
    .wdata        (top_wdata),
    .rdata        (top_rdata),
    .error        (top_error),
    .train_enable (train_enable),
    .train_select (train_select),
    .align_frac   (align_frac),
    .align_gain_i (align_gain_i),
    .align_gain_q (align_gain_q)
  );

  // Feedback aligner and training selection
  logic [CHAINS-1:0] fb_valid_hub;
  logic [31:0]       fb_data_hub;

  feedback_aligner u_aligner (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .core_sync_n       (core_sync_n),
    .s_axis_obs_tdata  (s_axis_obs_tdata),
    .s_axis_obs_tvalid (s_axis_obs_tvalid),
    .s_axis_obs_tready (s_axis_obs_tready),
    .align_frac        (align_frac),
    .align_gain_i      (align_gain_i),
    .align_gain_q      (align_gain_q),
    .train_enable      (train_enable),
    .train_select      (train_select),
    .fb_valid          (fb_valid_hub),
    .fb_data           (fb_data_hub)
  );

  // Test access port on tck
  logic             start_toggle;
  logic             start_armed;
  logic [TOTAL-1:0] start_mask;
  logic [STATUS-1:0] bist_status;

  tap_controller u_tap (
    .tap_clock    (tap_clock),
    .tap_reset_n  (tap_reset_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .tap_tdo_en   (tap_tdo_en),
    .start_toggle (start_toggle),
    .start_armed  (start_armed),
    .start_mask   (start_mask),
    .status       (bist_status)
  );

  // BIST controller on clk
  logic [TOTAL-1:0]  bist_start_hub;
  logic [TOTAL-1:0]  done_spine;
  logic [TOTAL-1:0]  fail_spine;
  logic [CHAINS-1:0] refused_spine;

  bist_controller u_bist (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .start_toggle  (start_toggle),
    .start_armed   (start_armed),
    .start_mask    (start_mask),
    .bist_start    (bist_start_hub),
    .chain_done    (done_spine),
    .chain_fail    (fail_spine),
    .chain_refused (refused_spine),
    .status        (bist_status)
  );

  // Partition pins
  logic [CHAINS-1:0]        chain_rst_n;
  logic [CHAINS-1:0]        chain_reg_sel;
  logic [CHAINS-1:0]        chain_reg_we;
  logic [CHAINS*10-1:0]     chain_reg_addr;
  logic [CHAINS*32-1:0]     chain_reg_wdata;
  logic [CHAINS*32-1:0]     chain_reg_rdata;
  logic [CHAINS-1:0]        chain_reg_ack;
  logic [CHAINS-1:0]        chain_reg_err;
  logic [CHAINS-1:0]        chain_fb_valid;
  logic [CHAINS*32-1:0]     chain_fb_data;
  logic [TOTAL-1:0]         chain_bist_start;
  logic [TOTAL-1:0]         chain_bist_done;
  logic [TOTAL-1:0]         chain_bist_fail;
  logic [CHAINS-1:0]        chain_bist_refused;
  logic [255:0]             receive_data [CHAINS-1];
  logic [CHAINS-2:0]        receive_valid;

  // Scan chains of the top are stitched by the flow
  assign scan_out[67:64] = 4'd0;

  // Spine stages beside each partition

  chain_spine u_spine0 (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .spine_reset_n   (spine_reset_n),
    .chain_reset_n   (chain_rst_n[0]),
    .request_select  (chain_select[0]),
    .request_write   (chain_write),
    .request_address (chain_address),
    .request_wdata   (chain_wdata),
    .reg_sel         (chain_reg_sel[0]),
    .reg_we          (chain_reg_we[0]),
    .reg_addr        (chain_reg_addr[9:0]),
    .reg_wdata       (chain_reg_wdata[31:0]),
    .reg_rdata       (chain_reg_rdata[31:0]),
    .reg_ack         (chain_reg_ack[0]),
    .reg_err         (chain_reg_err[0]),
    .response_ack    (response_ack[0]),
    .response_error  (response_error[0]),
    .response_rdata  (response_rdata[31:0]),
    .fb_valid_hub    (fb_valid_hub[0]),
    .fb_data_hub     (fb_data_hub),
    .fb_valid        (chain_fb_valid[0]),
    .fb_data         (chain_fb_data[31:0]),
    .bist_start_hub  (bist_start_hub[0*MACROS +: MACROS]),
    .bist_start      (chain_bist_start[0*MACROS +: MACROS]),
    .bist_done       (chain_bist_done[0*MACROS +: MACROS]),
    .bist_fail       (chain_bist_fail[0*MACROS +: MACROS]),
    .bist_refused    (chain_bist_refused[0]),
    .done            (done_spine[0*MACROS +: MACROS]),
    .fail            (fail_spine[0*MACROS +: MACROS]),
    .refused         (refused_spine[0])
  );

  chain_spine u_spine1 (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .spine_reset_n   (spine_reset_n),
    .chain_reset_n   (chain_rst_n[1]),
    .request_select  (chain_select[1]),
    .request_write   (chain_write),
    .request_address (chain_address),
    .request_wdata   (chain_wdata),
    .reg_sel         (chain_reg_sel[1]),
    .reg_we          (chain_reg_we[1]),
    .reg_addr        (chain_reg_addr[19:10]),
    .reg_wdata       (chain_reg_wdata[63:32]),
    .reg_rdata       (chain_reg_rdata[63:32]),
    .reg_ack         (chain_reg_ack[1]),
    .reg_err         (chain_reg_err[1]),
    .response_ack    (response_ack[1]),
    .response_error  (response_error[1]),
    .response_rdata  (response_rdata[63:32]),
    .fb_valid_hub    (fb_valid_hub[1]),
    .fb_data_hub     (fb_data_hub),
    .fb_valid        (chain_fb_valid[1]),
    .fb_data         (chain_fb_data[63:32]),
    .bist_start_hub  (bist_start_hub[1*MACROS +: MACROS]),
    .bist_start      (chain_bist_start[1*MACROS +: MACROS]),
    .bist_done       (chain_bist_done[1*MACROS +: MACROS]),
    .bist_fail       (chain_bist_fail[1*MACROS +: MACROS]),
    .bist_refused    (chain_bist_refused[1]),
    .done            (done_spine[1*MACROS +: MACROS]),
    .fail            (fail_spine[1*MACROS +: MACROS]),
    .refused         (refused_spine[1])
  );

  chain_spine u_spine2 (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .spine_reset_n   (spine_reset_n),
    .chain_reset_n   (chain_rst_n[2]),
    .request_select  (chain_select[2]),
    .request_write   (chain_write),
    .request_address (chain_address),
    .request_wdata   (chain_wdata),
    .reg_sel         (chain_reg_sel[2]),
    .reg_we          (chain_reg_we[2]),
    .reg_addr        (chain_reg_addr[29:20]),
    .reg_wdata       (chain_reg_wdata[95:64]),
    .reg_rdata       (chain_reg_rdata[95:64]),
    .reg_ack         (chain_reg_ack[2]),
    .reg_err         (chain_reg_err[2]),
    .response_ack    (response_ack[2]),
    .response_error  (response_error[2]),
    .response_rdata  (response_rdata[95:64]),
    .fb_valid_hub    (fb_valid_hub[2]),
    .fb_data_hub     (fb_data_hub),
    .fb_valid        (chain_fb_valid[2]),
    .fb_data         (chain_fb_data[95:64]),
    .bist_start_hub  (bist_start_hub[2*MACROS +: MACROS]),
    .bist_start      (chain_bist_start[2*MACROS +: MACROS]),
    .bist_done       (chain_bist_done[2*MACROS +: MACROS]),
    .bist_fail       (chain_bist_fail[2*MACROS +: MACROS]),
    .bist_refused    (chain_bist_refused[2]),
    .done            (done_spine[2*MACROS +: MACROS]),
    .fail            (fail_spine[2*MACROS +: MACROS]),
    .refused         (refused_spine[2])
  );

  chain_spine u_spine3 (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .spine_reset_n   (spine_reset_n),
    .chain_reset_n   (chain_rst_n[3]),
    .request_select  (chain_select[3]),
    .request_write   (chain_write),
    .request_address (chain_address),
    .request_wdata   (chain_wdata),
    .reg_sel         (chain_reg_sel[3]),
    .reg_we          (chain_reg_we[3]),
    .reg_addr        (chain_reg_addr[39:30]),
    .reg_wdata       (chain_reg_wdata[127:96]),
    .reg_rdata       (chain_reg_rdata[127:96]),
    .reg_ack         (chain_reg_ack[3]),
    .reg_err         (chain_reg_err[3]),
    .response_ack    (response_ack[3]),
    .response_error  (response_error[3]),
    .response_rdata  (response_rdata[127:96]),
    .fb_valid_hub    (fb_valid_hub[3]),
    .fb_data_hub     (fb_data_hub),
    .fb_valid        (chain_fb_valid[3]),
    .fb_data         (chain_fb_data[127:96]),
    .bist_start_hub  (bist_start_hub[3*MACROS +: MACROS]),
    .bist_start      (chain_bist_start[3*MACROS +: MACROS]),
    .bist_done       (chain_bist_done[3*MACROS +: MACROS]),
    .bist_fail       (chain_bist_fail[3*MACROS +: MACROS]),
    .bist_refused    (chain_bist_refused[3]),
    .done            (done_spine[3*MACROS +: MACROS]),
    .fail            (fail_spine[3*MACROS +: MACROS]),
    .refused         (refused_spine[3])
  );

  chain_spine u_spine4 (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .spine_reset_n   (spine_reset_n),
    .chain_reset_n   (chain_rst_n[4]),
    .request_select  (chain_select[4]),
    .request_write   (chain_write),
    .request_address (chain_address),
    .request_wdata   (chain_wdata),
    .reg_sel         (chain_reg_sel[4]),
    .reg_we          (chain_reg_we[4]),
    .reg_addr        (chain_reg_addr[49:40]),
    .reg_wdata       (chain_reg_wdata[159:128]),
    .reg_rdata       (chain_reg_rdata[159:128]),
    .reg_ack         (chain_reg_ack[4]),
    .reg_err         (chain_reg_err[4]),
    .response_ack    (response_ack[4]),
    .response_error  (response_error[4]),
    .response_rdata  (response_rdata[159:128]),
    .fb_valid_hub    (fb_valid_hub[4]),
    .fb_data_hub     (fb_data_hub),
    .fb_valid        (chain_fb_valid[4]),
    .fb_data         (chain_fb_data[159:128]),
    .bist_start_hub  (bist_start_hub[4*MACROS +: MACROS]),
    .bist_start      (chain_bist_start[4*MACROS +: MACROS]),
    .bist_done       (chain_bist_done[4*MACROS +: MACROS]),
    .bist_fail       (chain_bist_fail[4*MACROS +: MACROS]),
    .bist_refused    (chain_bist_refused[4]),
    .done            (done_spine[4*MACROS +: MACROS]),
    .fail            (fail_spine[4*MACROS +: MACROS]),
    .refused         (refused_spine[4])
  );

  chain_spine u_spine5 (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .spine_reset_n   (spine_reset_n),
    .chain_reset_n   (chain_rst_n[5]),
    .request_select  (chain_select[5]),
    .request_write   (chain_write),
    .request_address (chain_address),
    .request_wdata   (chain_wdata),
    .reg_sel         (chain_reg_sel[5]),
    .reg_we          (chain_reg_we[5]),
    .reg_addr        (chain_reg_addr[59:50]),
    .reg_wdata       (chain_reg_wdata[191:160]),
    .reg_rdata       (chain_reg_rdata[191:160]),
    .reg_ack         (chain_reg_ack[5]),
    .reg_err         (chain_reg_err[5]),
    .response_ack    (response_ack[5]),
    .response_error  (response_error[5]),
    .response_rdata  (response_rdata[191:160]),
    .fb_valid_hub    (fb_valid_hub[5]),
    .fb_data_hub     (fb_data_hub),
    .fb_valid        (chain_fb_valid[5]),
    .fb_data         (chain_fb_data[191:160]),
    .bist_start_hub  (bist_start_hub[5*MACROS +: MACROS]),
    .bist_start      (chain_bist_start[5*MACROS +: MACROS]),
    .bist_done       (chain_bist_done[5*MACROS +: MACROS]),
    .bist_fail       (chain_bist_fail[5*MACROS +: MACROS]),
    .bist_refused    (chain_bist_refused[5]),
    .done            (done_spine[5*MACROS +: MACROS]),
    .fail            (fail_spine[5*MACROS +: MACROS]),
    .refused         (refused_spine[5])
  );

  chain_spine u_spine6 (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .spine_reset_n   (spine_reset_n),
    .chain_reset_n   (chain_rst_n[6]),
    .request_select  (chain_select[6]),
    .request_write   (chain_write),
    .request_address (chain_address),
    .request_wdata   (chain_wdata),
    .reg_sel         (chain_reg_sel[6]),
    .reg_we          (chain_reg_we[6]),
    .reg_addr        (chain_reg_addr[69:60]),
    .reg_wdata       (chain_reg_wdata[223:192]),
    .reg_rdata       (chain_reg_rdata[223:192]),
    .reg_ack         (chain_reg_ack[6]),
    .reg_err         (chain_reg_err[6]),
    .response_ack    (response_ack[6]),
    .response_error  (response_error[6]),
    .response_rdata  (response_rdata[223:192]),
    .fb_valid_hub    (fb_valid_hub[6]),
    .fb_data_hub     (fb_data_hub),
    .fb_valid        (chain_fb_valid[6]),
    .fb_data         (chain_fb_data[223:192]),
    .bist_start_hub  (bist_start_hub[6*MACROS +: MACROS]),
    .bist_start      (chain_bist_start[6*MACROS +: MACROS]),
    .bist_done       (chain_bist_done[6*MACROS +: MACROS]),
    .bist_fail       (chain_bist_fail[6*MACROS +: MACROS]),
    .bist_refused    (chain_bist_refused[6]),
    .done            (done_spine[6*MACROS +: MACROS]),
    .fail            (fail_spine[6*MACROS +: MACROS]),
    .refused         (refused_spine[6])
  );

  chain_spine u_spine7 (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .spine_reset_n   (spine_reset_n),
    .chain_reset_n   (chain_rst_n[7]),
    .request_select  (chain_select[7]),
    .request_write   (chain_write),
    .request_address (chain_address),
    .request_wdata   (chain_wdata),
    .reg_sel         (chain_reg_sel[7]),
    .reg_we          (chain_reg_we[7]),
    .reg_addr        (chain_reg_addr[79:70]),
    .reg_wdata       (chain_reg_wdata[255:224]),
    .reg_rdata       (chain_reg_rdata[255:224]),
    .reg_ack         (chain_reg_ack[7]),
    .reg_err         (chain_reg_err[7]),
    .response_ack    (response_ack[7]),
    .response_error  (response_error[7]),
    .response_rdata  (response_rdata[255:224]),
    .fb_valid_hub    (fb_valid_hub[7]),
    .fb_data_hub     (fb_data_hub),
    .fb_valid        (chain_fb_valid[7]),
    .fb_data         (chain_fb_data[255:224]),
    .bist_start_hub  (bist_start_hub[7*MACROS +: MACROS]),
    .bist_start      (chain_bist_start[7*MACROS +: MACROS]),
    .bist_done       (chain_bist_done[7*MACROS +: MACROS]),
    .bist_fail       (chain_bist_fail[7*MACROS +: MACROS]),
    .bist_refused    (chain_bist_refused[7]),
    .done            (done_spine[7*MACROS +: MACROS]),
    .fail            (fail_spine[7*MACROS +: MACROS]),
    .refused         (refused_spine[7])
  );

  // Partitions, south to north, with the receive bus passed from each to the next

  dpd_chain u_chain0 (
    .clk               (clk),
    .rst_n             (chain_rst_n[0]),
    .s_axis_tx_tdata   (s_axis_tx_tdata[27:0]),
    .s_axis_tx_tvalid  (s_axis_tx_tvalid[0]),
    .s_axis_tx_tready  (s_axis_tx_tready[0]),
    .m_axis_dac_tdata  (m_axis_dac_tdata[31:0]),
    .m_axis_dac_tvalid (m_axis_dac_tvalid[0]),
    .fb_valid          (chain_fb_valid[0]),
    .fb_data           (chain_fb_data[31:0]),
    .reg_sel           (chain_reg_sel[0]),
    .reg_we            (chain_reg_we[0]),
    .reg_addr          (chain_reg_addr[9:0]),
    .reg_wdata         (chain_reg_wdata[31:0]),
    .reg_rdata         (chain_reg_rdata[31:0]),
    .reg_ack           (chain_reg_ack[0]),
    .reg_err           (chain_reg_err[0]),
    .bist_start        (chain_bist_start[0*MACROS +: MACROS]),
    .bist_done         (chain_bist_done[0*MACROS +: MACROS]),
    .bist_fail         (chain_bist_fail[0*MACROS +: MACROS]),
    .bist_refused      (chain_bist_refused[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .rx_in_data        (rx_in_data),
    .rx_in_valid       (rx_in_valid),
    .rx_out_data       (receive_data[0]),
    .rx_out_valid      (receive_valid[0])
  );

  dpd_chain u_chain1 (
    .clk               (clk),
    .rst_n             (chain_rst_n[1]),
    .s_axis_tx_tdata   (s_axis_tx_tdata[55:28]),
    .s_axis_tx_tvalid  (s_axis_tx_tvalid[1]),
    .s_axis_tx_tready  (s_axis_tx_tready[1]),
    .m_axis_dac_tdata  (m_axis_dac_tdata[63:32]),
    .m_axis_dac_tvalid (m_axis_dac_tvalid[1]),
    .fb_valid          (chain_fb_valid[1]),
    .fb_data           (chain_fb_data[63:32]),
    .reg_sel           (chain_reg_sel[1]),
    .reg_we            (chain_reg_we[1]),
    .reg_addr          (chain_reg_addr[19:10]),
    .reg_wdata         (chain_reg_wdata[63:32]),
    .reg_rdata         (chain_reg_rdata[63:32]),
    .reg_ack           (chain_reg_ack[1]),
    .reg_err           (chain_reg_err[1]),
    .bist_start        (chain_bist_start[1*MACROS +: MACROS]),
    .bist_done         (chain_bist_done[1*MACROS +: MACROS]),
    .bist_fail         (chain_bist_fail[1*MACROS +: MACROS]),
    .bist_refused      (chain_bist_refused[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .rx_in_data        (receive_data[0]),
    .rx_in_valid       (receive_valid[0]),
    .rx_out_data       (receive_data[1]),
    .rx_out_valid      (receive_valid[1])
  );

  dpd_chain u_chain2 (
    .clk               (clk),
    .rst_n             (chain_rst_n[2]),
    .s_axis_tx_tdata   (s_axis_tx_tdata[83:56]),
    .s_axis_tx_tvalid  (s_axis_tx_tvalid[2]),
    .s_axis_tx_tready  (s_axis_tx_tready[2]),
    .m_axis_dac_tdata  (m_axis_dac_tdata[95:64]),
    .m_axis_dac_tvalid (m_axis_dac_tvalid[2]),
    .fb_valid          (chain_fb_valid[2]),
    .fb_data           (chain_fb_data[95:64]),
    .reg_sel           (chain_reg_sel[2]),
    .reg_we            (chain_reg_we[2]),
    .reg_addr          (chain_reg_addr[29:20]),
    .reg_wdata         (chain_reg_wdata[95:64]),
    .reg_rdata         (chain_reg_rdata[95:64]),
    .reg_ack           (chain_reg_ack[2]),
    .reg_err           (chain_reg_err[2]),
    .bist_start        (chain_bist_start[2*MACROS +: MACROS]),
    .bist_done         (chain_bist_done[2*MACROS +: MACROS]),
    .bist_fail         (chain_bist_fail[2*MACROS +: MACROS]),
    .bist_refused      (chain_bist_refused[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .rx_in_data        (receive_data[1]),
    .rx_in_valid       (receive_valid[1]),
    .rx_out_data       (receive_data[2]),
    .rx_out_valid      (receive_valid[2])
  );

  dpd_chain u_chain3 (
    .clk               (clk),
    .rst_n             (chain_rst_n[3]),
    .s_axis_tx_tdata   (s_axis_tx_tdata[111:84]),
    .s_axis_tx_tvalid  (s_axis_tx_tvalid[3]),
    .s_axis_tx_tready  (s_axis_tx_tready[3]),
    .m_axis_dac_tdata  (m_axis_dac_tdata[127:96]),
    .m_axis_dac_tvalid (m_axis_dac_tvalid[3]),
    .fb_valid          (chain_fb_valid[3]),
    .fb_data           (chain_fb_data[127:96]),
    .reg_sel           (chain_reg_sel[3]),
    .reg_we            (chain_reg_we[3]),
    .reg_addr          (chain_reg_addr[39:30]),
    .reg_wdata         (chain_reg_wdata[127:96]),
    .reg_rdata         (chain_reg_rdata[127:96]),
    .reg_ack           (chain_reg_ack[3]),
    .reg_err           (chain_reg_err[3]),
    .bist_start        (chain_bist_start[3*MACROS +: MACROS]),
    .bist_done         (chain_bist_done[3*MACROS +: MACROS]),
    .bist_fail         (chain_bist_fail[3*MACROS +: MACROS]),
    .bist_refused      (chain_bist_refused[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .rx_in_data        (receive_data[2]),
    .rx_in_valid       (receive_valid[2]),
    .rx_out_data       (receive_data[3]),
    .rx_out_valid      (receive_valid[3])
  );

  dpd_chain u_chain4 (
    .clk               (clk),
    .rst_n             (chain_rst_n[4]),
    .s_axis_tx_tdata   (s_axis_tx_tdata[139:112]),
    .s_axis_tx_tvalid  (s_axis_tx_tvalid[4]),
    .s_axis_tx_tready  (s_axis_tx_tready[4]),
    .m_axis_dac_tdata  (m_axis_dac_tdata[159:128]),
    .m_axis_dac_tvalid (m_axis_dac_tvalid[4]),
    .fb_valid          (chain_fb_valid[4]),
    .fb_data           (chain_fb_data[159:128]),
    .reg_sel           (chain_reg_sel[4]),
    .reg_we            (chain_reg_we[4]),
    .reg_addr          (chain_reg_addr[49:40]),
    .reg_wdata         (chain_reg_wdata[159:128]),
    .reg_rdata         (chain_reg_rdata[159:128]),
    .reg_ack           (chain_reg_ack[4]),
    .reg_err           (chain_reg_err[4]),
    .bist_start        (chain_bist_start[4*MACROS +: MACROS]),
    .bist_done         (chain_bist_done[4*MACROS +: MACROS]),
    .bist_fail         (chain_bist_fail[4*MACROS +: MACROS]),
    .bist_refused      (chain_bist_refused[4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32]),
    .rx_in_data        (receive_data[3]),
    .rx_in_valid       (receive_valid[3]),
    .rx_out_data       (receive_data[4]),
    .rx_out_valid      (receive_valid[4])
  );

  dpd_chain u_chain5 (
    .clk               (clk),
    .rst_n             (chain_rst_n[5]),
    .s_axis_tx_tdata   (s_axis_tx_tdata[167:140]),
    .s_axis_tx_tvalid  (s_axis_tx_tvalid[5]),
    .s_axis_tx_tready  (s_axis_tx_tready[5]),
    .m_axis_dac_tdata  (m_axis_dac_tdata[191:160]),
    .m_axis_dac_tvalid (m_axis_dac_tvalid[5]),
    .fb_valid          (chain_fb_valid[5]),
    .fb_data           (chain_fb_data[191:160]),
    .reg_sel           (chain_reg_sel[5]),
    .reg_we            (chain_reg_we[5]),
    .reg_addr          (chain_reg_addr[59:50]),
    .reg_wdata         (chain_reg_wdata[191:160]),
    .reg_rdata         (chain_reg_rdata[191:160]),
    .reg_ack           (chain_reg_ack[5]),
    .reg_err           (chain_reg_err[5]),
    .bist_start        (chain_bist_start[5*MACROS +: MACROS]),
    .bist_done         (chain_bist_done[5*MACROS +: MACROS]),
    .bist_fail         (chain_bist_fail[5*MACROS +: MACROS]),
    .bist_refused      (chain_bist_refused[5]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:40]),
    .scan_out          (scan_out[47:40]),
    .rx_in_data        (receive_data[4]),
    .rx_in_valid       (receive_valid[4]),
    .rx_out_data       (receive_data[5]),
    .rx_out_valid      (receive_valid[5])
  );

  dpd_chain u_chain6 (
    .clk               (clk),
    .rst_n             (chain_rst_n[6]),
    .s_axis_tx_tdata   (s_axis_tx_tdata[195:168]),
    .s_axis_tx_tvalid  (s_axis_tx_tvalid[6]),
    .s_axis_tx_tready  (s_axis_tx_tready[6]),
    .m_axis_dac_tdata  (m_axis_dac_tdata[223:192]),
    .m_axis_dac_tvalid (m_axis_dac_tvalid[6]),
    .fb_valid          (chain_fb_valid[6]),
    .fb_data           (chain_fb_data[223:192]),
    .reg_sel           (chain_reg_sel[6]),
    .reg_we            (chain_reg_we[6]),
    .reg_addr          (chain_reg_addr[69:60]),
    .reg_wdata         (chain_reg_wdata[223:192]),
    .reg_rdata         (chain_reg_rdata[223:192]),
    .reg_ack           (chain_reg_ack[6]),
    .reg_err           (chain_reg_err[6]),
    .bist_start        (chain_bist_start[6*MACROS +: MACROS]),
    .bist_done         (chain_bist_done[6*MACROS +: MACROS]),
    .bist_fail         (chain_bist_fail[6*MACROS +: MACROS]),
    .bist_refused      (chain_bist_refused[6]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[55:48]),
    .scan_out          (scan_out[55:48]),
    .rx_in_data        (receive_data[5]),
    .rx_in_valid       (receive_valid[5]),
    .rx_out_data       (receive_data[6]),
    .rx_out_valid      (receive_valid[6])
  );

  dpd_chain u_chain7 (
    .clk               (clk),
    .rst_n             (chain_rst_n[7]),
    .s_axis_tx_tdata   (s_axis_tx_tdata[223:196]),
    .s_axis_tx_tvalid  (s_axis_tx_tvalid[7]),
    .s_axis_tx_tready  (s_axis_tx_tready[7]),
    .m_axis_dac_tdata  (m_axis_dac_tdata[255:224]),
    .m_axis_dac_tvalid (m_axis_dac_tvalid[7]),
    .fb_valid          (chain_fb_valid[7]),
    .fb_data           (chain_fb_data[255:224]),
    .reg_sel           (chain_reg_sel[7]),
    .reg_we            (chain_reg_we[7]),
    .reg_addr          (chain_reg_addr[79:70]),
    .reg_wdata         (chain_reg_wdata[255:224]),
    .reg_rdata         (chain_reg_rdata[255:224]),
    .reg_ack           (chain_reg_ack[7]),
    .reg_err           (chain_reg_err[7]),
    .bist_start        (chain_bist_start[7*MACROS +: MACROS]),
    .bist_done         (chain_bist_done[7*MACROS +: MACROS]),
    .bist_fail         (chain_bist_fail[7*MACROS +: MACROS]),
    .bist_refused      (chain_bist_refused[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[63:56]),
    .scan_out          (scan_out[63:56]),
    .rx_in_data        (receive_data[6]),
    .rx_in_valid       (receive_valid[6]),
    .rx_out_data       (rx_out_data),
    .rx_out_valid      (rx_out_valid)
  );

endmodule
