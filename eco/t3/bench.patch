diff -ruN '--exclude=__pycache__' '--exclude=cases' base/model/gen_vectors.py src/model/gen_vectors.py
--- base/model/gen_vectors.py
+++ src/model/gen_vectors.py
@@ -200,6 +200,10 @@
     tables[0][HAZARD_BINS[0]] = (31000, -31000, 30000, -30000)
     if num_taps > 1:
         tables[1][HAZARD_BINS[0]] = (-31000, 31000, -30000, 30000)
+
+    # Start the third tap near full scale as well, so that its bypass also forwards clamped values
+    if num_taps > 2:
+        tables[2][HAZARD_BINS[0]] = (31000, 31000, -30000, -30000)
     return tables
 
 
@@ -588,6 +592,9 @@
     rng = np.random.default_rng(20480)
     print("generating vectors for {} taps".format(num_taps))
 
+    # Record the tap count, so that a bench can refuse vectors made for another one
+    write_words("taps.hex", [num_taps], 8)
+
     tables_a = random_tables(rng, num_taps, True)
     tables_b = random_tables(rng, num_taps, True)
     for tap in range(num_taps):
diff -ruN '--exclude=__pycache__' '--exclude=cases' base/model/test_model.py src/model/test_model.py
--- base/model/test_model.py
+++ src/model/test_model.py
@@ -64,6 +64,15 @@
     return int(np.sqrt(level * (1 << mag_shift))), 0
 
 
+def single_tap_tables(tap):
+    tables = [[(0, 0, 0, 0)] * dm.BINS for _ in range(TAPS)]
+    tables[tap] = [(dm.UNITY, 0, 0, 0)] * dm.BINS
+    return tables
+
+
+print("model self-test at {} taps, the tap count of rtl/chain/dpd_pkg.sv".format(TAPS))
+
+
 # Quantizer corners
 check("quantize -8192,-8192 shift 11 clamps", dm.quantize(-8192, -8192, 11), (63, 1023))
 check("quantize -8192,-8192 shift 0 clamps", dm.quantize(-8192, -8192, 0), (63, 1023))
@@ -84,32 +93,47 @@
 # Predistorter
 rng = np.random.default_rng(1)
 stream = [(1, int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192))) for _ in range(200)]
-outputs = dm.predistort(stream, unity_tables(2), 11, 2)
+outputs = dm.predistort(stream, unity_tables(TAPS), 11, TAPS)
 check("unity gain gives four times the input", all(o[1] == 4 * s[1] and o[2] == 4 * s[2] for o, s in zip(outputs, stream)), True)
-tables = [[(32767, 0, 32767, 0)] * dm.BINS for _ in range(2)]
-check("full-scale output saturates", dm.predistort([(1, -8192, -8192)] * 3, tables, 11, 2)[2][1:], (-32768, -32768))
-tables = unity_tables(2)
+tables = [[(32767, 0, 32767, 0)] * dm.BINS for _ in range(TAPS)]
+check("full-scale output saturates", dm.predistort([(1, -8192, -8192)] * (TAPS + 1), tables, 11, TAPS)[TAPS][1:], (-32768, -32768))
+
+# Each tap alone delays the input by its index
+for tap in range(TAPS):
+    outputs = dm.predistort(stream, single_tap_tables(tap), 11, TAPS)
+    delayed = [(0, 0)] * tap + [s[1:] for s in stream[:len(stream) - tap]]
+    check("tap {} alone gives four times x(n-{})".format(tap, tap),
+          [o[1:] for o in outputs], [(4 * i, 4 * q) for i, q in delayed])
+
+# Every tap's product is part of the sum
+small = [(1, int(rng.integers(-1000, 1000)), int(rng.integers(-1000, 1000))) for _ in range(200)]
+tables = [[(dm.UNITY, 0, 0, 0)] * dm.BINS for _ in range(TAPS)]
+sums = [tuple(4 * sum(small[n - m][k] for m in range(TAPS) if n >= m) for k in (1, 2)) for n in range(len(small))]
+check("all taps at unity give four times the sum of the last {} samples".format(TAPS),
+      [o[1:] for o in dm.predistort(small, tables, 11, TAPS)], sums)
+
+tables = unity_tables(TAPS)
 tables[1] = [(dm.UNITY, 0, 0, 0)] * dm.BINS
 bubble_stream = [(1, 100, 0), (0, 555, 555), (1, 7, 0)]
