// Review bench of the three-tap partition

`timescale 1ns/1ps

module t3_chain_tb;

  import dpd_pkg::*;

  localparam int TAPS = DPD_NUM_TAPS;
  localparam int MACROS = DPD_NUM_MACROS;
  localparam int ENTRIES = TAPS * 64;
  localparam int LATENCY = 12;
  localparam int RING = 1 << 16;
  localparam realtime PERIOD = 0.8138;
  localparam realtime DRIVE_DELAY = 0.1;

  // Register offsets (bytes)
  localparam int CHAIN_INFO = 'h000;
  localparam int STATE = 'h004;
  localparam int MAG_SHIFT = 'h008;
  localparam int MU_SHIFT = 'h00C;
  localparam int LOOP_DELAY = 'h010;
  localparam int ADAPT_LEN = 'h014;
  localparam int COMMIT_COUNT = 'h018;
  localparam int SHADOW_BASE = 'h800;
  localparam int TAP_STRIDE = 'h200;

  localparam int ST_IDLE = 0;
  localparam int ST_ADAPT = 1;
  localparam int ST_LOAD = 2;
  localparam int ST_COMMIT = 3;

  // Table sets
  localparam int SETS = 4;
  localparam int SET_OLD = 0;
  localparam int SET_NEW = 1;
  localparam int SET_READ = 2;
  localparam int SET_MODEL = 3;

  typedef enum int {S_OFF, S_RANDOM, S_BIN, S_PLAN} stream_t;
  typedef enum int {C_OFF, C_EXACT, C_PURE, C_WATERMARK} check_t;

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
  logic [7:0] scan_out;
  logic [255:0] rx_out_data;
  logic rx_out_valid;

  dpd_chain_t3 dut (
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
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (8'd0),
    .scan_out (scan_out),
    .rx_in_data (256'd0),
    .rx_in_valid (1'b0),
    .rx_out_data (rx_out_data),
    .rx_out_valid (rx_out_valid)
  );

  string test_name;
  int errors = 0;
  int unsigned cycle = 0;
  logic [63:0] table_sets [SETS][ENTRIES];

  // Stream settings
  stream_t stream_mode = S_OFF;
  int bubble_percent = 0;
  int corner_percent = 5;
  int small_percent = 0;
  int stream_bin = 0;
  int shift = 11;
  int shift_choices [3] = '{11, 12, 0};
  logic plan_valid [$];
  logic [27:0] plan_sample [$];
  logic plan_flag [$];
  logic [31:0] plan_feedback [$];
  int plan_position = 0;

  // History by the edge that accepted the sample
  logic ring_accepted [RING];
  logic [27:0] ring_sample [RING];
  logic ring_flag [RING];
  logic [31:0] ring_feedback [RING];
  logic driven_flag [RING];
  logic [31:0] driven_feedback [RING];

  // Output checking
  check_t check_mode = C_OFF;
  int expect_valid = 0;
  int live_set = SET_OLD;
  int old_set = SET_OLD;
  int new_set = SET_NEW;
  bit pure_switched = 1'b0;
  int pure_switch_edge = -1;
  int pure_ambiguous = 0;
  int watermark_low = 0;
  int watermark_sharp = 0;
  int compared = 0;
  int reset_edges = 0;

  // Full-scale figures
  longint largest_sum = 0;
  int beyond_31_bits = 0;
  int rounding_half = 0;
  int rounding_below = 0;

  // Bin use on the last tap
  int last_tap_bin0 = 0;
  int last_tap_bin63 = 0;

  // Register bus figures
  int requests = 0;
  int acks = 0;

  // Adaptation model
  bit feedback_on = 1'b0;
  int loop_delay = 24;
  int mu_shift = 13;
  int updates_modelled = 0;
  int letters [4];
  int saturating;
  int saturating_start;
  int fillers [$];
  int plan_bins [$];
  bit bubble_plan = 1'b0;
  int unsigned last_update [TAPS][64];
  int forwards [TAPS][4];
  int clamped = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("MISMATCH cycle %0d: %s", cycle, message);
  endtask

  // Arithmetic of the specification, Number formats
  function automatic longint sx14(input logic [13:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint sx16(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint clamp16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int level_of(input logic [27:0] sample, input int magnitude_shift);
    longint i = sx14(sample[13:0]);
    longint q = sx14(sample[27:14]);
    longint level = (i * i + q * q) >> magnitude_shift;
    if (level > 65535) level = 65535;
    return int'(level);
  endfunction

  function automatic int bin_of(input logic [27:0] sample, input int magnitude_shift);
    return level_of(sample, magnitude_shift) >> 10;
  endfunction

  function automatic void tap_product(input logic [27:0] sample, input logic [63:0] entry, input int magnitude_shift,
                                      output longint product_i, output longint product_q);
    longint frac = longint'(level_of(sample, magnitude_shift) & 1023);
    longint gain_i = clamp16(sx16(entry[15:0]) + ((frac * sx16(entry[47:32])) >>> 10));
    longint gain_q = clamp16(sx16(entry[31:16]) + ((frac * sx16(entry[63:48])) >>> 10));
    longint x_i = sx14(sample[13:0]);
    longint x_q = sx14(sample[27:14]);
    product_i = gain_i * x_i - gain_q * x_q;
    product_q = gain_i * x_q + gain_q * x_i;
  endfunction

  function automatic logic [31:0] output_word(input longint sum_i, input longint sum_q);
    longint y_i = clamp16((sum_i + 2048) >>> 12);
    longint y_q = clamp16((sum_q + 2048) >>> 12);
    return {y_q[15:0], y_i[15:0]};
  endfunction

  function automatic string pair_text(input logic [31:0] word);
    return $sformatf("(%0d,%0d)", sx16(word[15:0]), sx16(word[31:16]));
  endfunction

  function automatic logic [27:0] tap_sample(input int unsigned edge_index, input int tap);
    int unsigned index = (edge_index - tap) % RING;
    return ring_accepted[index] ? ring_sample[index] : 28'd0;
  endfunction

  // Sum of the taps, bins below the watermark from the new set and the rest from the old
  function automatic void tap_sum(input int unsigned edge_index, input int watermark, input int set_below,
                                  input int set_above, output longint sum_i, output longint sum_q);
    sum_i = 0;
    sum_q = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [27:0] sample = tap_sample(edge_index, tap);
      int bin_index = bin_of(sample, shift);
      int set = bin_index < watermark ? set_below : set_above;
      longint product_i;
      longint product_q;
      tap_product(sample, table_sets[set][tap * 64 + bin_index], shift, product_i, product_q);
      sum_i += product_i;
      sum_q += product_q;
    end
  endfunction

  function automatic logic [31:0] predict(input int unsigned edge_index, input int watermark, input int set_below,
                                          input int set_above);
    longint sum_i;
    longint sum_q;
    tap_sum(edge_index, watermark, set_below, set_above, sum_i, sum_q);
    return output_word(sum_i, sum_q);
  endfunction

  // Random sample whose squared magnitude falls in the given bin
  function automatic logic [27:0] sample_in_bin(input int bin_index, input int magnitude_shift);
    longint low = longint'(bin_index) << (10 + magnitude_shift);
    longint high = bin_index == 63 ? (longint'(1) << 40) : (longint'(bin_index + 1) << (10 + magnitude_shift));
    for (int attempt = 0; attempt < 2000; attempt++) begin
      longint i = longint'($urandom_range(16383)) - 8192;
      longint rest_low = low - i * i;
      longint rest_high = high - i * i;
      longint q_low;
      longint q_high;
      longint q;
      logic [27:0] sample;
      if (rest_high <= 0) continue;
      q_low = rest_low <= 0 ? 0 : longint'($ceil($sqrt(real'(rest_low))));
      q_high = longint'($floor($sqrt(real'(rest_high - 1))));
      if (q_high > 8191) q_high = 8191;
      if (q_low > q_high) continue;
      q = q_low + longint'($urandom_range(int'(q_high - q_low)));
      if ($urandom_range(1) == 1) q = -q;
      sample = {14'(q), 14'(i)};
      if (bin_of(sample, magnitude_shift) == bin_index) return sample;
    end
    $display("MISMATCH: no sample found in bin %0d at shift %0d", bin_index, magnitude_shift);
    return 28'd0;
  endfunction

  function automatic logic [27:0] random_sample();
    logic [13:0] i = 14'($urandom);
    logic [13:0] q = 14'($urandom);
    if (int'($urandom_range(99)) < corner_percent) begin
      i = $urandom_range(1) ? 14'h2000 : 14'h1FFF;
      q = $urandom_range(1) ? 14'h2000 : 14'h1FFF;
    end else if (int'($urandom_range(99)) < small_percent) begin
      i = 14'(int'($urandom_range(200)) - 100);
      q = 14'(int'($urandom_range(200)) - 100);
    end
    return {q, i};
  endfunction

  function automatic logic [63:0] random_entry(input int tap);
    logic [15:0] gain_i = 16'((tap == 0 ? 16384 : 0) + int'($urandom_range(6000)) - 3000);
    logic [15:0] gain_q = 16'(int'($urandom_range(6000)) - 3000);
    logic [15:0] slope_i = 16'(int'($urandom_range(4000)) - 2000);
    logic [15:0] slope_q = 16'(int'($urandom_range(4000)) - 2000);
    return {slope_q, slope_i, gain_q, gain_i};
  endfunction

  // Two sets that differ in every field of every entry
  task automatic make_random_sets(input int first, input int second);
    for (int index = 0; index < ENTRIES; index++) begin
      table_sets[first][index] = random_entry(index / 64);
      do begin
        table_sets[second][index] = random_entry(index / 64);
      end while (table_sets[second][index][15:0] == table_sets[first][index][15:0]
                 || table_sets[second][index][31:16] == table_sets[first][index][31:16]
                 || table_sets[second][index][47:32] == table_sets[first][index][47:32]
                 || table_sets[second][index][63:48] == table_sets[first][index][63:48]);
    end
  endtask

  // Clock
  initial forever #(PERIOD / 2.0) clk = ~clk;

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Check each output against the input accepted LATENCY edges earlier
  always @(posedge clk) begin
    int unsigned input_edge;
    int unsigned index;
    cycle++;

    ring_accepted[cycle % RING] = s_axis_tx_tvalid && s_axis_tx_tready;
    ring_sample[cycle % RING] = s_axis_tx_tvalid && s_axis_tx_tready ? s_axis_tx_tdata : 28'd0;
    ring_flag[cycle % RING] = driven_flag[cycle % RING];
    ring_feedback[cycle % RING] = driven_feedback[cycle % RING];

    if (reg_ack) acks++;
    if (!reg_ack && reg_rdata !== 32'd0 && rst_n) fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));

    if (!rst_n) reset_edges = 0;
    else reset_edges++;

    input_edge = cycle - LATENCY;
    index = input_edge % RING;
    if (reset_edges > LATENCY + 1) begin
      if (m_axis_dac_tvalid && !ring_accepted[index]) begin
        fail($sformatf("m_axis_dac_tvalid with no sample accepted %0d edges earlier", LATENCY));
      end else if (expect_valid == 1 && ring_accepted[index] && !m_axis_dac_tvalid) begin
        fail($sformatf("no valid output for the sample of edge %0d", input_edge));
      end else if (expect_valid == 0 && m_axis_dac_tvalid) begin
        fail($sformatf("valid output for the sample of edge %0d with the tables not valid", input_edge));
      end
      if (!m_axis_dac_tvalid && m_axis_dac_tdata !== 32'd0) fail($sformatf("m_axis_dac_tdata %h with valid low", m_axis_dac_tdata));
      if (m_axis_dac_tvalid && ring_accepted[index]) check_output(input_edge, m_axis_dac_tdata);
    end
  end

  task automatic check_output(input int unsigned edge_index, input logic [31:0] seen);
    logic [31:0] expected;
    logic [31:0] old_word;
    logic [31:0] new_word;
    case (check_mode)
      C_EXACT: begin
        longint sum_i;
        longint sum_q;
        tap_sum(edge_index, 0, live_set, live_set, sum_i, sum_q);
        expected = output_word(sum_i, sum_q);
        compared++;
        if (seen !== expected) begin
          fail($sformatf("sample of edge %0d: expected %s, seen %s (tap sum %0d, %0d)", edge_index, pair_text(expected),
                         pair_text(seen), sum_i, sum_q));
        end
        tally_sum(sum_i);
        tally_sum(sum_q);
        for (int tap = 0; tap < TAPS; tap++) begin
          int bin_index = bin_of(tap_sample(edge_index, tap), shift);
          if (tap == TAPS - 1 && bin_index == 0 && tap_sample(edge_index, tap) != 28'd0) last_tap_bin0++;
          if (tap == TAPS - 1 && bin_index == 63) last_tap_bin63++;
        end
      end
      C_PURE: begin
        // Every tap reads the same bin, so an output is either all old or all new
        old_word = predict(edge_index, 0, old_set, old_set);
        new_word = predict(edge_index, 0, new_set, new_set);
        compared++;
        if (old_word == new_word) begin
          pure_ambiguous++;
        end else if (seen === new_word) begin
          if (!pure_switched) pure_switch_edge = edge_index;
          pure_switched = 1'b1;
        end else if (seen === old_word) begin
          if (pure_switched) fail($sformatf("sample of edge %0d reads the old tables after the switch at edge %0d",
                                            edge_index, pure_switch_edge));
        end else begin
          fail($sformatf("sample of edge %0d mixes old and new entries of one bin: seen %s, all old %s, all new %s (bins %0d %0d %0d)",
                         edge_index, pair_text(seen), pair_text(old_word), pair_text(new_word),
                         bin_of(tap_sample(edge_index, 0), shift), bin_of(tap_sample(edge_index, 1), shift),
                         bin_of(tap_sample(edge_index, 2), shift)));
        end
      end
      C_WATERMARK: begin
        // The commit writes bins 0 to 63 in order, so the new bins are those below some watermark that only rises
        int lowest = -1;
        int highest = -1;
        compared++;
        for (int mark = 0; mark <= 64; mark++) begin
          if (predict(edge_index, mark, new_set, old_set) === seen) begin
            if (lowest < 0 && mark >= watermark_low) lowest = mark;
            highest = mark;
          end
        end
        if (highest < 0) begin
          fail($sformatf("sample of edge %0d fits no bin-by-bin takeover: seen %s, all old %s, all new %s", edge_index,
                         pair_text(seen), pair_text(predict(edge_index, 0, old_set, old_set)),
                         pair_text(predict(edge_index, 0, new_set, new_set))));
        end else if (lowest < 0) begin
          fail($sformatf("sample of edge %0d needs a watermark of at most %0d after one of %0d", edge_index, highest, watermark_low));
        end else begin
          if (lowest > 0 && lowest < 64 && highest < 64) watermark_sharp++;
          watermark_low = lowest;
        end
      end
      default: ;
    endcase
  endtask

  function automatic void tally_sum(input longint sum);
    longint magnitude = sum < 0 ? -sum : sum;
    if (magnitude > largest_sum) largest_sum = magnitude;
    if (sum >= (longint'(1) << 30) || sum < -(longint'(1) << 30)) beyond_31_bits++;
    if ((sum & 4095) == 2048) rounding_half++;
    if ((sum & 4095) == 2047) rounding_below++;
  endfunction

  // Drive the stream and the feedback shortly after each edge
  always @(posedge clk) begin
    int unsigned next_edge;
    int unsigned paired;
    logic valid;
    logic [27:0] data;
    logic flag;
    logic [31:0] feedback;
    #(DRIVE_DELAY);
    next_edge = cycle + 1;
    valid = 1'b0;
    data = random_sample();
    flag = 1'b0;
    feedback = '0;
    case (stream_mode)
      S_RANDOM: valid = int'($urandom_range(99)) >= bubble_percent;
      S_BIN: begin
        valid = 1'b1;
        data = sample_in_bin(stream_bin, shift);
      end
      S_PLAN: begin
        if (plan_position < plan_valid.size()) begin
          valid = plan_valid[plan_position];
          data = plan_sample[plan_position];
          flag = plan_flag[plan_position];
          feedback = plan_feedback[plan_position];
          plan_position++;
        end
      end
      default: ;
    endcase
    s_axis_tx_tvalid = valid;
    s_axis_tx_tdata = data;
    driven_flag[next_edge % RING] = flag;
    driven_feedback[next_edge % RING] = feedback;

    // Feedback for the sample accepted loop_delay edges before the next edge, applied to the model in the same order
    paired = (next_edge - loop_delay) % RING;
    fb_valid = 1'b0;
    fb_data = $urandom;
    if (feedback_on && ring_accepted[paired] && ring_flag[paired]) begin
      fb_valid = 1'b1;
      fb_data = ring_feedback[paired];
      model_update(next_edge - loop_delay, ring_feedback[paired]);
    end
  end

  // One update of the specification, Number formats
  function automatic void model_update(input int unsigned edge_index, input logic [31:0] feedback);
    logic [27:0] reference = tap_sample(edge_index, 0);
    longint error_i = sx14(reference[13:0]) - sx16(feedback[15:0]);
    longint error_q = sx14(reference[27:14]) - sx16(feedback[31:16]);
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [27:0] sample = tap_sample(edge_index, tap);
      longint r_i = sx14(sample[13:0]);
      longint r_q = sx14(sample[27:14]);
      int bin_index = bin_of(sample, shift);
      longint frac = longint'(level_of(sample, shift) & 1023);
      longint step_i = clamp16((error_i * r_i + error_q * r_q) >>> mu_shift);
      longint step_q = clamp16((error_q * r_i - error_i * r_q) >>> mu_shift);
      longint slope_step_i = (step_i * frac) >>> 10;
      longint slope_step_q = (step_q * frac) >>> 10;
      logic [63:0] entry = table_sets[SET_MODEL][tap * 64 + bin_index];
      longint gain_i = clamp16(sx16(entry[15:0]) + step_i);
      longint gain_q = clamp16(sx16(entry[31:16]) + step_q);
      longint slope_i = clamp16(sx16(entry[47:32]) + slope_step_i);
      longint slope_q = clamp16(sx16(entry[63:48]) + slope_step_q);
      int unsigned distance = edge_index - last_update[tap][bin_index];
      if (distance >= 1 && distance <= 3) forwards[tap][distance]++;
      last_update[tap][bin_index] = edge_index;
      if (gain_i != sx16(entry[15:0]) + step_i || gain_q != sx16(entry[31:16]) + step_q) clamped++;
      table_sets[SET_MODEL][tap * 64 + bin_index] = {slope_q[15:0], slope_i[15:0], gain_q[15:0], gain_i[15:0]};
    end
    updates_modelled++;
  endfunction

  // Register bus
  task automatic bus_access(input bit write, input int offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge clk);
    #(DRIVE_DELAY);
    reg_sel = 1'b1;
    reg_we = write;
    reg_addr = 10'(offset >> 2);
    reg_wdata = wdata;
    requests++;
    @(posedge clk);
    #(DRIVE_DELAY);
    reg_sel = 1'b0;
    rdata = 'x;
    error = 1'b1;
    for (int waited = 1; waited <= 16; waited++) begin
      @(posedge clk);
      if (reg_ack) begin
        if (waited < 2 || waited > 8) fail($sformatf("access to %h answered %0d edges after reg_sel", offset, waited));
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
    if (rdata !== 32'd0) fail($sformatf("write to %h answered with data %h", offset, rdata));
  endtask

  task automatic reg_read(input int offset, output logic [31:0] value);
    bit error;
    bus_access(1'b0, offset, '0, value, error);
    if (error) fail($sformatf("read of %h refused", offset));
  endtask

  // An access that must be refused with reg_err and zero data
  task automatic expect_refused(input bit write, input int offset, input string what);
    logic [31:0] rdata;
    bit error;
    bus_access(write, offset, $urandom, rdata, error);
    if (!error) fail($sformatf("%s: %s of %h not refused", what, write ? "write" : "read", offset));
    if (rdata !== 32'd0) fail($sformatf("%s: %s of %h answered with data %h", what, write ? "write" : "read", offset, rdata));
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
    return SHADOW_BASE + TAP_STRIDE * tap + 8 * bin_index + (high ? 4 : 0);
  endfunction

  task automatic write_shadow(input int set);
    for (int index = 0; index < ENTRIES; index++) begin
      reg_write(shadow_offset(index / 64, index % 64, 1'b0), table_sets[set][index][31:0]);
      reg_write(shadow_offset(index / 64, index % 64, 1'b1), table_sets[set][index][63:32]);
    end
  endtask

  task automatic read_shadow(input int set);
    for (int index = 0; index < ENTRIES; index++) begin
      logic [31:0] low;
      logic [31:0] high;
      reg_read(shadow_offset(index / 64, index % 64, 1'b0), low);
      reg_read(shadow_offset(index / 64, index % 64, 1'b1), high);
      table_sets[set][index] = {high, low};
    end
  endtask

  task automatic compare_shadow(input int expected_set, input string what);
    int differences [TAPS];
    int total = 0;
    read_shadow(SET_READ);
    for (int tap = 0; tap < TAPS; tap++) differences[tap] = 0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (table_sets[SET_READ][index] !== table_sets[expected_set][index]) begin
        if (total < 6) $display("  tap %0d bin %0d: expected %h, read %h", index / 64, index % 64,
                                table_sets[expected_set][index], table_sets[SET_READ][index]);
        differences[index / 64]++;
        total++;
      end
    end
    if (total != 0) begin
      string text = "";
      for (int tap = 0; tap < TAPS; tap++) text = {text, $sformatf(" %0d", differences[tap])};
      fail($sformatf("%s: %0d shadow entries differ, by tap%s", what, total, text));
    end else begin
      $display("  %s: all %0d shadow entries as expected", what, ENTRIES);
    end
  endtask

  task automatic load_shadow(input int set);
    reg_write(STATE, ST_LOAD);
    wait_state(ST_LOAD);
    write_shadow(set);
  endtask

  task automatic commit(input string what);
    logic [31:0] count_before;
    logic [31:0] value;
    reg_read(COMMIT_COUNT, count_before);
    reg_write(STATE, ST_COMMIT);
    wait_state(ST_IDLE);
    reg_read(COMMIT_COUNT, value);
    if (value[15:0] != count_before[15:0] + 16'd1) fail($sformatf("%s: COMMIT_COUNT %0d after %0d", what, value[15:0], count_before[15:0]));
    reg_read(STATE, value);
    if (!value[8]) fail($sformatf("%s: tables_valid clear after the commit", what));
  endtask

  task automatic settle();
    stream_mode = S_OFF;
    repeat (LATENCY + 6) @(posedge clk);
  endtask

  task automatic start_chain();
    repeat (20) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    reg_write(MAG_SHIFT, shift);
  endtask

  // Reads and writes of every tap's window at both ends and just past the last tap
  task automatic run_window();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int fourth [6] = '{'hE00, 'hE04, 'hE08, 'hF00, 'hFF8, 'hFFC};

    start_chain();
    reg_read(CHAIN_INFO, value);
    if (value !== {16'hD9C0, 4'd0, 4'(MACROS), 4'd0, 4'(TAPS)}) fail($sformatf("CHAIN_INFO %h", value));
    $display("  CHAIN_INFO %h: %0d taps, %0d macros", value, value[3:0], value[11:8]);

    // Outside LOAD the whole window is refused
    expect_refused(1'b1, shadow_offset(TAPS - 1, 0, 1'b0), "IDLE");
    expect_refused(1'b0, shadow_offset(TAPS - 1, 63, 1'b1), "IDLE");
    expect_refused(1'b1, CHAIN_INFO, "read-only register");
    expect_refused(1'b0, 'h020, "unmapped word");
    expect_refused(1'b0, 'h7FC, "unmapped word");

    // Fill every tap, then try the fourth tap's window
    for (int index = 0; index < ENTRIES; index++) table_sets[SET_OLD][index] = {$urandom, $urandom};
    load_shadow(SET_OLD);
    $display("  %0d entries written in LOAD, first of tap %0d at %h, last at %h", ENTRIES, TAPS - 1,
             shadow_offset(TAPS - 1, 0, 1'b0), shadow_offset(TAPS - 1, 63, 1'b1));
    foreach (fourth[k]) begin
      expect_refused(1'b1, fourth[k], "fourth tap's window");
      expect_refused(1'b0, fourth[k], "fourth tap's window");
    end
    $display("  fourth tap's window %h to %h refused on read and write", 'h800 + TAP_STRIDE * TAPS, 'hFFC);

    // A refused write must leave the holding register alone
    low = $urandom;
    high = $urandom;
    reg_write(shadow_offset(TAPS - 1, 63, 1'b0), low);
    expect_refused(1'b1, 'hE00, "holding register");
    expect_refused(1'b1, 'hE04, "holding register");
    reg_write(shadow_offset(TAPS - 1, 63, 1'b1), high);
    table_sets[SET_OLD][(TAPS - 1) * 64 + 63] = {high, low};
    low = $urandom;
    high = $urandom;
    reg_write(shadow_offset(TAPS - 1, 0, 1'b0), low);
    expect_refused(1'b1, 'hFF8, "holding register");
    reg_write(shadow_offset(TAPS - 1, 0, 1'b1), high);
    table_sets[SET_OLD][(TAPS - 1) * 64] = {high, low};

    // Nothing of the refused accesses reached a table
    compare_shadow(SET_OLD, "read back after the refused accesses");
    for (int tap = 0; tap < TAPS; tap++) begin
      foreach (fourth[k]) begin
        int bin_index = (fourth[k] - 'hE00) / 8;
        reg_read(shadow_offset(tap, bin_index, fourth[k][2]), value);
        if (value !== (fourth[k][2] ? table_sets[SET_OLD][tap * 64 + bin_index][63:32] : table_sets[SET_OLD][tap * 64 + bin_index][31:0])) begin
          fail($sformatf("tap %0d bin %0d changed after the access to %h", tap, bin_index, fourth[k]));
        end
      end
    end

    // Commit the set and see every tap's live table on the stream, bins 0 and 63 of the last tap included
    reg_write(STATE, ST_IDLE);
    wait_state(ST_IDLE);
    expect_refused(1'b0, shadow_offset(TAPS - 1, 0, 1'b0), "IDLE after LOAD");
    for (int index = 0; index < ENTRIES; index++) begin
      // Keep the gains moderate so that the interpolation rarely saturates
      table_sets[SET_OLD][index][15:0] = 16'(signed'(table_sets[SET_OLD][index][15:0]) >>> 2);
      table_sets[SET_OLD][index][31:16] = 16'(signed'(table_sets[SET_OLD][index][31:16]) >>> 2);
    end
    load_shadow(SET_OLD);
    commit("commit of the written set");
    shift = 9;
    reg_write(MAG_SHIFT, shift);
    live_set = SET_OLD;
    check_mode = C_EXACT;
    expect_valid = 1;
    small_percent = 5;
    stream_mode = S_RANDOM;
    bubble_percent = 10;
    repeat (4000) @(posedge clk);
    settle();
    $display("  %0d outputs compared with the written tables, last tap in bin 0 %0d times and in bin 63 %0d times",
             compared, last_tap_bin0, last_tap_bin63);
    if (last_tap_bin0 == 0 || last_tap_bin63 == 0) fail("the last tap's bins 0 and 63 were not both reached");
    if (compared < 3000) fail($sformatf("only %0d outputs compared", compared));
  endtask

  // Carrier changes with the stream running
  task automatic run_takeover();
    int commit_bins [6];
    int takeovers = 0;
    start_chain();
    make_random_sets(SET_OLD, SET_NEW);

    // First commit with the stream stopped
    load_shadow(SET_OLD);
    commit("first commit");
    live_set = SET_OLD;
    check_mode = C_EXACT;
    expect_valid = 1;
    stream_mode = S_RANDOM;
    bubble_percent = 10;
    repeat (300) @(posedge clk);

    // Load the other set while the stream runs on the live tables
    load_shadow(SET_NEW);
    compare_shadow(SET_NEW, "shadow loaded with the stream running");
    $display("  LOAD with the stream running: %0d outputs compared with the live tables", compared);

    // Commit while every tap of every sample reads one bin, at both ends of the table and in the middle
    commit_bins = '{0, 1, 31, 62, 63, int'($urandom_range(2, 61))};
    foreach (commit_bins[k]) begin
      stream_bin = commit_bins[k];
      stream_mode = S_BIN;
      repeat (LATENCY + 4) @(posedge clk);
      old_set = live_set;
      new_set = live_set == SET_OLD ? SET_NEW : SET_OLD;
      pure_switched = 1'b0;
      pure_switch_edge = -1;
      pure_ambiguous = 0;
      check_mode = C_PURE;
      reg_write(STATE, ST_COMMIT);
      wait_state(ST_IDLE);
      repeat (LATENCY + 4) @(posedge clk);
      if (!pure_switched) fail($sformatf("bin %0d: no output took the new tables", stream_bin));
      else takeovers++;
      $display("  commit with every tap in bin %0d: switch at the sample of edge %0d, %0d outputs the same in both sets",
               stream_bin, pure_switch_edge, pure_ambiguous);
      live_set = new_set;
      check_mode = C_EXACT;

      // Put the other set back into the shadow, still streaming
      stream_mode = S_RANDOM;
      load_shadow(old_set);
      reg_write(STATE, ST_IDLE);
      wait_state(ST_IDLE);
    end

    // Commit with random samples: each bin may be old or new, but the new bins grow from bin 0 and never shrink
    repeat (2) begin
      bubble_percent = 5;
      corner_percent = 10;
      old_set = live_set;
      new_set = live_set == SET_OLD ? SET_NEW : SET_OLD;
      watermark_low = 0;
      watermark_sharp = 0;
      check_mode = C_WATERMARK;
      reg_write(STATE, ST_COMMIT);
      wait_state(ST_IDLE);
      repeat (200) @(posedge clk);
      if (watermark_low != 64) fail($sformatf("takeover ended at watermark %0d", watermark_low));
      else takeovers++;
      $display("  commit with random samples: %0d outputs placed the watermark inside the table", watermark_sharp);
      if (watermark_sharp < 5) fail("too few outputs fixed the takeover's progress");
      live_set = new_set;
      check_mode = C_EXACT;
      load_shadow(old_set);
      reg_write(STATE, ST_IDLE);
      wait_state(ST_IDLE);
    end
    repeat (200) @(posedge clk);
    settle();
    if (takeovers != 8) fail($sformatf("%0d of 8 takeovers seen", takeovers));
  endtask

  // Read-modify-write sequences on each tap's shadow
  task automatic run_rmw();
    string patterns [13] = '{"AAA", "ABA", "ABCA", "ABCDA", "AAAA", "A.A", "A..A", "A...A", "AB.A", "A.BA", "ABAB", "ABBA", "ADCBA"};
    int used [64];
    logic [31:0] value;

    void'($value$plusargs("loop_delay=%d", loop_delay));
    void'($value$plusargs("mu_shift=%d", mu_shift));
    start_chain();
    reg_write(MU_SHIFT, mu_shift);
    reg_write(LOOP_DELAY, loop_delay);
    reg_write(ADAPT_LEN, 'hFFFF);
    reg_read(LOOP_DELAY, value);
    if (value != loop_delay) fail($sformatf("LOOP_DELAY reads %0d", value));

    // Choose the bins
    foreach (used[b]) used[b] = 0;
    for (int k = 0; k < 5; k++) begin
      int bin_index;
      do bin_index = int'($urandom_range(1, 62)); while (used[bin_index] != 0);
      used[bin_index] = 1;
      if (k < 4) letters[k] = bin_index;
      else saturating = bin_index;
    end
    for (int b = 0; b < 64; b++) if (used[b] == 0) fillers.push_back(b);
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int b = 0; b < 64; b++) last_update[tap][b] = 0;
      for (int distance = 0; distance < 4; distance++) forwards[tap][distance] = 0;
    end
    $display("  bins A %0d, B %0d, C %0d, D %0d, saturating %0d; LOOP_DELAY %0d, MU_SHIFT %0d", letters[0], letters[1],
             letters[2], letters[3], saturating, loop_delay, mu_shift);

    // Shadow and live tables, with the saturating bin near full scale on every tap
    for (int index = 0; index < ENTRIES; index++) table_sets[SET_OLD][index] = random_entry(index / 64);
    table_sets[SET_OLD][0 * 64 + saturating] = {16'(-30000), 16'(30000), 16'(-31000), 16'(31000)};
    table_sets[SET_OLD][1 * 64 + saturating] = {16'(30000), 16'(-30000), 16'(31000), 16'(-31000)};
    table_sets[SET_OLD][(TAPS - 1) * 64 + saturating] = {16'(-30000), 16'(-30000), 16'(31000), 16'(31000)};
    load_shadow(SET_OLD);
    commit("commit of the starting tables");
    for (int index = 0; index < ENTRIES; index++) table_sets[SET_MODEL][index] = table_sets[SET_OLD][index];
    live_set = SET_OLD;
    check_mode = C_EXACT;
    expect_valid = 1;
    stream_mode = S_RANDOM;
    bubble_percent = 0;
    repeat (300) @(posedge clk);

    // Every pattern on one tap at a time, each tap checked on its own
    // Update n uses sample n on tap 0, so a pattern meant for tap m puts its letters m samples early.
    for (int tap = 0; tap < TAPS; tap++) begin
      int scenarios = 0;
      plan_start();
      foreach (patterns[p]) begin
        int first = plan_bins.size() + tap;
        for (int k = 0; k < patterns[p].len() + 8; k++) plan_filler();
        for (int k = 0; k < patterns[p].len(); k++) begin
          byte symbol = patterns[p][k];
          if (symbol != ".") begin
            plan_bins[first + k - tap] = letters[symbol - "A"];
            plan_flag[first + k] = 1'b1;
          end
        end
        scenarios++;
      end
      adapt_plan($sformatf("%0d sequences on tap %0d", scenarios, tap));
    end

    // Drive one bin into saturation and back on every tap, so that the bypass must forward clamped values
    plan_start();
    saturating_start = plan_bins.size();
    for (int k = 0; k < 12; k++) begin
      plan_bins.push_back(saturating);
      plan_flag.push_back(1'b1);
    end
    adapt_plan("saturating bin");

    // Random traffic over two bins, with gaps in the stream and in the feedback
    plan_start();
    repeat (400) begin
      plan_bins.push_back(letters[$urandom_range(1)]);
      plan_flag.push_back(int'($urandom_range(99)) < 85);
    end
    bubble_plan = 1'b1;
    adapt_plan("random updates on two bins");
    report_forwards();
    settle();
    if (compared < 2000) fail($sformatf("only %0d outputs compared", compared));
  endtask

  function automatic void plan_filler();
    plan_bins.push_back(fillers[$urandom_range(fillers.size() - 1)]);
    plan_flag.push_back(1'b0);
  endfunction

  function automatic void plan_start();
    plan_bins.delete();
    plan_flag.delete();
    saturating_start = -100;
    bubble_plan = 1'b0;
    repeat (4) plan_filler();
  endfunction

  // Adapt through the planned bins, then read the shadow back and compare it with the model
  task automatic adapt_plan(input string what);
    int updates_before = updates_modelled;
    int length;
    repeat (loop_delay + 40) plan_filler();
    length = plan_bins.size();
    plan_valid.delete();
    plan_sample.delete();
    plan_feedback.delete();
    foreach (plan_bins[k]) begin
      logic [27:0] sample = sample_in_bin(plan_bins[k], shift);
      longint error_i;
      longint error_q;
      if (k >= saturating_start && k < saturating_start + 12) begin
        // Push the bin up for six updates and back down for six
        error_i = k < saturating_start + 6 ? sx14(sample[13:0]) * 9 / 10 : -sx14(sample[13:0]) * 9 / 10;
        error_q = k < saturating_start + 6 ? sx14(sample[27:14]) * 9 / 10 : -sx14(sample[27:14]) * 9 / 10;
      end else begin
        error_i = longint'($urandom_range(6000)) - 3000;
        error_q = longint'($urandom_range(6000)) - 3000;
      end
      plan_valid.push_back(!(bubble_plan && k < length - (loop_delay + 40) && int'($urandom_range(99)) < 10));
      plan_sample.push_back(sample);
      plan_feedback.push_back({16'(sx14(sample[27:14]) - error_q), 16'(sx14(sample[13:0]) - error_i)});
      if (!plan_valid[k]) plan_flag[k] = 1'b0;
    end

    reg_write(STATE, ST_ADAPT);
    wait_state(ST_ADAPT);
    feedback_on = 1'b1;
    repeat (loop_delay + 8) @(posedge clk);
    plan_position = 0;
    stream_mode = S_PLAN;
    wait (plan_position == plan_valid.size());
    stream_mode = S_RANDOM;
    repeat (loop_delay + 20) @(posedge clk);
    feedback_on = 1'b0;
    reg_write(STATE, ST_LOAD);
    wait_state(ST_LOAD);
    $display("  %s: %0d updates in %0d cycles", what, updates_modelled - updates_before, length);
    compare_shadow(SET_MODEL, what);
  endtask

  // Show that every tap met an update to its bin 1, 2 and 3 cycles earlier, and that an entry saturated
  task automatic report_forwards();
    for (int tap = 0; tap < TAPS; tap++) begin
      $display("  tap %0d: updates with the same bin 1, 2 and 3 cycles earlier: %0d, %0d, %0d", tap, forwards[tap][1],
               forwards[tap][2], forwards[tap][3]);
      for (int distance = 1; distance <= 3; distance++) begin
        if (forwards[tap][distance] == 0) fail($sformatf("tap %0d never forwarded over %0d cycles", tap, distance));
      end
    end
    $display("  %0d updates saturated a gain", clamped);
    if (clamped == 0) fail("no update saturated a gain");
  endtask

  // Full-scale corners at the tap sum, rounding and the stream latency
  task automatic run_full_scale();
    logic [27:0] corners [4] = '{{14'h2000, 14'h2000}, {14'h1FFF, 14'h1FFF}, {14'h2000, 14'h1FFF}, {14'h1FFF, 14'h2000}};
    logic [63:0] extremes [6][TAPS];
    int targets [12] = '{2047, 2048, 2049, -2047, -2048, -2049, 6143, 6144, -6144, -6145, 8191, -8192};
    start_chain();

    // Latency on isolated samples with unity tables
    for (int index = 0; index < ENTRIES; index++) table_sets[SET_OLD][index] = index < 64 ? 64'h4000 : 64'h0;
    load_shadow(SET_OLD);
    commit("unity tables");
    live_set = SET_OLD;
    check_mode = C_EXACT;
    expect_valid = 1;
    stream_mode = S_RANDOM;
    bubble_percent = 80;
    repeat (1000) @(posedge clk);
    settle();
    $display("  %0d sparse samples each left exactly %0d edges after acceptance", compared, LATENCY);

    // Every tap at the extremes of gain, plain and through a saturating slope
    extremes[0] = '{default: {16'd0, 16'd0, 16'h8000, 16'h8000}};
    extremes[1] = '{default: {16'd0, 16'd0, 16'h7FFF, 16'h7FFF}};
    extremes[2] = '{{16'd0, 16'd0, 16'h7FFF, 16'h8000}, {16'd0, 16'd0, 16'h8000, 16'h7FFF}, {16'd0, 16'd0, 16'h7FFF, 16'h8000}};
    extremes[3] = '{default: {16'h8000, 16'h7FFF, 16'h8000, 16'h7FFF}};
    extremes[4] = '{default: {16'h7FFF, 16'h8000, 16'h8000, 16'h8000}};
    extremes[5] = '{{16'h8000, 16'h8000, 16'h8000, 16'h8000}, {16'h8000, 16'h8000, 16'h8000, 16'h8000}, {16'h7FFF, 16'h7FFF, 16'h7FFF, 16'h7FFF}};
    foreach (extremes[e]) begin
      for (int index = 0; index < ENTRIES; index++) table_sets[SET_OLD][index] = extremes[e][index / 64];
      settle();
      load_shadow(SET_OLD);
      commit("extreme tables");
      foreach (corners[a]) begin
        foreach (corners[b]) begin
          foreach (corners[c]) begin
            plan_valid.push_back(1'b1);
            plan_sample.push_back(corners[a]);
            plan_valid.push_back(1'b1);
            plan_sample.push_back(corners[b]);
            plan_valid.push_back(1'b1);
            plan_sample.push_back(corners[c]);
          end
        end
      end
      repeat (200) begin
        plan_valid.push_back(1'b1);
        plan_sample.push_back(corners[$urandom_range(3)]);
      end
      foreach (plan_valid[k]) begin
        plan_flag.push_back(1'b0);
        plan_feedback.push_back('0);
      end
      foreach (shift_choices[s]) begin
        shift = shift_choices[s];
        reg_write(MAG_SHIFT, shift);
        plan_position = 0;
        stream_mode = S_PLAN;
        wait (plan_position == plan_valid.size());
        settle();
      end
      plan_valid.delete();
      plan_sample.delete();
      plan_flag.delete();
      plan_feedback.delete();
      shift = 11;
      reg_write(MAG_SHIFT, shift);
    end
    $display("  extreme tables: largest tap sum %0d (2^30 is %0d), %0d sums beyond 31 bits", largest_sum,
             longint'(1) << 30, beyond_31_bits);
    if (beyond_31_bits == 0) fail("no tap sum reached beyond 31 bits");

    // Rounding at the half step with a gain of one on every tap
    for (int index = 0; index < ENTRIES; index++) table_sets[SET_OLD][index] = 64'h0000_0000_0000_0001;
    settle();
    load_shadow(SET_OLD);
    commit("gain of one");
    foreach (targets[t]) begin
      repeat (3) begin
        plan_valid.push_back(1'b1);
        plan_sample.push_back({14'(-targets[t]), 14'(targets[t])});
        repeat (2) begin
          plan_valid.push_back(1'b1);
          plan_sample.push_back(28'd0);
        end
      end
    end
    // Triples whose I and Q parts sum to a half step or one below it
    repeat (1000) begin
      int parts [2][3];
      for (int part = 0; part < 2; part++) begin
        int total = int'($urandom_range(8)) * 4096 + 2048 - int'($urandom_range(1)) - 16384;
        parts[part][0] = int'($urandom_range(8000)) - 4000;
        parts[part][1] = int'($urandom_range(8000)) - 4000;
        parts[part][2] = total - parts[part][0] - parts[part][1];
        if (parts[part][2] > 8191 || parts[part][2] < -8192) parts[part][2] = 0;
      end
      for (int k = 0; k < 3; k++) begin
        plan_valid.push_back(1'b1);
        plan_sample.push_back({14'(parts[1][k]), 14'(parts[0][k])});
      end
    end
    foreach (plan_valid[k]) begin
      plan_flag.push_back(1'b0);
      plan_feedback.push_back('0);
    end
    plan_position = 0;
    stream_mode = S_PLAN;
    wait (plan_position == plan_valid.size());
    settle();
    $display("  rounding: %0d tap sums at a half step, %0d just below it", rounding_half, rounding_below);
    if (rounding_half < 20 || rounding_below < 20) fail("too few tap sums at the rounding step");
    if (compared < 10000) fail($sformatf("only %0d outputs compared", compared));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "window";
    $display("t3_chain_tb: test %s, %0d taps, %0d macros", test_name, TAPS, MACROS);
    for (int index = 0; index < RING; index++) begin
      ring_accepted[index] = 1'b0;
      ring_sample[index] = '0;
      ring_flag[index] = 1'b0;
      ring_feedback[index] = '0;
      driven_flag[index] = 1'b0;
      driven_feedback[index] = '0;
    end
    case (test_name)
      "window": run_window();
      "takeover": run_takeover();
      "rmw": run_rmw();
      "full_scale": run_full_scale();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (8) @(posedge clk);
    if (acks != requests) fail($sformatf("%0d register requests, %0d acks", requests, acks));
    $display("t3_chain_tb: %0d outputs compared, %0d register accesses, %0d mismatches", compared, requests, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
