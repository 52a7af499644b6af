// Review bench of the three-tap array: BIST through the TAP

`timescale 1ns/1ps

module t3_array_tb;

  import dpd_pkg::*;

  localparam int CHAINS = DPD_NUM_CHAINS;
  localparam int MACROS = DPD_NUM_MACROS;
  localparam int TOTAL = CHAINS * MACROS;
  localparam int STATUS = 2 * TOTAL + CHAINS;
  localparam int PROBE = 16;
  localparam realtime CLK_PERIOD = 0.8138;
  localparam realtime TCK_PERIOD = 20.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D9DA001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_tdo_en;

  logic [7:0] s_axis_tx_tready;
  logic [255:0] m_axis_dac_tdata;
  logic [7:0] m_axis_dac_tvalid;
  logic s_axis_obs_tready;
  logic [255:0] rx_out_data;
  logic rx_out_valid;
  logic axil_aclk;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_arready;
  logic [67:0] scan_out;

  dpd_array_t3 dut (
    .clk (clk),
    .rst_n (rst_n),
    .axil_rst_n (axil_rst_n),
    .s_axis_tx_tdata (224'd0),
    .s_axis_tx_tvalid (8'd0),
    .s_axis_tx_tready (s_axis_tx_tready),
    .m_axis_dac_tdata (m_axis_dac_tdata),
    .m_axis_dac_tvalid (m_axis_dac_tvalid),
    .s_axis_obs_tdata (32'd0),
    .s_axis_obs_tvalid (1'b0),
    .s_axis_obs_tready (s_axis_obs_tready),
    .rx_in_data (256'd0),
    .rx_in_valid (1'b0),
    .rx_out_data (rx_out_data),
    .rx_out_valid (rx_out_valid),
    .axil_aclk (axil_aclk),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata (s_axil_wdata),
    .s_axil_wstrb (4'hF),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b1),
    .s_axil_araddr (16'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata (s_axil_rdata),
    .s_axil_rresp (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b1),
    .tck (tck),
    .trst_n (trst_n),
    .tap_tms (tap_tms),
    .tap_tdi (tap_tdi),
    .tap_tdo (tap_tdo),
    .tap_tdo_en (tap_tdo_en),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (68'd0),
    .scan_out (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("MISMATCH at %0t ns: %s", $time, message);
  endtask

  // Clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial forever #(TCK_PERIOD / 2.0) tck = ~tck;

  // Watchdog
  initial begin
    #(3_000_000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // TAP: TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) tap_step(index == 3, instruction[index], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic read_status(output logic [TOTAL-1:0] done, output logic [TOTAL-1:0] failed,
                             output logic [CHAINS-1:0] refused);
    logic [255:0] captured;
    tap_shift_ir(IR_BIST_STATUS);
    tap_shift_dr(STATUS, '0, captured);
    done = captured[TOTAL-1:0];
    failed = captured[2*TOTAL-1:TOTAL];
    refused = captured[STATUS-1:2*TOTAL];
  endtask

  task automatic start_bist(input logic [TOTAL-1:0] mask);
    logic [255:0] captured;
    tap_shift_ir(IR_BIST_START);
    tap_shift_dr(TOTAL, 256'(mask), captured);
    if (captured[TOTAL-1:0] !== '0) fail($sformatf("BIST_START captured %h, not zero", captured[TOTAL-1:0]));
  endtask

  // Shift a marker through the data register; it leaves TDO after exactly the register's length
  task automatic probe_length(input logic [3:0] instruction, input int expected, input string name);
    logic [255:0] data_in = '0;
    logic [255:0] data_out;
    logic [PROBE-1:0] marker = 16'hA5C3;
    int found = -1;
    data_in[PROBE-1:0] = marker;
    tap_shift_ir(instruction);
    tap_shift_dr(expected + 2 * PROBE, data_in, data_out);
    for (int length = 1; length <= expected + PROBE; length++) begin
      if (found < 0 && data_out[length +: PROBE] === marker) found = length;
    end
    if (found != expected) fail($sformatf("%s is %0d bits long, expected %0d", name, found, expected));
    else $display("  %s: %0d bits between TDI and TDO", name, found);
  endtask

  // AXI4-Lite write of one chain register
  task automatic axil_write(input logic [15:0] address, input logic [31:0] value);
    int waited = 0;
    @(posedge axil_aclk);
    #(0.2);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge axil_aclk);
      waited++;
    end while (!(s_axil_awready && s_axil_wready) && waited < 100);
    #(0.2);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid && waited < 200) begin
      @(posedge axil_aclk);
      waited++;
    end
    if (waited >= 200 || s_axil_bresp != 2'b00) fail($sformatf("AXI write of %h to %h: bresp %b after %0d cycles", value, address, s_axil_bresp, waited));
    @(posedge axil_aclk);
  endtask

  initial begin
    logic [255:0] captured;
    logic [TOTAL-1:0] done;
    logic [TOTAL-1:0] failed;
    logic [CHAINS-1:0] refused;
    logic [TOTAL-1:0] all = '1;
    realtime started;
    $display("t3_array_tb: %0d chains of %0d macros, %0d macros, status %0d bits", CHAINS, MACROS, TOTAL, STATUS);

    // Power-up with all resets
    repeat (40) @(posedge clk);
    trst_n = 1'b1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // Identification and register lengths
    begin
      bit tdo;
      repeat (5) tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
    end
    tap_shift_ir(IR_IDCODE);
    tap_shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE));
    $display("  IDCODE %h", captured[31:0]);
    probe_length(IR_IDCODE, 32, "IDCODE");
    probe_length(IR_BIST_START, TOTAL, "BIST_START");
    probe_length(IR_BIST_STATUS, STATUS, "BIST_STATUS");
    read_status(done, failed, refused);
    if (done !== '0 || failed !== '0 || refused !== '0) fail($sformatf("status after reset: done %h fail %h refused %h", done, failed, refused));

    // Every macro in one parallel run
    start_bist(all);
    started = $realtime;
    do begin
      read_status(done, failed, refused);
    end while (done !== all && $realtime - started < 100_000.0);
    if (done !== all) fail($sformatf("parallel run: done %h", done));
    if (failed !== '0) fail($sformatf("parallel run: fail %h", failed));
    if (refused !== '0) fail($sformatf("parallel run: refused %h", refused));
    $display("  parallel run of all %0d macros: done %h, fail %h, read within %0.1f us of the start", TOTAL, done, failed,
             ($realtime - started) / 1000.0);

    // One macro at a time: its done bit alone falls while it runs, and rises again by the next scan
    for (int macro = 0; macro < TOTAL; macro++) begin
      logic [TOTAL-1:0] mask = TOTAL'(1) << macro;
      start_bist(mask);
      read_status(done, failed, refused);
      if (done !== (all & ~mask)) fail($sformatf("macro %0d (chain %0d, j %0d): done %h while it runs", macro, macro / MACROS,
                                                 macro % MACROS, done));
      if (failed !== '0 || refused !== '0) fail($sformatf("macro %0d: fail %h refused %h", macro, failed, refused));
    end
    read_status(done, failed, refused);
    if (done !== all || failed !== '0) fail($sformatf("after the runs one by one: done %h fail %h", done, failed));
    $display("  %0d macros run one at a time through BIST_START, each seen running alone and then done without fail", TOTAL);

    // Refused starts of the end chains land in the top and bottom bits of the refused field
    axil_write(16'h1004, 32'd2);
    axil_write(16'h8004, 32'd2);
    repeat (40) @(posedge clk);
    start_bist((TOTAL'(1) << 0) | (TOTAL'(1) << (TOTAL - 1)));
    read_status(done, failed, refused);
    if (refused !== 8'h81) fail($sformatf("refused %b after starts in LOAD on chains 0 and 7", refused));
    if (done !== all) fail($sformatf("done %h after refused starts", done));
    axil_write(16'h1004, 32'd0);
    axil_write(16'h8004, 32'd0);
    repeat (40) @(posedge clk);
    start_bist((TOTAL'(1) << 0) | (TOTAL'(1) << (TOTAL - 1)));
    repeat (300) @(posedge tck);
    read_status(done, failed, refused);
    if (refused !== '0 || done !== all || failed !== '0) fail($sformatf("after accepted starts: refused %b done %h fail %h", refused, done, failed));
    $display("  refused starts of chains 0 and 7 shown in status bits %0d and %0d, cleared by the next accepted start",
             2 * TOTAL, STATUS - 1);

    $display("t3_array_tb: %0d mismatches", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