-bubbles = dm.predistort(bubble_stream, tables, 11, 2)
+bubbles = dm.predistort(bubble_stream, tables, 11, TAPS)
 check("bubble enters the taps as zero", [(o[0], o[1]) for o in bubbles], [(True, 400), (False, 0), (True, 28)])
-check("invalid tables give no valid output", dm.predistort([(1, 5, 5)], tables, 11, 2, False)[0][0], False)
+check("invalid tables give no valid output", dm.predistort([(1, 5, 5)], tables, 11, TAPS, False)[0][0], False)
 
 # Zero data in every cycle without a valid output
 check("bubble cycle has zero data although its second tap holds a sample",
-      (dm.predistort_sample(dm.tap_history(bubble_stream, 1, 2), tables, 11), bubbles[1]), ((400, 0), (False, 0, 0)))
+      (dm.predistort_sample(dm.tap_history(bubble_stream, 1, TAPS), tables, 11), bubbles[1]), ((400, 0), (False, 0, 0)))
 rng = np.random.default_rng(3)
 stream = [(int(rng.random() < 0.6), int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192))) for _ in range(400)]
 random_tables = [[(int(rng.integers(-20000, 20000)), int(rng.integers(-20000, 20000)),
-                   int(rng.integers(-2000, 2000)), int(rng.integers(-2000, 2000))) for _ in range(dm.BINS)] for _ in range(2)]
-outputs = dm.predistort(stream, random_tables, 11, 2)
+                   int(rng.integers(-2000, 2000)), int(rng.integers(-2000, 2000))) for _ in range(dm.BINS)] for _ in range(TAPS)]
+outputs = dm.predistort(stream, random_tables, 11, TAPS)
 check("every cycle without a valid output has zero data", all(o[1:] == (0, 0) for o in outputs if not o[0]), True)
 check("valid outputs keep the predistorted data",
       [o[1:] for o in outputs if o[0]],
-      [dm.predistort_sample(dm.tap_history(stream, n, 2), random_tables, 11) for n, s in enumerate(stream) if s[0]])
+      [dm.predistort_sample(dm.tap_history(stream, n, TAPS), random_tables, 11) for n, s in enumerate(stream) if s[0]])
 gaps = [n for n in range(1, len(stream) - 1) if stream[n - 1][0] and not stream[n][0] and stream[n + 1][0]]
 check("single-cycle gaps between valid outputs are zero", (len(gaps) > 10, {outputs[n][1:] for n in gaps}), (True, {(0, 0)}))
-check("invalid tables give zero data in every cycle", {o for o in dm.predistort(stream, random_tables, 11, 2, False)}, {(False, 0, 0)})
+check("invalid tables give zero data in every cycle", {o for o in dm.predistort(stream, random_tables, 11, TAPS, False)}, {(False, 0, 0)})
 
 # Update terms and saturation
 check("update error needs 17 bits", dm.wrap(-8192 - 32767, 17), -40959)
@@ -130,14 +154,22 @@
 check("a zero-mean correlation moves no gain on average",
       abs(sum(dm.round_shift(int(v), 17) for v in steps)) / len(steps) < 0.01, True)
 
-shadow = [[(16384, 0, 0, 0)] * dm.BINS for _ in range(2)]
-updates = [([(-8192, -8192), (-8192, -8192)], (0, 0))] * 2000
+shadow = [[(16384, 0, 0, 0)] * dm.BINS for _ in range(TAPS)]
+updates = [([(-8192, -8192)] * TAPS, (0, 0))] * 2000
 gains = []
 for update in updates:
     dm.apply_update(shadow, update[0], update[1], 11, 20)
     gains.append(shadow[0][63][0])
 check("zero feedback saturates the gain without wrap", (min(gains) > 0, gains[-1], shadow[0][63][2]), (True, 32767, 32767))
 
