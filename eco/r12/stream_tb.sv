// Partition streaming workload

`timescale 1ns/1ps

module dpd_chain_stream_tb;

  import dpd_pkg::*;
  import dpd_bench_pkg::*;

  localparam int TAPS = DPD_NUM_TAPS;
  localparam int MACROS = DPD_NUM_MACROS;
  localparam int ENTRIES = TAPS * 64;
  localparam int VECTORS = 384;
  localparam int SEGMENT = 96;
  localparam int RING = 1 << 14;
  localparam int ACK_LIMIT = 8;
  localparam int RESET_CYCLES = 20;
  localparam realtime DRIVE_DELAY = 0.1;

  // Register offsets (bytes)
  localparam int CHAIN_INFO = 'h000;
  localparam int STATE = 'h004;
  localparam int MAG_SHIFT = 'h008;
  localparam int COMMIT_COUNT = 'h018;
  localparam int BLOCK_COUNT = 'h01C;

  localparam int ST_IDLE = 0;
  localparam int ST_LOAD = 2;
  localparam int ST_COMMIT = 3;

  typedef enum int {S_IDLE, S_VECTOR, S_RANDOM} stream_mode_t;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [27:0] s_axis_tx_tdata = '0;
  logic s_axis_tx_tvalid = 1'b0;
  logic s_axis_tx_tready;
  logic [31:0] m_axis_dac_tdata;
  logic m_axis_dac_tvalid;
  logic fb_valid = 1'b0;
  logic [31:0] fb_data = '0;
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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [255:0] rx_in_data = '0;
  logic rx_in_valid = 1'b0;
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
    .fb_valid (fb_valid),
    .fb_data (fb_data),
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
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .rx_in_data (rx_in_data),
    .rx_in_valid (rx_in_valid),
    .rx_out_data (rx_out_data),
    .rx_out_valid (rx_out_valid)
  );

  // Settings
  real period_ns = 0.8138;
  int latency = 12;
  int stream_cycles = 4096;
  int lead_cycles = 64;
  int mag_shift = 11;

  // Bench state
  int errors = 0;
  int unsigned cycle = 0;
  bit checking = 1'b0;
  stream_mode_t stream_mode = S_IDLE;
  int vector_position = 0;
  int vector_end = 0;

  logic [63:0] tables [ENTRIES];
  logic [32:0] vector_in [VECTORS];
  logic [32:0] vector_out [VECTORS];

  // Per-edge history, indexed by the edge that accepted the sample
  logic ring_accepted [RING];
  logic [27:0] ring_sample [RING];
  logic [31:0] ring_expected [RING];
  int ring_vector [RING];
  int driven_vector [RING];

  // Counters
  longint accepted_count = 0;
  longint output_count = 0;
  longint checked_count = 0;
  int vector_checks = 0;
  int unsigned first_accept_edge = 0;
  int unsigned first_output_edge = 0;
  int ready_low_edges = 0;

  // Register bus monitor
  bit bus_outstanding = 1'b0;
  int bus_wait = 0;

  // Receive bus check
  logic [255:0] rx_expected_data = '0;
  logic rx_expected_valid = 1'b0;
  bit rx_known = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    $error("%s", message);
  endtask

  // Model output for the sample accepted at one edge
  function automatic logic [31:0] predict(input int unsigned edge_index);
    longint sum_i = 0;
    longint sum_q = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      int unsigned index = (edge_index - tap) % RING;
      logic [27:0] sample = ring_accepted[index] ? ring_sample[index] : 28'd0;
      int bin_index = quantize_bin(sample, mag_shift);
      longint product_i;
      longint product_q;
      tap_term(sample, tables[tap * 64 + bin_index], mag_shift, product_i, product_q);
      sum_i += product_i;
      sum_q += product_q;
    end
    return round_output(sum_i, sum_q);
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    automatic int limit_us = 60;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0d us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Check the outputs at every rising edge
  always @(posedge clk) begin
    int unsigned slot;
    int unsigned source_edge;
    int unsigned source_slot;
    logic [32:0] vector;
    bit accepted;
    cycle++;
    slot = cycle % RING;

    // Record the input handshake and the model's answer for it
    accepted = s_axis_tx_tvalid && s_axis_tx_tready;
    ring_accepted[slot] = accepted;
    ring_sample[slot] = accepted ? s_axis_tx_tdata : 28'd0;
    ring_vector[slot] = accepted ? driven_vector[slot] : -1;
    ring_expected[slot] = predict(cycle);
    if (accepted) begin
      accepted_count++;
      if (first_accept_edge == 0) first_accept_edge = cycle;
    end
    if (m_axis_dac_tvalid) begin
      output_count++;
      if (first_output_edge == 0 && checking) first_output_edge = cycle;
    end

    // One valid output exactly latency edges after each accepted sample, zero data otherwise
    source_edge = cycle - latency;
    source_slot = source_edge % RING;
    if (checking) begin
      if (ring_accepted[source_slot]) begin
        checked_count++;
        if (m_axis_dac_tvalid !== 1'b1) begin
          fail($sformatf("no dac sample for the input accepted at edge %0d", source_edge));
        end else if (m_axis_dac_tdata !== ring_expected[source_slot]) begin
          fail($sformatf("dac sample of input edge %0d: expected %s, seen %s", source_edge,
                         pair_text(ring_expected[source_slot]), pair_text(m_axis_dac_tdata)));
        end
        if (ring_vector[source_slot] >= 0) begin
          vector = vector_out[ring_vector[source_slot]];
          vector_checks++;
          if (vector[31:0] !== ring_expected[source_slot]) begin
            fail($sformatf("bench model %s disagrees with vector %0d %s", pair_text(ring_expected[source_slot]),
                           ring_vector[source_slot], pair_text(vector[31:0])));
          end
        end
      end else if (m_axis_dac_tvalid !== 1'b0 || m_axis_dac_tdata !== 32'd0) begin
        fail($sformatf("dac valid %b data %h with no input accepted at edge %0d", m_axis_dac_tvalid,
                       m_axis_dac_tdata, source_edge));
      end
    end

    // Ready stays high out of reset
    if (checking && !s_axis_tx_tready) begin
      ready_low_edges++;
      fail("s_axis_tx_tready low while streaming");
    end

    // Register bus answers within two to eight edges
    if (reg_ack && !bus_outstanding && rst_n) fail("reg_ack with no request outstanding");
    if (!reg_ack && reg_rdata !== 32'd0 && rst_n) fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));
    if (reg_ack) bus_outstanding = 1'b0;
    if (bus_outstanding) begin
      bus_wait++;
      if (bus_wait == ACK_LIMIT + 1) fail($sformatf("no reg_ack within %0d cycles of reg_sel", ACK_LIMIT));
    end
    if (reg_sel && rst_n) begin
      bus_outstanding = 1'b1;
      bus_wait = 0;
    end

    // Receive bus stage, one register
    if (rx_known && rst_n) begin
      if (rx_out_valid !== rx_expected_valid) fail("rx_out_valid is not rx_in_valid delayed one cycle");
      if (rx_out_data !== rx_expected_data) fail("rx_out_data is not rx_in_data delayed one cycle");
    end
    rx_expected_data = rx_in_data;
    rx_expected_valid = rx_in_valid;
    rx_known = rst_n;
  end

  // Drive the stream, the idle feedback and the receive bus after each edge
  always @(posedge clk) begin
    int unsigned next_edge;
    logic valid;
    logic [27:0] data;
    int vector;
    #(DRIVE_DELAY);
    next_edge = cycle + 1;
    valid = 1'b0;
    data = random_sample();
    vector = -1;

    case (stream_mode)
      S_VECTOR: begin
        valid = vector_in[vector_position][28];
        data = vector_in[vector_position][27:0];
        vector = vector_position;
        vector_position++;
        if (vector_position == vector_end) stream_mode = S_IDLE;
      end
      S_RANDOM: valid = 1'b1;
      default: valid = 1'b0;
    endcase
    s_axis_tx_tvalid = valid;
    s_axis_tx_tdata = data;
    driven_vector[next_edge % RING] = vector;

    // The aligned feedback reaches every chain, and fb_valid stays low outside training
    fb_valid = 1'b0;
    fb_data = $urandom;

    rx_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    rx_in_valid = $urandom_range(1);
  end

  // Register bus access
  task automatic bus_access(input bit write, input int offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited = 0;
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
    forever begin
      @(posedge clk);
      waited++;
      if (reg_ack) begin
        rdata = reg_rdata;
        error = reg_err;
        break;
      end
      if (waited > 64) begin
        fail($sformatf("register access to %h never answered", offset));
        break;
      end
    end
  endtask

  task automatic reg_write(input int offset, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bus_access(1'b1, offset, value, rdata, error);
    if (error) fail($sformatf("write %h to offset %h answered with reg_err", value, offset));
  endtask

  task automatic reg_read(input int offset, output logic [31:0] value);
    bit error;
    bus_access(1'b0, offset, '0, value, error);
    if (error) fail($sformatf("read of offset %h answered with reg_err", offset));
  endtask

  task automatic expect_reg(input int offset, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(offset, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: offset %h expected %h, seen %h (mask %h)", what, offset, expected & mask, value & mask, mask));
    end
  endtask

  task automatic wait_state(input int state);
    logic [31:0] value;
    int unsigned start = cycle;
    do begin
      reg_read(STATE, value);
      if (cycle - start > 2000) begin
        fail($sformatf("state %0d not reached, STATE reads %h", state, value));
        return;
      end
    end while (value[2:0] != 3'(state));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Load the shadow through the register bus and commit it
  task automatic load_and_commit();
    reg_write(STATE, ST_LOAD);
    wait_state(ST_LOAD);
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int bin_index = 0; bin_index < 64; bin_index++) begin
        logic [63:0] entry = tables[tap * 64 + bin_index];
        int offset = 'h800 + 'h200 * tap + 8 * bin_index;
        reg_write(offset, entry[31:0]);
        reg_write(offset + 4, entry[63:32]);
      end
    end
    reg_write(STATE, ST_COMMIT);
    wait_state(ST_IDLE);
    expect_reg(COMMIT_COUNT, 32'hFFFF, 1, "COMMIT_COUNT after the commit");
    expect_reg(STATE, 32'h107, 32'h100, "idle with tables valid after the commit");
  endtask

  task automatic read_tables(input string file_name);
    logic [63:0] words [ENTRIES];
    $readmemh(file_name, words);
    for (int index = 0; index < ENTRIES; index++) tables[index] = words[index];
  endtask

  // Test sequence
  initial begin
    longint outputs_before;
    longint accepted_before;
    int unsigned window_start;
    int window_cycles;
    int segment = -1;

    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("stream_cycles=%d", stream_cycles));
    $display("dpd_chain_stream_tb: %0d taps, period %0.4f ns, expected latency %0d, %0d streaming cycles",
             TAPS, period_ns, latency, stream_cycles);

    // Load the model vectors
    read_tables("tests/cases/full_scale_tables.hex");
    $readmemh("tests/cases/full_scale_in.hex", vector_in);
    $readmemh("tests/cases/full_scale_out.hex", vector_out);
    if ($isunknown(tables[ENTRIES - 1]) || $isunknown(vector_out[VECTORS - 1])) begin
      fail("model vectors missing or generated for another tap count");
    end
    for (int index = 0; index < RING; index++) begin
      ring_accepted[index] = 1'b0;
      ring_sample[index] = '0;
      ring_expected[index] = '0;
      ring_vector[index] = -1;
      driven_vector[index] = -1;
    end

    // Find the vector segment at the reset value of MAG_SHIFT
    for (int index = 0; index < VECTORS / SEGMENT; index++) begin
      if (int'(vector_in[index * SEGMENT][32:29]) == mag_shift) segment = index;
    end
    if (segment < 0) fail($sformatf("no vector segment at MAG_SHIFT %0d", mag_shift));

    // Reset
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_cycles(4);
    expect_reg(CHAIN_INFO, 32'hFFFF0F0F, 32'hD9C00000 | (MACROS << 8) | TAPS, "CHAIN_INFO");
    expect_reg(MAG_SHIFT, 32'hF, mag_shift, "MAG_SHIFT reset value");
    expect_reg(STATE, 32'h107, 32'h000, "idle with tables invalid after reset");

    // Tables through LOAD and COMMIT, with the stream stopped
    load_and_commit();
    $display("  tables loaded and committed");
    checking = 1'b1;

    // Model vectors from an idle pipeline, then the full-scale stream without a gap
    vector_position = segment * SEGMENT;
    vector_end = vector_position + SEGMENT;
    stream_mode = S_VECTOR;
    wait (stream_mode == S_IDLE);
    wait_cycles(latency + 8);
    if (vector_checks < 80) fail($sformatf("only %0d outputs compared with the model vectors", vector_checks));
    $display("  %0d outputs equal the model vectors at MAG_SHIFT %0d", vector_checks, mag_shift);

    @(posedge clk);
    #(DRIVE_DELAY);
    stream_mode = S_RANDOM;
    wait_cycles(lead_cycles);

    // Measured window, with no register access inside
    window_start = cycle;
    outputs_before = output_count;
    accepted_before = accepted_count;
    $display("FIGURE stream_start_ns %0.3f", $realtime);
    wait_cycles(stream_cycles);
    $display("FIGURE stream_end_ns %0.3f", $realtime);
    window_cycles = cycle - window_start;
    if (output_count - outputs_before != window_cycles) begin
      fail($sformatf("%0d outputs in a window of %0d cycles", output_count - outputs_before, window_cycles));
    end
    if (accepted_count - accepted_before != window_cycles) begin
      fail($sformatf("%0d samples accepted in a window of %0d cycles", accepted_count - accepted_before, window_cycles));
    end
    $display("FIGURE tx_samples_per_cycle %0.4f", real'(output_count - outputs_before) / real'(window_cycles));
    $display("FIGURE tx_latency_cycles %0d", first_output_edge - first_accept_edge);

    // Nothing committed or adapted while streaming
    stream_mode = S_IDLE;
    wait_cycles(latency + 8);
    expect_reg(STATE, 32'h3FF, 32'h100, "idle with tables valid after the stream");
    expect_reg(COMMIT_COUNT, 32'hFFFF, 1, "no commit while streaming");
    expect_reg(BLOCK_COUNT, 32'hFFFF, 0, "no adapt block while streaming");

    wait_cycles(8);
    $display("dpd_chain_stream_tb: %0d inputs accepted, %0d outputs, %0d checked, %0d mismatches",
             accepted_count, output_count, checked_count, errors);
    if (errors == 0 && checked_count > stream_cycles) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
