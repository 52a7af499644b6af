diff -ruN base/rtl/chain/dpd_chain.sv h1/rtl/chain/dpd_chain.sv
--- base/rtl/chain/dpd_chain.sv	2026-12-26 08:52:55.131658267 +0000
+++ h1/rtl/chain/dpd_chain.sv	2026-12-26 08:52:55.155415124 +0000
@@ -37,6 +37,16 @@
   // The flow stitches the scan chains
   assign scan_out = 8'd0;
 
+  // Register the reset for the stream and table logic
+  // The stream ready is cleared from the pin, so that it is already low at the first edge at which the logic behind
+  // it is in reset and rises at the first edge at which that logic is out of reset. The register bank and the
+  // receive bus stage, which the stream does not pass, keep the pin.
+  logic rst_n_q;
+
+  always_ff @(posedge clk) begin
+    rst_n_q <= rst_n;
+  end
+
   // Receive bus stage
   dpd_rx_stage u_rx_stage (
     .clk          (clk),
@@ -137,7 +147,7 @@
     .NUM_MACROS (NUM_MACROS)
   ) u_table_control (
     .clk               (clk),
-    .rst_n             (rst_n),
+    .rst_n             (rst_n_q),
     .state_write       (state_write),
     .state_request     (state_request),
     .adapt_len         (adapt_len),
@@ -177,7 +187,7 @@
     .NUM_TAPS (NUM_TAPS)
   ) u_commit_sequencer (
     .clk            (clk),
-    .rst_n          (rst_n),
+    .rst_n          (rst_n_q),
     .start          (commit_start),
     .shadow_rdata_q (shadow_rdata_q),
     .busy           (commit_busy),
@@ -199,7 +209,7 @@
 
   dpd_loop_delay u_loop_delay (
     .clk         (clk),
-    .rst_n       (rst_n),
+    .rst_n       (rst_n_q),
     .x_valid     (x_valid),
     .x_data      (x_data),
     .loop_delay  (loop_delay),
@@ -222,7 +232,7 @@
     .ADDR_WIDTH (7)
   ) u_delay_memory (
     .clk          (clk),
-    .rst_n        (rst_n),
+    .rst_n        (rst_n_q),
     .test_mode    (test_mode),
     .scan_en      (scan_en),
     .raddr_d      (delay_raddr_d),
@@ -247,7 +257,7 @@
     .NUM_TAPS (NUM_TAPS)
   ) u_predistorter (
     .clk               (clk),
-    .rst_n             (rst_n),
+    .rst_n             (rst_n_q),
     .x_valid           (x_valid),
     .x_data            (x_data),
     .mag_shift         (mag_shift),
@@ -271,7 +281,7 @@
     .NUM_TAPS (NUM_TAPS)
   ) u_bin_update (
     .clk           (clk),
-    .rst_n         (rst_n),
+    .rst_n         (rst_n_q),
     .issue_enable  (issue_enable),
     .mu_shift      (mu_shift),
     .mag_shift     (mag_shift),
@@ -309,7 +319,7 @@
       .ADDR_WIDTH (6)
     ) u_shadow_memory (
       .clk          (clk),
-      .rst_n        (rst_n),
+      .rst_n        (rst_n_q),
       .test_mode    (test_mode),
       .scan_en      (scan_en),
       .raddr_d      (shadow_raddr_d),
@@ -329,7 +339,7 @@
       .ADDR_WIDTH (6)
     ) u_live_memory (
       .clk          (clk),
-      .rst_n        (rst_n),
+      .rst_n        (rst_n_q),
       .test_mode    (test_mode),
       .scan_en      (scan_en),
       .raddr_d      (live_raddr_d[m*6 +: 6]),
diff -ruN base/rtl/chain/dpd_chain_input.sv h1/rtl/chain/dpd_chain_input.sv
--- base/rtl/chain/dpd_chain_input.sv	2026-12-26 08:52:55.131708932 +0000
+++ h1/rtl/chain/dpd_chain_input.sv	2026-12-26 08:52:55.155766463 +0000
@@ -15,18 +15,20 @@
 
   assign accept = s_axis_tx_tvalid && s_axis_tx_tready;
 
+  // Clear the ready from the reset pin, one edge ahead of the partition's logic
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       s_axis_tx_tready <= 1'b0;
-      x_valid          <= 1'b0;
     end else begin
       s_axis_tx_tready <= ready_d;
-      x_valid          <= accept;
     end
   end
 
+  // Register the accepted sample
+  // x_valid has no reset, because the ready is low at every edge at which the logic behind it is in reset.
   always_ff @(posedge clk) begin
-    x_data <= s_axis_tx_tdata;
+    x_valid <= accept;
+    x_data  <= s_axis_tx_tdata;
   end
 
 endmodule
diff -ruN base/rtl/chain/dpd_pkg.sv h1/rtl/chain/dpd_pkg.sv
--- base/rtl/chain/dpd_pkg.sv	2026-12-26 08:52:55.132001270 +0000
+++ h1/rtl/chain/dpd_pkg.sv	2026-12-26 08:52:55.155934869 +0000
@@ -7,6 +7,10 @@
 
   parameter int DPD_NUM_MACROS = 2 * DPD_NUM_TAPS + 1;
 
+  // Updates per adapt block after reset
+  // With the MU_SHIFT reset of 17 this keeps the block factor of a full-scale bin at 1/4 for two taps and 1/8 for three.
+  parameter int DPD_ADAPT_LEN_RESET = (DPD_NUM_TAPS == 2) ? 4 : 2;
+
   parameter int DPD_NUM_CHAINS = 8;
 
 endpackage
diff -ruN base/rtl/chain/dpd_register_bank.sv h1/rtl/chain/dpd_register_bank.sv
--- base/rtl/chain/dpd_register_bank.sv	2026-12-26 08:52:55.132127607 +0000
+++ h1/rtl/chain/dpd_register_bank.sv	2026-12-26 08:52:55.156126689 +0000
@@ -122,9 +122,9 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       mag_shift  <= 4'd11;
-      mu_shift   <= 5'd23;
+      mu_shift   <= 5'd17;
       loop_delay <= 9'd64;
-      adapt_len  <= 16'd256;
+      adapt_len  <= 16'(dpd_pkg::DPD_ADAPT_LEN_RESET);
     end else if (csr_write) begin
       case (addr_q[2:0])
         ADDR_MAG_SHIFT:  mag_shift <= wdata_q[3:0];
@@ -231,7 +231,9 @@
   end
 
   always_ff @(posedge clk) begin
-    if (read_pipe[2]) begin
+    if (!rst_n) begin
+      reg_rdata <= 32'd0;
+    end else if (read_pipe[2]) begin
       reg_rdata <= shadow_rdata;
     end else if (sel_q && !we_q && csr_space) begin
       reg_rdata <= csr_rdata;
diff -ruN base/rtl/chain/dpd_table_control.sv h1/rtl/chain/dpd_table_control.sv
--- base/rtl/chain/dpd_table_control.sv	2026-12-26 08:52:55.132285363 +0000
+++ h1/rtl/chain/dpd_table_control.sv	2026-12-26 08:53:00.448060193 +0000
@@ -58,12 +58,10 @@
   logic [NUM_MACROS-1:0] bist_mask_q;
 
   // Register the BIST start
+  // The register has no reset, so that a start sampled at the first edge after the reset pin rises reaches this logic
+  // at the next edge, its first out of reset. A start sampled while the pin is low reaches it in reset and is dropped.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      bist_start_q <= '0;
-    end else begin
-      bist_start_q <= bist_start;
-    end
+    bist_start_q <= bist_start;
   end
 
   // Decode requests and events
@@ -125,6 +123,13 @@
     commit_done_d  = 1'b0;
     block_done_d   = 1'b0;
 
+    // Count the cycles since the last write of the latest commit, in every state
+    // The count starts at LOOP_DELAY + 15 at a commit's last write and stops at zero, so that it is zero from the
+    // LOOP_DELAY + 16th cycle after that write, when every feedback sample was produced by the committed tables.
+    if (wait_q != 9'd0) begin
+      wait_d = wait_q - 9'd1;
+    end
+
     // Step the adapt block
     if (state_q == ADAPT || state_q == DRAIN) begin
       case (phase_q)
@@ -155,8 +160,6 @@
           if (wait_q == 9'd0) begin
             phase_d     = PHASE_UPDATE;
             remaining_d = adapt_len;
-          end else begin
-            wait_d = wait_q - 9'd1;
           end
         end
       endcase
@@ -170,7 +173,6 @@
           state_d        = TEST;
           target_d       = IDLE;
           test_running_d = 1'b0;
-          tables_valid_d = 1'b0;
         end else begin
           enter = request_valid;
         end
@@ -198,6 +200,7 @@
           target_d = state_request;
         end
         if (commit_last_write) begin
+          wait_d         = loop_delay + 9'd15;
           tables_valid_d = 1'b1;
           commit_done_d  = 1'b1;
           enter          = 1'b1;
@@ -205,10 +208,12 @@
         end
       end
       default: begin
+        // Clear tables_valid only when the engines start, because the samples still in the drain read the live tables
         if (!test_running_q) begin
           if (stream_empty) begin
             go             = 1'b1;
             test_running_d = 1'b1;
+            tables_valid_d = 1'b0;
           end
         end else if (bist_finished) begin
           state_d  = IDLE;
@@ -225,10 +230,16 @@
           target_d = IDLE;
         end
         ADAPT: begin
+          // The first updates wait until the feedback comes from the latest commit's tables, as after a block's own
+          // commit: at once when its last write was LOOP_DELAY + 16 or more cycles ago, else once the count ends.
           state_d     = ADAPT;
           target_d    = ADAPT;
-          phase_d     = PHASE_UPDATE;
           remaining_d = adapt_len;
+          if (commit_last_write || wait_q != 9'd0) begin
+            phase_d = PHASE_WAIT;
+          end else begin
+            phase_d = PHASE_UPDATE;
+          end
         end
         LOAD: begin
           state_d  = LOAD;
diff -ruN base/rtl/chain/dpd_update_term.sv h1/rtl/chain/dpd_update_term.sv
--- base/rtl/chain/dpd_update_term.sv	2026-12-26 08:52:55.132331550 +0000
+++ h1/rtl/chain/dpd_update_term.sv	2026-12-26 08:52:55.156601208 +0000
@@ -29,9 +29,20 @@
   logic signed [31:0] correlation_q;
   logic signed [31:0] scaled_i;
   logic signed [31:0] scaled_q;
+  logic               half_i;
+  logic               half_q;
+  logic [31:0]        below_half;
+  logic               round_i;
+  logic               round_q;
   logic [9:0]         frac_delayed;
   logic signed [15:0] gain_step_i;
   logic signed [15:0] gain_step_q;
+  logic               gain_round_i;
+  logic               gain_round_q;
+  logic signed [21:0] offset_low_i;
+  logic signed [21:0] offset_low_q;
+  logic signed [21:0] offset_high_i;
+  logic signed [21:0] offset_high_q;
   logic signed [15:0] gain_step_i_held;
   logic signed [15:0] gain_step_q_held;
   logic signed [21:0] slope_i_low;
@@ -64,27 +75,46 @@
     correlation_q <= (32'(qi_high) <<< 7) + 32'(qi_low) - (32'(iq_high) <<< 7) - 32'(iq_low);
   end
 
-  // Scale by the step size and saturate
-  assign scaled_i = correlation_i >>> mu_shift;
-  assign scaled_q = correlation_q >>> mu_shift;
+  // Scale by the step size, keeping the half bit below the result
+  assign {scaled_i, half_i} = signed'({correlation_i, 1'b0}) >>> mu_shift;
+  assign {scaled_q, half_q} = signed'({correlation_q, 1'b0}) >>> mu_shift;
+
+  // Decide the rounding increment
+  // The step is rounded to nearest with ties away from zero. The increment is only registered here and
+  // added in the next stage, to keep a carry chain out of this stage's shift and saturation. At a shift of
+  // zero the half bit is zero, so the mask that wraps there is never used.
+  assign below_half = ~(32'hFFFF_FFFF << (mu_shift - 5'd1));
+  assign round_i = half_i && (!correlation_i[31] || (correlation_i & below_half) != '0)
+                   && scaled_i >= -32'sd32768 && scaled_i < 32'sd32767;
+  assign round_q = half_q && (!correlation_q[31] || (correlation_q & below_half) != '0)
+                   && scaled_q >= -32'sd32768 && scaled_q < 32'sd32767;
 
   always_ff @(posedge clk) begin
     gain_step_i <= saturate(scaled_i);
     gain_step_q <= saturate(scaled_q);
+    gain_round_i <= round_i;
+    gain_round_q <= round_q;
     frac_delayed <= frac;
   end
 
+  // Fold the gain increment and the slope rounding into the partial products
+  // The gain step's own sign stands in for the product's, which differs only where the product is zero.
+  assign offset_low_i = (gain_round_i ? 22'(frac_delayed[4:0]) : 22'd0) + (gain_step_i[15] ? 22'sd511 : 22'sd512);
+  assign offset_low_q = (gain_round_q ? 22'(frac_delayed[4:0]) : 22'd0) + (gain_step_q[15] ? 22'sd511 : 22'sd512);
+  assign offset_high_i = gain_round_i ? 22'(frac_delayed[9:5]) : 22'd0;
+  assign offset_high_q = gain_round_q ? 22'(frac_delayed[9:5]) : 22'd0;
+
   // Multiply the gain step by each half of the fraction
   always_ff @(posedge clk) begin
-    slope_i_low <= gain_step_i * signed'({1'b0, frac_delayed[4:0]});
-    slope_i_high <= gain_step_i * signed'({1'b0, frac_delayed[9:5]});
-    slope_q_low <= gain_step_q * signed'({1'b0, frac_delayed[4:0]});
-    slope_q_high <= gain_step_q * signed'({1'b0, frac_delayed[9:5]});
-    gain_step_i_held <= gain_step_i;
-    gain_step_q_held <= gain_step_q;
+    slope_i_low <= gain_step_i * signed'({1'b0, frac_delayed[4:0]}) + offset_low_i;
+    slope_i_high <= gain_step_i * signed'({1'b0, frac_delayed[9:5]}) + offset_high_i;
+    slope_q_low <= gain_step_q * signed'({1'b0, frac_delayed[4:0]}) + offset_low_q;
+    slope_q_high <= gain_step_q * signed'({1'b0, frac_delayed[9:5]}) + offset_high_q;
+    gain_step_i_held <= gain_step_i + 16'(gain_round_i);
+    gain_step_q_held <= gain_step_q + 16'(gain_round_q);
   end
 
-  // Sum and scale the slope step
+  // Sum and scale the slope step, which the offset has rounded
   assign slope_step_i = 16'(((26'(slope_i_high) <<< 5) + 26'(slope_i_low)) >>> 10);
   assign slope_step_q = 16'(((26'(slope_q_high) <<< 5) + 26'(slope_q_low)) >>> 10);
 