+# One update moves each tap's entry at the bin of that tap's reference, and nothing else
+references = [sample_for_bin(9 + 11 * tap, 11) for tap in range(TAPS)]
+start = [[(1000 * (t + 1), -500, 300, 200)] * dm.BINS for t in range(TAPS)]
+shadow = dm.copy_tables(start)
+dm.apply_update(shadow, references, (references[0][0] - 1500, 700), 11, 14)
+moved = [[b for b in range(dm.BINS) if shadow[t][b] != start[t][b]] for t in range(TAPS)]
+check("an update moves bin 9 + 11 m of tap m alone", moved, [[9 + 11 * tap] for tap in range(TAPS)])
+
 # Closed loop at the reset values
 def loop_errors(samples, num_taps, blocks, block_cycles=120, window=32):
     """Loop gain error before and after each block, with a PA of gain 0.8 and the aligner at unity."""
@@ -190,12 +222,11 @@
 for pattern in ("AAA", "ABA", "ABCA", "ABCDA"):
     bins = {"A": 9, "B": 20, "C": 33, "D": 47}
     updates = []
-    previous = (0, 0)
+    history = [(0, 0)] * TAPS
     for symbol in pattern:
-        sample = sample_for_bin(bins[symbol], 11)
-        updates.append(([sample, previous], (sample[0] - 1500, 700)))
-        previous = sample
-    start = [[(1000 * (t + 1), -500, 300, 200)] * dm.BINS for t in range(2)]
+        history = [sample_for_bin(bins[symbol], 11)] + history[:TAPS - 1]
+        updates.append((list(history), (history[0][0] - 1500, 700)))
+    start = [[(1000 * (t + 1), -500, 300, 200)] * dm.BINS for t in range(TAPS)]
     sequential = dm.adapt(dm.copy_tables(start), updates, 11, 14)
     three_deep = pipelined_adapt(dm.copy_tables(start), updates, 11, 14, 3)
     two_deep = pipelined_adapt(dm.copy_tables(start), updates, 11, 14, 2)
@@ -205,28 +236,28 @@
 
 rng = np.random.default_rng(7)
 updates = []
-previous = (0, 0)
+history = [(0, 0)] * TAPS
 for _ in range(300):
-    sample = sample_for_bin(int(rng.choice([9, 20, 33])), 11)
-    updates.append(([sample, previous], (int(rng.integers(-4000, 4000)), int(rng.integers(-4000, 4000)))))
-    previous = sample
-start = [[(30000, -30000, 30000, -30000)] * dm.BINS for _ in range(2)]
+    history = [sample_for_bin(int(rng.choice([9, 20, 33])), 11)] + history[:TAPS - 1]
+    updates.append((list(history), (int(rng.integers(-4000, 4000)), int(rng.integers(-4000, 4000)))))
+start = [[(30000, -30000, 30000, -30000)] * dm.BINS for _ in range(TAPS)]
 check("random sequences with saturation", pipelined_adapt(dm.copy_tables(start), updates, 11, 12, 3),
       dm.adapt(dm.copy_tables(start), updates, 11, 12))
 
 # Loop-delay pairing
 stream = [(1, 10 * n, 0) for n in range(10)]
 feedback = [(0, 0, 0)] * 3 + [(1, 0, 0)] * 10
-pairs = dm.pair_updates(stream, feedback, 3, 2)
+pairs = dm.pair_updates(stream, feedback, 3, TAPS)
 check("pairing with loop delay", [p[0][0][0] for p in pairs], [10 * n for n in range(10)])
-check("pairing takes cycle-indexed taps", pairs[1][0], [(10, 0), (0, 0)])
+check("pairing takes cycle-indexed taps", pairs[1][0], [(10, 0), (0, 0)] + [(0, 0)] * (TAPS - 2))
+check("pairing gives every tap its own sample", pairs[TAPS][0], [(10 * (TAPS - m), 0) for m in range(TAPS)])
 
 # Commit sequencer
