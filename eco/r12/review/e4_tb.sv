// Table takeover after a reset or BIST in mid-stream

`timescale 1ns/1ps

module e4_tb;

  import dpd_pkg::*;
  import dpd_bench_pkg::*;

  localparam int TAPS = DPD_NUM_TAPS;
  localparam int MACROS = DPD_NUM_MACROS;
  localparam int ENTRIES = TAPS * 64;
  localparam int LATENCY = 12;
  localparam int RING = 1 << 16;
  localparam int SHIFT = 11;
  localparam realtime DRIVE_DELAY = 0.1;

  // Register offsets (bytes)
  localparam int STATE = 'h004;
  localparam int MAG_SHIFT = 'h008;
  localparam int COMMIT_COUNT = 'h018;

  localparam int ST_IDLE = 0;
  localparam int ST_LOAD = 2;
  localparam int ST_COMMIT = 3;
  localparam int ST_TEST = 5;

  localparam int SET_A = 0;
  localparam int SET_B = 1;

  // What an accepted sample's output must be
  typedef enum int {MUST_VALID, MAY_VALID, TAKEOVER, MUST_INVALID, UNCHECKED} rule_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [27:0] s_axis_tx_tdata = '0;
  logic s_axis_tx_tvalid = 1'b0;
  logic s_axis_tx_tready;
  logic [31:0] m_axis_dac_tdata;
  logic m_axis_dac_tvalid;
  logic reg_sel = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic reg_err;
  logic [MACROS-1:0] bist_start = '0;
  logic [MACROS-1:0] bist_done;
  logic [MACROS-1:0] bist_fail;
  logic bist_refused;
  logic [7:0] scan_out;
  logic [255:0] rx_out_data;
  logic rx_out_valid;

  dpd_chain dut (
    .clk (clk),
    .rst_n (rst_n),
    .s_axis_tx_tdata (s_axis_tx_tdata),
    .s_axis_tx_tvalid (s_axis_tx_tvalid),
    .s_axis_tx_tready (s_axis_tx_tready),
    .m_axis_dac_tdata (m_axis_dac_tdata),
    .m_axis_dac_tvalid (m_axis_dac_tvalid),
    .fb_valid (1'b0),
    .fb_data (32'd0),
    .reg_sel (reg_sel),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack (reg_ack),
    .reg_err (reg_err),
    .bist_start (bist_start),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .bist_refused (bist_refused),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (8'd0),
    .scan_out (scan_out),
    .rx_in_data (256'd0),
    .rx_in_valid (1'b0),
    .rx_out_data (rx_out_data),
    .rx_out_valid (rx_out_valid)
  );

  string cases = "tests/cases";
  int errors = 0;
  int unsigned cycle = 0;
  logic [63:0] table_sets [2][ENTRIES];

  // Stream settings
  int bubble_percent = 0;
  int corner_percent = 5;
  bit streaming = 1'b0;
  rule_t rule_now = MUST_INVALID;
  int set_now = SET_A;

  // History by the edge that accepted the sample
  logic ring_accepted [RING];
  logic [27:0] ring_sample [RING];
  rule_t ring_rule [RING];
  int ring_set [RING];

  // Takeover tracking
  int takeover_first = -1;
  int takeover_valid = 0;
  int takeovers = 0;
  int compared = 0;
  int zero_checked = 0;
  bit zero_rule = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [27:0] tap_sample(input int unsigned edge_index, input int tap);
    int unsigned index = (edge_index - tap) % RING;
    return ring_accepted[index] ? ring_sample[index] : 28'd0;
  endfunction

  function automatic logic [31:0] predict(input int unsigned edge_index, input int set);
    longint sum_i = 0;
    longint sum_q = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [27:0] sample = tap_sample(edge_index, tap);
      logic [63:0] entry = table_sets[set][tap * 64 + quantize_bin(sample, SHIFT)];
      longint product_i;
      longint product_q;
      tap_term(sample, entry, SHIFT, product_i, product_q);
      sum_i += product_i;
      sum_q += product_q;
    end
    return round_output(sum_i, sum_q);
  endfunction

  // Clock
  initial forever #(0.8138 / 2.0) clk = ~clk;

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Check each output against the input accepted LATENCY edges earlier
  always @(posedge clk) begin
    int unsigned input_edge;
    int unsigned index;
    bit accepted;
    cycle++;

    accepted = s_axis_tx_tvalid && s_axis_tx_tready;
    ring_accepted[cycle % RING] = accepted;
    ring_sample[cycle % RING] = accepted ? s_axis_tx_tdata : 28'd0;
    ring_rule[cycle % RING] = rule_now;
    ring_set[cycle % RING] = set_now;

    input_edge = cycle - LATENCY;
    index = input_edge % RING;
    if (cycle > LATENCY + 1) begin
      if (m_axis_dac_tvalid && !ring_accepted[index]) begin
        fail($sformatf("m_axis_dac_tvalid with no sample accepted at edge %0d", input_edge));
      end else if (ring_accepted[index]) begin
        case (ring_rule[index])
          MUST_VALID: if (!m_axis_dac_tvalid) fail($sformatf("no valid output for the sample of edge %0d", input_edge));
          MUST_INVALID: if (m_axis_dac_tvalid) fail($sformatf("valid output for the sample of edge %0d before the tables were committed", input_edge));
          TAKEOVER: begin
            // The flag is set once, by the last write, and stays set
            if (m_axis_dac_tvalid && takeover_first < 0) takeover_first = input_edge;
            if (m_axis_dac_tvalid) takeover_valid++;
            if (!m_axis_dac_tvalid && takeover_first >= 0) begin
              fail($sformatf("output of edge %0d invalid after the takeover began at edge %0d", input_edge, takeover_first));
            end
          end
          default: ;
        endcase
      end
      if (m_axis_dac_tvalid && ring_accepted[index] && ring_rule[index] != UNCHECKED) begin
        logic [31:0] expected;
        expected = predict(input_edge, ring_set[index]);
        compared++;
        if (m_axis_dac_tdata !== expected) begin
          fail($sformatf("dac sample of edge %0d: expected %s from table set %0d, seen %s", input_edge,
                         pair_text(expected), ring_set[index], pair_text(m_axis_dac_tdata)));
        end
      end
      if (zero_rule && !m_axis_dac_tvalid) begin
        zero_checked++;
        if (m_axis_dac_tdata !== 32'd0) fail($sformatf("m_axis_dac_tdata %h with valid low", m_axis_dac_tdata));
      end
    end
  end

  // Drive the stream shortly after each edge
  always @(posedge clk) begin
    logic [27:0] data;
    #(DRIVE_DELAY);
    data = random_sample();
    if (int'($urandom_range(99)) < corner_percent) begin
      data = {$urandom_range(1) ? 14'h2000 : 14'h1FFF, $urandom_range(1) ? 14'h2000 : 14'h1FFF};
    end
    s_axis_tx_tvalid = streaming && int'($urandom_range(99)) >= bubble_percent;
    s_axis_tx_tdata = data;
  end

  // Register bus
  task automatic bus_access(input bit write, input int offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge clk);
    #(DRIVE_DELAY);
    reg_sel = 1'b1;
    reg_we = write;
    reg_addr = 10'(offset >> 2);
    reg_wdata = wdata;
    @(posedge clk);
    #(DRIVE_DELAY);
    reg_sel = 1'b0;
    rdata = 'x;
    error = 1'b1;
    for (int waited = 0; waited < 64; waited++) begin
      @(posedge clk);
      if (reg_ack) begin
        rdata = reg_rdata;
        error = reg_err;
        return;
      end
    end
    fail($sformatf("register access to %h never answered", offset));
  endtask

  task automatic reg_write(input int offset, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bus_access(1'b1, offset, value, rdata, error);
    if (error) fail($sformatf("write of %h to %h refused", value, offset));
  endtask

  task automatic reg_read(input int offset, output logic [31:0] value);
    bit error;
    bus_access(1'b0, offset, '0, value, error);
    if (error) fail($sformatf("read of %h refused", offset));
  endtask

  task automatic wait_state(input int state, input int limit_cycles = 20000);
    logic [31:0] value;
    int unsigned start = cycle;
    do begin
      reg_read(STATE, value);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("state %0d not reached, STATE reads %h", state, value));
        return;
      end
    end while (value[2:0] != 3'(state));
  endtask

  function automatic int shadow_offset(input int tap, input int bin_index, input bit high);
    return 'h800 + 'h200 * tap + 8 * bin_index + (high ? 4 : 0);
  endfunction

  // Write a table set into the shadow and read every entry back
  task automatic load_shadow(input int set, input bit write);
    reg_write(STATE, ST_LOAD);
    wait_state(ST_LOAD);
    for (int index = 0; index < ENTRIES; index++) begin
      logic [63:0] entry = table_sets[set][index];
      if (write) begin
        reg_write(shadow_offset(index / 64, index % 64, 1'b0), entry[31:0]);
        reg_write(shadow_offset(index / 64, index % 64, 1'b1), entry[63:32]);
      end
    end
    for (int index = 0; index < ENTRIES; index++) begin
      logic [31:0] low;
      logic [31:0] high;
      reg_read(shadow_offset(index / 64, index % 64, 1'b0), low);
      reg_read(shadow_offset(index / 64, index % 64, 1'b1), high);
      if ({high, low} !== table_sets[set][index]) begin
        fail($sformatf("shadow tap %0d bin %0d reads %h, expected %h", index / 64, index % 64, {high, low},
                       table_sets[set][index]));
      end
    end
    $display("  shadow holds table set %0d, read back through the register bus", set);
  endtask

  // Commit with the stream running and follow the takeover
  task automatic commit_streaming(input int set, input string what);
    logic [31:0] value;
    logic [31:0] commits_before;
    reg_read(COMMIT_COUNT, commits_before);
    takeover_first = -1;
    takeover_valid = 0;
    set_now = set;
    rule_now = TAKEOVER;
    reg_write(STATE, ST_COMMIT);
    wait_state(ST_IDLE);
    reg_read(STATE, value);
    if (!value[8]) fail($sformatf("%s: tables_valid clear after the commit", what));
    rule_now = MUST_VALID;
    reg_read(COMMIT_COUNT, value);
    if (value[15:0] != commits_before[15:0] + 16'd1) fail($sformatf("%s: COMMIT_COUNT %0d after %0d", what, value[15:0], commits_before[15:0]));
    repeat (400) @(posedge clk);
    if (takeover_first < 0) fail($sformatf("%s: no valid output during or after the commit", what));
    else takeovers++;
    $display("  %s: takeover at the sample of edge %0d, %0d valid outputs in the commit window", what, takeover_first, takeover_valid);
  endtask

  // Mark the samples still in the pipeline as free to leave valid or not
  task automatic release_pipeline();
    for (int back = 0; back <= LATENCY + 2; back++) begin
      if (ring_rule[(cycle - back) % RING] != UNCHECKED) ring_rule[(cycle - back) % RING] = MAY_VALID;
    end
    rule_now = MAY_VALID;
  endtask

  task automatic apply_reset(input int cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    release_pipeline();
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    rule_now = MUST_INVALID;
  endtask

  task automatic run_bist(input logic [MACROS-1:0] mask, input string what);
    int unsigned start;
    @(posedge clk);
    #(DRIVE_DELAY);
    release_pipeline();
    bist_start = mask;
    @(posedge clk);
    #(DRIVE_DELAY);
    bist_start = '0;
    start = cycle;
    wait_state(ST_TEST, 200);
    while ((bist_done & mask) != mask && cycle - start < 40000) @(posedge clk);
    if ((bist_done & mask) != mask) fail($sformatf("%s: bist_done %b", what, bist_done));
    if ((bist_fail & mask) != '0) fail($sformatf("%s: bist_fail %b", what, bist_fail));
    wait_state(ST_IDLE, 400);
    rule_now = MUST_INVALID;
    $display("  %s: BIST of mask %b done after %0d cycles with the stream offered, bist_fail %b", what, mask, cycle - start, bist_fail);
  endtask

  task automatic read_table(input string file_name, input int set);
    logic [63:0] words [ENTRIES];
    $readmemh(file_name, words);
    for (int index = 0; index < ENTRIES; index++) table_sets[set][index] = words[index];
  endtask

  initial begin
    logic [31:0] value;
    void'($value$plusargs("cases=%s", cases));
    $display("e4_tb: %0d taps, tables from %s", TAPS, cases);
    read_table({cases, "/tables_a.hex"}, SET_A);
    read_table({cases, "/tables_b.hex"}, SET_B);
    for (int tap = 0; tap < TAPS; tap++) begin
      if ($isunknown(table_sets[SET_B][tap * 64 + 63]) || table_sets[SET_A][tap * 64 + 63] === table_sets[SET_B][tap * 64 + 63]) begin
        fail("table sets missing, or equal at bin 63");
      end
    end
    for (int index = 0; index < RING; index++) begin
      ring_accepted[index] = 1'b0;
      ring_sample[index] = '0;
      ring_rule[index] = MUST_INVALID;
      ring_set[index] = SET_A;
    end

    // Power-up reset
    repeat (20) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    zero_rule = 1'b1;
    repeat (4) @(posedge clk);
    reg_write(MAG_SHIFT, SHIFT);

    // First commit after power-up, stream with gaps
    streaming = 1'b1;
    bubble_percent = 20;
    load_shadow(SET_A, 1'b1);
    commit_streaming(SET_A, "first commit after power-up");

    // Reset in mid-stream, then load and commit with the stream running
    bubble_percent = 0;
    repeat (100) @(posedge clk);
    apply_reset(16);
    repeat (4) @(posedge clk);
    expect_state_after("reset in mid-stream");
    bubble_percent = 10;
    reg_write(MAG_SHIFT, SHIFT);
    load_shadow(SET_B, 1'b1);
    corner_percent = 50;
    commit_streaming(SET_B, "commit after a reset in mid-stream");
    corner_percent = 5;

    // Reset in mid-commit, then commit the kept shadow with the stream running
    // The interrupted commit mixes the two sets bin by bin, which the carrier-change run checks, so its outputs are not compared here.
    load_shadow(SET_A, 1'b1);
    rule_now = UNCHECKED;
    reg_write(STATE, ST_COMMIT);
    repeat (20) @(posedge clk);
    apply_reset(16);
    repeat (4) @(posedge clk);
    expect_state_after("reset in mid-commit");
    reg_write(MAG_SHIFT, SHIFT);
    load_shadow(SET_A, 1'b0);
    corner_percent = 50;
    commit_streaming(SET_A, "commit after a reset in mid-commit");
    corner_percent = 5;

    // BIST of every macro with the pipeline full, then load and commit with the stream running
    bubble_percent = 0;
    repeat (100) @(posedge clk);
    run_bist({MACROS{1'b1}}, "every macro in mid-stream");
    bubble_percent = 10;
    repeat (300) @(posedge clk);
    load_shadow(SET_B, 1'b1);
    corner_percent = 50;
    commit_streaming(SET_B, "commit after BIST of every macro");
    corner_percent = 5;

    // BIST of the last live table alone, then a commit of the other set
    bubble_percent = 0;
    repeat (100) @(posedge clk);
    run_bist(MACROS'(1) << (MACROS - 1), "the last live table in mid-stream");
    bubble_percent = 10;
    load_shadow(SET_A, 1'b1);
    corner_percent = 50;
    commit_streaming(SET_A, "commit after BIST of one live table");

    streaming = 1'b0;
    repeat (LATENCY + 8) @(posedge clk);
    if (takeovers != 5) fail($sformatf("%0d of 5 takeovers seen", takeovers));
    if (compared < 3000) fail($sformatf("only %0d outputs compared", compared));
    $display("e4_tb: %0d outputs compared with the tables, %0d zero words checked, %0d mismatches", compared, zero_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Idle with tables invalid after a reset
  task automatic expect_state_after(input string what);
    logic [31:0] value;
    reg_read(STATE, value);
    if (value[8] || value[2:0] != 3'(ST_IDLE)) fail($sformatf("%s: STATE %h, expected IDLE with tables invalid", what, value));
  endtask

endmodule
