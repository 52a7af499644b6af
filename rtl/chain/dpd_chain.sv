// Predistorter partition

module dpd_chain #(
  parameter int NUM_TAPS = dpd_pkg::DPD_NUM_TAPS,
  localparam int NUM_MACROS = 2 * NUM_TAPS + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [27:0]           s_axis_tx_tdata,
  input  logic                  s_axis_tx_tvalid,
  output logic                  s_axis_tx_tready,
  output logic [31:0]           m_axis_dac_tdata,
  output logic                  m_axis_dac_tvalid,
  input  logic                  fb_valid,
  input  logic [31:0]           fb_data,
  input  logic                  reg_sel,
  input  logic                  reg_we,
  input  logic [9:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_ack,
  output logic                  reg_err,
  input  logic [NUM_MACROS-1:0] bist_start,
  output logic [NUM_MACROS-1:0] bist_done,
  output logic [NUM_MACROS-1:0] bist_fail,
  output logic                  bist_refused,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,
  input  logic [255:0]          rx_in_data,
  input  logic                  rx_in_valid,
  output logic [255:0]          rx_out_data,
  output logic                  rx_out_valid
);

  // The flow stitches the scan chains
  assign scan_out = 8'd0;

  // Receive bus stage
  dpd_rx_stage u_rx_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_in_data   (rx_in_data),
    .rx_in_valid  (rx_in_valid),
    .rx_out_data  (rx_out_data),
    .rx_out_valid (rx_out_valid)
  );

  // Stream input
  logic        ready_d;
  logic        x_valid;
  logic [27:0] x_data;

  dpd_chain_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .ready_d          (ready_d),
    .s_axis_tx_tdata  (s_axis_tx_tdata),
    .s_axis_tx_tvalid (s_axis_tx_tvalid),
    .s_axis_tx_tready (s_axis_tx_tready),
    .x_valid          (x_valid),
    .x_data           (x_data)
  );

  // Register bank
  logic [2:0]             state;
  logic [2:0]             target;
  logic                   tables_valid;
  logic                   adapt_busy;
  logic                   commit_done;
  logic                   block_done;
  logic [3:0]             mag_shift;
  logic [4:0]             mu_shift;
  logic [8:0]             loop_delay;
  logic [15:0]            adapt_len;
  logic                   state_write;
  logic [2:0]             state_request;
  logic                   loop_delay_write;
  logic [5:0]             bank_addr_d;
  logic [NUM_TAPS-1:0]    bank_ren_d;
  logic [NUM_TAPS-1:0]    bank_wen_d;
  logic [63:0]            bank_wdata_d;
  logic [NUM_TAPS*64-1:0] shadow_rdata_q;

  dpd_register_bank #(
    .NUM_TAPS (NUM_TAPS)
  ) u_register_bank (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_sel          (reg_sel),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .reg_err          (reg_err),
    .state            (state),
    .target           (target),
    .tables_valid     (tables_valid),
    .adapt_busy       (adapt_busy),
    .commit_done      (commit_done),
    .block_done       (block_done),
    .mag_shift        (mag_shift),
    .mu_shift         (mu_shift),
    .loop_delay       (loop_delay),
    .adapt_len        (adapt_len),
    .state_write      (state_write),
    .state_request    (state_request),
    .loop_delay_write (loop_delay_write),
    .shadow_addr_d    (bank_addr_d),
    .shadow_ren_d     (bank_ren_d),
    .shadow_wen_d     (bank_wen_d),
    .shadow_wdata_d   (bank_wdata_d),
    .shadow_rdata_q   (shadow_rdata_q)
  );

  // Table controller
  logic                  datapath_busy;
  logic                  ref_valid;
  logic [27:0]           ref_data;
  logic                  fb_valid_q;
  logic [31:0]           fb_data_q;
  logic                  update_busy;
  logic                  commit_busy;
  logic                  commit_reading;
  logic                  commit_last_write;
  logic [NUM_MACROS-1:0] bist_running;
  logic                  load;
  logic                  testing;
  logic                  issue_enable;
  logic                  commit_start;
  logic [NUM_MACROS-1:0] bist_clear;
  logic [NUM_MACROS-1:0] bist_go;

  dpd_table_control #(
    .NUM_MACROS (NUM_MACROS)
  ) u_table_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .state_write       (state_write),
    .state_request     (state_request),
    .adapt_len         (adapt_len),
    .loop_delay        (loop_delay),
    .x_valid           (x_valid),
    .datapath_busy     (datapath_busy),
    .ref_valid         (ref_valid),
    .fb_valid          (fb_valid_q),
    .update_busy       (update_busy),
    .commit_busy       (commit_busy),
    .commit_last_write (commit_last_write),
    .bist_start        (bist_start),
    .bist_running      (bist_running),
    .state             (state),
    .target            (target),
    .tables_valid      (tables_valid),
    .adapt_busy        (adapt_busy),
    .load              (load),
    .testing           (testing),
    .ready_d           (ready_d),
    .issue_enable      (issue_enable),
    .commit_start      (commit_start),
    .commit_done       (commit_done),
    .block_done        (block_done),
    .bist_clear        (bist_clear),
    .bist_go           (bist_go),
    .bist_refused      (bist_refused)
  );

  // Commit sequencer
  logic [5:0]             commit_raddr_d;
  logic [NUM_TAPS*6-1:0]  live_waddr_d;
  logic [NUM_TAPS-1:0]    live_wen_d;
  logic [NUM_TAPS*64-1:0] live_wdata_d;

  dpd_commit_sequencer #(
    .NUM_TAPS (NUM_TAPS)
  ) u_commit_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (commit_start),
    .shadow_rdata_q (shadow_rdata_q),
    .busy           (commit_busy),
    .reading        (commit_reading),
    .shadow_raddr_d (commit_raddr_d),
    .live_waddr_d   (live_waddr_d),
    .live_wen_d     (live_wen_d),
    .live_wdata_d   (live_wdata_d),
    .last_write     (commit_last_write)
  );

  // Loop-delay memory
  logic [6:0]  delay_raddr_d;
  logic        delay_ren_d;
  logic [6:0]  delay_waddr_d;
  logic        delay_wen_d;
  logic [63:0] delay_wdata_d;
  logic [63:0] delay_rdata_q;

  dpd_loop_delay u_loop_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .x_valid     (x_valid),
    .x_data      (x_data),
    .loop_delay  (loop_delay),
    .restart     (testing || loop_delay_write),
    .fb_valid    (fb_valid),
    .fb_data     (fb_data),
    .raddr_d     (delay_raddr_d),
    .ren_d       (delay_ren_d),
    .waddr_d     (delay_waddr_d),
    .wen_d       (delay_wen_d),
    .wdata_d     (delay_wdata_d),
    .rdata_q     (delay_rdata_q),
    .ref_valid_q (ref_valid),
    .ref_data_q  (ref_data),
    .fb_valid_q  (fb_valid_q),
    .fb_data_q   (fb_data_q)
  );

  dpd_memory_wrapper #(
    .ADDR_WIDTH (7)
  ) u_delay_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .raddr_d      (delay_raddr_d),
    .ren_d        (delay_ren_d),
    .waddr_d      (delay_waddr_d),
    .wen_d        (delay_wen_d),
    .wdata_d      (delay_wdata_d),
    .rdata_q      (delay_rdata_q),
    .bist_clear   (bist_clear[0]),
    .bist_start   (bist_go[0]),
    .bist_running (bist_running[0]),
    .bist_done    (bist_done[0]),
    .bist_fail    (bist_fail[0])
  );

  // Predistorter
  logic [NUM_TAPS*6-1:0]  live_raddr_d;
  logic [NUM_TAPS-1:0]    live_ren_d;
  logic [NUM_TAPS*64-1:0] live_rdata_q;

  dpd_predistorter #(
    .NUM_TAPS (NUM_TAPS)
  ) u_predistorter (
    .clk               (clk),
    .rst_n             (rst_n),
    .x_valid           (x_valid),
    .x_data            (x_data),
    .mag_shift         (mag_shift),
    .tables_valid      (tables_valid),
    .live_raddr_d      (live_raddr_d),
    .live_ren_d        (live_ren_d),
    .live_rdata_q      (live_rdata_q),
    .m_axis_dac_tvalid (m_axis_dac_tvalid),
    .m_axis_dac_tdata  (m_axis_dac_tdata),
    .busy              (datapath_busy)
  );

  // Bin-update engine
  logic [NUM_TAPS*6-1:0]  update_raddr_d;
  logic [NUM_TAPS-1:0]    update_ren_d;
  logic [NUM_TAPS*6-1:0]  update_waddr_d;
  logic [NUM_TAPS-1:0]    update_wen_d;
  logic [NUM_TAPS*64-1:0] update_wdata_d;

  dpd_bin_update #(
    .NUM_TAPS (NUM_TAPS)
  ) u_bin_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_enable  (issue_enable),
    .mu_shift      (mu_shift),
    .mag_shift     (mag_shift),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .fb_valid      (fb_valid_q),
    .fb_data       (fb_data_q),
    .sh_raddr_d    (update_raddr_d),
    .sh_ren_d      (update_ren_d),
    .sh_rdata_q    (shadow_rdata_q),
    .sh_waddr_d    (update_waddr_d),
    .sh_wen_d      (update_wen_d),
    .sh_wdata_d    (update_wdata_d),
    .update_issued (),
    .busy          (update_busy)
  );

  // Table memories of each tap
  // The commit sequencer reads the shadow while it runs, the register bus owns it in LOAD,
  // and the bin-update engine otherwise.
  for (genvar m = 0; m < NUM_TAPS; m++) begin : gen_tap
    logic [5:0]  shadow_raddr_d;
    logic        shadow_ren_d;
    logic [5:0]  shadow_waddr_d;
    logic        shadow_wen_d;
    logic [63:0] shadow_wdata_d;

    assign shadow_raddr_d = commit_reading ? commit_raddr_d : load ? bank_addr_d : update_raddr_d[m*6 +: 6];
    assign shadow_ren_d   = commit_reading ? 1'b1 : load ? bank_ren_d[m] : update_ren_d[m];
    assign shadow_waddr_d = load ? bank_addr_d : update_waddr_d[m*6 +: 6];
    assign shadow_wen_d   = load ? bank_wen_d[m] : update_wen_d[m];
    assign shadow_wdata_d = load ? bank_wdata_d : update_wdata_d[m*64 +: 64];

    dpd_memory_wrapper #(
      .ADDR_WIDTH (6)
    ) u_shadow_memory (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .raddr_d      (shadow_raddr_d),
      .ren_d        (shadow_ren_d),
      .waddr_d      (shadow_waddr_d),
      .wen_d        (shadow_wen_d),
      .wdata_d      (shadow_wdata_d),
      .rdata_q      (shadow_rdata_q[m*64 +: 64]),
      .bist_clear   (bist_clear[1 + m]),
      .bist_start   (bist_go[1 + m]),
      .bist_running (bist_running[1 + m]),
      .bist_done    (bist_done[1 + m]),
      .bist_fail    (bist_fail[1 + m])
    );

    dpd_memory_wrapper #(
      .ADDR_WIDTH (6)
    ) u_live_memory (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .raddr_d      (live_raddr_d[m*6 +: 6]),
      .ren_d        (live_ren_d[m]),
      .waddr_d      (live_waddr_d[m*6 +: 6]),
      .wen_d        (live_wen_d[m]),
      .wdata_d      (live_wdata_d[m*64 +: 64]),
      .rdata_q      (live_rdata_q[m*64 +: 64]),
      .bist_clear   (bist_clear[1 + NUM_TAPS + m]),
      .bist_start   (bist_go[1 + NUM_TAPS + m]),
      .bist_running (bist_running[1 + NUM_TAPS + m]),
      .bist_done    (bist_done[1 + NUM_TAPS + m]),
      .bist_fail    (bist_fail[1 + NUM_TAPS + m])
    );
  end

endmodule