-live = [[(0, 0, 0, 0)] * dm.BINS for _ in range(2)]
-shadow = [[(b, b, b, b) for b in range(dm.BINS)] for _ in range(2)]
+live = [[(0, 0, 0, 0)] * dm.BINS for _ in range(TAPS)]
+shadow = [[(b, b, b, b) for b in range(dm.BINS)] for _ in range(TAPS)]
 steps = list(dm.commit_steps(live, shadow))
 bin_index, state = steps[10]
-check("commit goes bin by bin", (state[1][10], state[1][11], state[0][0]), ((10, 10, 10, 10), (0, 0, 0, 0), (0, 0, 0, 0)))
+check("commit goes bin by bin", (state[TAPS - 1][10], state[TAPS - 1][11], state[0][0]), ((10, 10, 10, 10), (0, 0, 0, 0), (0, 0, 0, 0)))
 check("commit ends with the shadow", steps[-1][1], shadow)
 
 # Aligner
diff -ruN '--exclude=__pycache__' '--exclude=cases' base/tb/dpd_array_tb.sv src/tb/dpd_array_tb.sv
--- base/tb/dpd_array_tb.sv
+++ src/tb/dpd_array_tb.sv
@@ -24,9 +24,9 @@
   localparam realtime TCK_PERIOD = 20.0;
   localparam int DAC_ZERO_SHOWN = 10;
 
-  // Read the release copy's vectors, because the project's own tests/cases holds those of an older model
-  // (+cases= names another folder)
-  localparam string CASES = "build/r14/src/tests/cases/";
+  // Read the derivative copy's vectors, because the project's own tests/cases holds two-tap vectors of an older
+  // model (+cases= names another folder)
+  localparam string CASES = "build/t3/src/tests/cases/";
 
   // Chain register reset values
   localparam int MAG_SHIFT_RESET = 11;
@@ -71,7 +71,11 @@
   localparam logic [3:0] IR_BIST_START = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h0D9DA001;
+  localparam logic [31:0] IDCODE = 32'h1D9DA001;
+
+  // Identification registers, from the sizes of the package
+  localparam logic [31:0] ARRAY_INFO_VALUE = {16'hD9DA, 8'(ALL_MACROS), 4'(CHAINS), 4'(TAPS)};
+  localparam logic [31:0] CHAIN_INFO_VALUE = {16'hD9C0, 4'h0, 4'(MACROS), 4'h0, 4'(TAPS)};
 
   localparam int SET_A = 0;
   localparam int SET_B = 1;
@@ -193,6 +197,7 @@
   int loop_length = LOOP_TONE_LENGTH;
   int loop_position = 0;
   string cases = CASES;
+  logic [7:0] vector_taps [1];
   int align_length = 0;
   int align_chain = 0;
   int unsigned align_start = 0;
@@ -1186,7 +1191,7 @@
     bus_reset_pulse(AXIL_RESET_CYCLES);
     if (responses.size() > 1) fail("more than one answer across the register-bus reset");
     responses.delete();
-    first_access(chain_address(7, CHAIN_INFO), 32'hD9C00502, "read in the first cycle after axil_rst_n");
+    first_access(chain_address(7, CHAIN_INFO), CHAIN_INFO_VALUE, "read in the first cycle after axil_rst_n");
     wait_cycles(20);
     if (responses.size() != 0) fail("late answer after axil_rst_n");
     $display("  axil_rst_n in mid-access done, streams undisturbed");
@@ -1202,7 +1207,7 @@
         if (response.resp !== OKAY || response.data !== 32'd7) fail($sformatf("answer across axil_rst_n at offset %0d: resp %b data %h", offset, response.resp, response.data));
       end
       if (answered > 1) fail("two answers for one access");
-      first_access(ARRAY_INFO, 32'hD9DA2882, $sformatf("read after axil_rst_n at offset %0d", offset));
+      first_access(ARRAY_INFO, ARRAY_INFO_VALUE, $sformatf("read after axil_rst_n at offset %0d", offset));
       wait_cycles(10);
       if (responses.size() != 0) fail($sformatf("late answer after axil_rst_n at offset %0d", offset));
     end
@@ -1227,7 +1232,7 @@
     slverr_answers = 0;
     for (offset = 0; offset < 24; offset += 2) begin
       axi_write(chain_address(7, MU_SHIFT), 5);
-      read_across_core_reset(offset, chain_address(7, MU_SHIFT), 32'd5, ARRAY_INFO, 32'hD9DA2882, $sformatf("rst_n at offset %0d", offset));
+      read_across_core_reset(offset, chain_address(7, MU_SHIFT), 32'd5, ARRAY_INFO, ARRAY_INFO_VALUE, $sformatf("rst_n at offset %0d", offset));
     end
     $display("  rst_n swept over an access to chain 7: %0d of 12 outstanding reads answered SLVERR", slverr_answers);
 
@@ -1814,7 +1819,7 @@
     logic [15:0] unmapped [8] = '{16'h0010, 16'h0100, 16'h0FFC, 16'h9000, 16'h9008, 16'hA004, 16'hF000, 16'hFFFC};
 
     // Reset values of the top registers
-    expect_read(ARRAY_INFO, 32'hFFFF_FFFF, 32'hD9DA2882, "ARRAY_INFO");
+    expect_read(ARRAY_INFO, 32'hFFFF_FFFF, ARRAY_INFO_VALUE, "ARRAY_INFO");
     expect_read(TRAIN, 32'hFFFF_FFFF, 32'h0, "TRAIN reset value");
     expect_read(ALIGN_FRAC, 32'hFFFF_FFFF, 32'h0, "ALIGN_FRAC reset value");
     expect_read(ALIGN_GAIN, 32'hFFFF_FFFF, 32'h4000, "ALIGN_GAIN reset value");
@@ -1822,9 +1827,9 @@
     expect_read(TRAIN, 32'hFFFF_FFFF, 32'h107, "TRAIN fields");
     axi_write(TRAIN, 0);
     axi_write(ARRAY_INFO, 0, SLVERR);
-    expect_read(ARRAY_INFO, 32'hFFFF_FFFF, 32'hD9DA2882, "ARRAY_INFO after a refused write");
+    expect_read(ARRAY_INFO, 32'hFFFF_FFFF, ARRAY_INFO_VALUE, "ARRAY_INFO after a refused write");
     for (int chain = 0; chain < CHAINS; chain++) begin
-      expect_read(chain_address(chain, CHAIN_INFO), 32'hFFFF_FFFF, 32'hD9C00502, $sformatf("chain %0d CHAIN_INFO", chain));
+      expect_read(chain_address(chain, CHAIN_INFO), 32'hFFFF_FFFF, CHAIN_INFO_VALUE, $sformatf("chain %0d CHAIN_INFO", chain));
     end
 
     // Unmapped addresses, and no chain is asked above the windows
@@ -1834,7 +1839,7 @@
     end
     for (int chain = 0; chain < CHAINS; chain++) expect_read(chain_address(chain, MAG_SHIFT), 32'hFFFF_FFFF, 11, "MAG_SHIFT after writes above the windows");
     axi_read(chain_address(2, 'h020), value, SLVERR);
-    axi_write(chain_address(2, 'hC00), 1, SLVERR);
+    axi_write(chain_address(2, 'h800 + 'h200 * TAPS), 1, SLVERR);
 
     // Partial strobes are not performed
     axi_write(chain_address(3, MAG_SHIFT), 32'h5, SLVERR, 4'b0001);
@@ -1843,7 +1848,7 @@
     expect_read(TRAIN, 32'hFFFF_FFFF, 0, "TRAIN after a partial strobe");
 
     // The low address bits are ignored
-    expect_read(16'h1003, 32'hFFFF_FFFF, 32'hD9C00502, "CHAIN_INFO at byte address 0x1003");
+    expect_read(16'h1003, 32'hFFFF_FFFF, CHAIN_INFO_VALUE, "CHAIN_INFO at byte address 0x1003");
 
     // Shadow write during adapt: SLVERR and nothing changes
     axi_write(chain_address(0, STATE), ST_LOAD);
@@ -2267,9 +2272,9 @@
     accepted_axil_cycle = axil_cycle;
     take_response(response, $sformatf("read after the held %s answer", what));
     answer_watch = 1'b0;
-    if (!response.read || response.resp !== OKAY || response.data !== 32'hD9DA2882) begin
+    if (!response.read || response.resp !== OKAY || response.data !== ARRAY_INFO_VALUE) begin
       fail($sformatf("held %s answer: the read after the resets got %s resp %b data %h, expected its own answer OKAY %h",
-                     what, response.read ? "a read answer" : "a write answer", response.resp, response.data, 32'hD9DA2882));
+                     what, response.read ? "a read answer" : "a write answer", response.resp, response.data, ARRAY_INFO_VALUE));
     end
     wait_cycles(40);
     if (responses.size() != 0) fail($sformatf("held %s answer: %0d more answers after the new read", what, responses.size()));
@@ -2484,11 +2489,14 @@
     $readmemh({cases, "chain_shadow.hex"}, chain_shadow);
     $readmemh({cases, "loop_tone.hex"}, loop_tone);
     $readmemh({cases, "loop_phase.hex"}, loop_phase);
+    $readmemh({cases, "taps.hex"}, vector_taps);
+    $display("  vectors made for %0d taps", vector_taps[0]);
 
     // Take the stimulus length from the header
     // Entries past the end of the file keep their power-up value, which is not X in a two-state simulator.
     align_length = int'(align_stim[0][7:0]);
-    if ($isunknown(table_sets[SET_A][ENTRIES - 1]) || align_length < 100 || $isunknown(chain_shadow[CHAINS * ENTRIES - 1]) ||
+    if (vector_taps[0] !== 8'(TAPS) || $isunknown(table_sets[SET_A][ENTRIES - 1]) || align_length < 100 ||
+        $isunknown(chain_shadow[CHAINS * ENTRIES - 1]) ||
         quantize_bin(loop_phase[LOOP_PHASE_LENGTH - 1], MAG_SHIFT_RESET) != 8) begin
       fail("model vectors missing or generated for another tap count; run model/gen_vectors.py");
     end
diff -ruN '--exclude=__pycache__' '--exclude=cases' base/tb/dpd_chain_tb.sv src/tb/dpd_chain_tb.sv
--- base/tb/dpd_chain_tb.sv
+++ src/tb/dpd_chain_tb.sv
@@ -17,9 +17,9 @@
   localparam realtime DRIVE_DELAY = 0.1;
   localparam int DAC_ZERO_SHOWN = 10;
 
-  // Read the release copy's vectors, because the project's own tests/cases holds those of an older model
-  // (+cases= names another folder)
-  localparam string CASES = "build/r14/src/tests/cases/";
+  // Read the derivative copy's vectors, because the project's own tests/cases holds two-tap vectors of an older
+  // model (+cases= names another folder)
+  localparam string CASES = "build/t3/src/tests/cases/";
 
   // Register reset values
   localparam int MAG_SHIFT_RESET = 11;
@@ -160,6 +160,7 @@
   int loop_length = LOOP_TONE_LENGTH;
   int loop_position = 0;
   string cases = CASES;
+  logic [7:0] vector_taps [1];
   logic [61:0] stim [512];
   int stim_length = 0;
   int stim_position = 0;
@@ -995,6 +996,10 @@
 
     // Exact gain and slope rounding at several step sizes
     rounding_segments();
+
+    // Core reset while the same burst is in the update loop, at the functional minimum and in test mode
+    reset_in_burst(RESET_CYCLES, 1'b0);
+    reset_in_burst(2, 1'b1);
   endtask
 
   // Updates aimed at the ties of the gain and slope roundings and just beside them, in one segment for each
@@ -1046,6 +1051,69 @@
     settle_stream();
   endtask
 
+  // Core reset while the rmw_hazard burst is in the update loop. The tables keep their contents through the reset
+  // and nothing writes them after it, so the shadow holds the model after a prefix of the burst. An update fed in
+  // the last three cycles before the reset cannot have finished its read-modify-write, so it must be missing.
+  // In test mode a reset across two edges of clk is enough, which is shorter than the update loop.
+  task automatic reset_in_burst(input int length, input bit in_test_mode);
+    int unsigned reset_edge;
+    int fed = 0;
+    int prefix_found = -1;
+    configure(int'(burst_stim[0][39:32]), int'(burst_stim[0][47:40]), 24, 1024);
+    reg_write(STATE, ST_LOAD);
+    wait_state(ST_LOAD);
+    write_shadow(SET_RMW_END);
+    reg_write(STATE, ST_ADAPT);
+    wait_state(ST_ADAPT);
+    feedback_mode = F_PAIR;
+    stream_mode = S_RANDOM;
+    wait_cycles(loop_delay + 40);
+    for (int index = 0; index < burst_stim[0][15:0]; index++) stim[index] = burst_stim[index + 1];
+    stim_length = burst_stim[0][15:0];
+    stim_position = 0;
+    stim_next_mode = S_IDLE;
+    stream_mode = S_STIM;
+    wait (stim_position > 0);
+    wait_until_cycle(stim_start_cycle + 1 + loop_delay + 3 * BURST / 4);
+    #(DRIVE_DELAY);
+    reset_edge = cycle + 1;
+    expect_valid = 2;
+    check_data = 1'b0;
+    test_mode = in_test_mode;
+    rst_n = 1'b0;
+    for (int update = 0; update < BURST; update++) begin
+      if (stim_start_cycle + 2 + update + loop_delay < reset_edge) fed++;
+    end
+    wait_cycles(length);
+    #(DRIVE_DELAY);
+    rst_n = 1'b1;
+    feedback_mode = F_OFF;
+    stream_mode = S_IDLE;
+    wait_cycles(LATENCY + 4);
+    test_mode = 1'b0;
+    expect_valid = 0;
+
+    // Find the prefix that the shadow holds
+    reg_write(STATE, ST_LOAD);
+    wait_state(ST_LOAD);
+    read_shadow(SET_WORK);
+    for (int prefix = 0; prefix <= BURST && prefix_found < 0; prefix++) begin
+      bit equal = 1'b1;
+      for (int index = 0; index < ENTRIES; index++) begin
+        if (rmw_prefix[prefix * ENTRIES + index] !== table_sets[SET_WORK][index]) equal = 1'b0;
+      end
+      if (equal) prefix_found = prefix;
+    end
+    if (prefix_found < 1 || prefix_found > fed - 3) begin
+      fail($sformatf("shadow after a core reset of %0d cycles in mid-burst: prefix %0d found, expected 1 to %0d of the %0d updates fed before the reset",
+                     length, prefix_found, fed - 3, fed));
+    end else begin
+      $display("  core reset of %0d cycles cut the burst after %0d of the %0d updates fed before it, shadow exact", length, prefix_found, fed);
+    end
+    reg_write(STATE, ST_IDLE);
+    wait_state(ST_IDLE);
+  endtask
+
   // Full-scale corners, then adapting against zero feedback
   task automatic run_full_scale();
     logic [31:0] value;
@@ -2086,12 +2154,14 @@
     $readmemh({cases, "rmw_burst.hex"}, burst_stim);
     $readmemh({cases, "loop_tone.hex"}, loop_tone);
     $readmemh({cases, "loop_phase.hex"}, loop_phase);
+    $readmemh({cases, "taps.hex"}, vector_taps);
+    $display("  vectors made for %0d taps", vector_taps[0]);
     for (int index = 0; index < ENTRIES; index++) begin
       table_sets[SET_UNITY][index] = index < 64 ? 64'h0000_0000_0000_4000 : 64'h0;
       table_sets[SET_LOW][index] = table_sets[SET_UNITY][index];
     end
     table_sets[SET_LOW][63] = 64'h0000_0000_0000_0800;
-    if ($isunknown(table_sets[SET_A][ENTRIES - 1]) || $isunknown(rmw_prefix[(BURST + 1) * ENTRIES - 1]) ||
+    if (vector_taps[0] !== 8'(TAPS) || $isunknown(table_sets[SET_A][ENTRIES - 1]) || $isunknown(rmw_prefix[(BURST + 1) * ENTRIES - 1]) ||
         quantize_bin(loop_phase[LOOP_PHASE_LENGTH - 1], MAG_SHIFT_RESET) != 8) begin
       fail("model vectors missing or generated for another tap count; run model/gen_vectors.py");
     end
