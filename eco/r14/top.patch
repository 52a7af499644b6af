diff -ruN base/rtl/top/array_clock_reset.sv h2/rtl/top/array_clock_reset.sv
--- base/rtl/top/array_clock_reset.sv	2026-12-25 20:26:55.806103290 +0000
+++ h2/rtl/top/array_clock_reset.sv	2026-12-25 20:42:35.507496569 +0000
@@ -17,6 +17,7 @@
   output logic phase_enable,
   output logic core_hold,
   output logic bus_reset,
+  output logic bus_clear_n,
   output logic bus_core_hold
 );
 
@@ -142,4 +143,7 @@
     reset_taken <= bus_reset;
   end
 
+  // Clear the slave's response valids from the pin, except in scan
+  assign bus_clear_n = axil_rst_n | test_mode;
+
 endmodule
diff -ruN base/rtl/top/axil_slave.sv h2/rtl/top/axil_slave.sv
--- base/rtl/top/axil_slave.sv	2026-12-25 20:26:55.806234816 +0000
+++ h2/rtl/top/axil_slave.sv	2026-12-25 21:00:06.969501183 +0000
@@ -3,6 +3,7 @@
 module axil_slave (
   input  logic        axi_clock,
   input  logic        bus_reset,
+  input  logic        bus_clear_n,
   input  logic        bus_core_hold,
   input  logic [15:0] s_axil_awaddr,
   input  logic        s_axil_awvalid,
@@ -48,6 +49,8 @@
   logic         can_accept;
   logic         strobe_error;
   logic         response_taken;
+  logic         answer_now;
+  logic         answer_write;
 
   // Decode the handshakes
   assign accept_read = s_axil_arready && s_axil_arvalid;
@@ -84,24 +87,27 @@
     end
   end
 
+  // Decode the answer given at this edge
+  assign answer_now = (state == IDLE && accept_write && strobe_error && !bus_core_hold)
+      || (state == WAIT && answer_valid && !bus_core_hold)
+      || (state == ABORTED && !bus_core_hold);
+  assign answer_write = state == IDLE || request_write;
+
   // Track the access from acceptance to response
   // A core reset seen before the answer turns the access into SLVERR, given once the hold ends.
   always_ff @(posedge axi_clock) begin
     if (bus_reset) begin
       state <= IDLE;
       request <= 1'b0;
-      s_axil_bvalid <= 1'b0;
       s_axil_bresp <= OKAY;
-      s_axil_rvalid <= 1'b0;
       s_axil_rresp <= OKAY;
     end else begin
       case (state)
         IDLE: begin
           if (accept && bus_core_hold) begin
             state <= ABORTED;
-          end else if (accept_write && strobe_error) begin
+          end else if (answer_now) begin
             state <= RESPOND;
-            s_axil_bvalid <= 1'b1;
             s_axil_bresp <= SLVERR;
           end else if (accept) begin
             state <= WAIT;
@@ -112,35 +118,44 @@
           if (bus_core_hold) begin
             state <= ABORTED;
             request <= 1'b0;
-          end else if (answer_valid) begin
+          end else if (answer_now) begin
             state <= RESPOND;
             request <= 1'b0;
-            s_axil_bvalid <= request_write;
             s_axil_bresp <= answer_error ? SLVERR : OKAY;
-            s_axil_rvalid <= !request_write;
             s_axil_rresp <= answer_error ? SLVERR : OKAY;
           end
         end
         ABORTED: begin
-          if (!bus_core_hold) begin
+          if (answer_now) begin
             state <= RESPOND;
-            s_axil_bvalid <= request_write;
             s_axil_bresp <= SLVERR;
-            s_axil_rvalid <= !request_write;
             s_axil_rresp <= SLVERR;
           end
         end
         default: begin
           if (response_taken) begin
             state <= IDLE;
-            s_axil_bvalid <= 1'b0;
-            s_axil_rvalid <= 1'b0;
           end
         end
       endcase
     end
   end
 
+  // Present the answer until its handshake
+  // The valids are cleared straight from the register-bus reset pin, because axi_clock stands still through a core reset and a synchronous clear would act only after the restart. bus_reset is still high whenever the pin rises and holds the D inputs low, so the release cannot race an edge.
+  always_ff @(posedge axi_clock or negedge bus_clear_n) begin
+    if (!bus_clear_n) begin
+      s_axil_bvalid <= 1'b0;
+      s_axil_rvalid <= 1'b0;
+    end else if (bus_reset || response_taken) begin
+      s_axil_bvalid <= 1'b0;
+      s_axil_rvalid <= 1'b0;
+    end else if (answer_now) begin
+      s_axil_bvalid <= answer_write;
+      s_axil_rvalid <= !answer_write;
+    end
+  end
+
   // Return read data with an OKAY answer only
   always_ff @(posedge axi_clock) begin
     if (state == WAIT && answer_valid && !bus_core_hold) begin
diff -ruN base/rtl/top/bist_controller.sv h2/rtl/top/bist_controller.sv
--- base/rtl/top/bist_controller.sv	2026-12-25 20:26:55.806291873 +0000
+++ h2/rtl/top/bist_controller.sv	2026-12-25 21:00:02.204259214 +0000
@@ -20,6 +20,8 @@
   logic              toggle_sync;
   logic              toggle_seen;
   logic              start_edge;
+  logic              armed_sync;
+  logic              start_pending;
   logic [CHAINS-1:0] chain_started;
   logic [TOTAL-1:0]  done_hub;
   logic [TOTAL-1:0]  fail_hub;
@@ -39,6 +41,16 @@
     .q   (toggle_sync)
   );
 
+  // Synchronize the armed flag, which trst_n can clear at any time
+  cdc_sync #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_armed_sync (
+    .clk (clk),
+    .d   (start_armed),
+    .q   (armed_sync)
+  );
+
   // Track the toggle through the core reset too, so that a request seen during reset is dropped, not replayed
   always_ff @(posedge clk) begin
     toggle_seen <= toggle_sync;
@@ -46,13 +58,23 @@
 
   assign start_edge = toggle_sync != toggle_seen;
 
-  // Capture the mask on the synchronized edge
-  // The TAP holds the mask and start_armed for at least one tck period after the toggle, far longer than the synchronizer takes.
+  // Wait one cycle after the synchronized edge
+  // The two synchronizers can take the same tck edge one clk cycle apart, so the armed flag is read a cycle after the toggle edge. By then it shows that Update-DR or any later trst_n.
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      start_pending <= 1'b0;
+    end else begin
+      start_pending <= start_edge;
+    end
+  end
+
+  // Load the whole mask or nothing
+  // One flop, armed_sync, decides for every bit. The mask has no reset and holds from its Update-DR until the next BIST_START update, at least four tck periods later, so it needs no synchronizer.
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       bist_start <= '0;
-    end else if (start_edge) begin
-      bist_start <= start_armed ? start_mask : '0;
+    end else if (start_pending && armed_sync) begin
+      bist_start <= start_mask;
     end else begin
       bist_start <= '0;
     end
diff -ruN base/rtl/top/dpd_array.sv h2/rtl/top/dpd_array.sv
--- base/rtl/top/dpd_array.sv	2026-12-25 20:26:55.806394125 +0000
+++ h2/rtl/top/dpd_array.sv	2026-12-25 20:42:35.508284587 +0000
@@ -61,6 +61,7 @@
   logic phase_enable;
   logic core_hold;
   logic bus_reset;
+  logic bus_clear_n;
   logic bus_core_hold;
 
   array_clock_reset u_clocks (
@@ -80,6 +81,7 @@
     .phase_enable  (phase_enable),
     .core_hold     (core_hold),
     .bus_reset     (bus_reset),
+    .bus_clear_n   (bus_clear_n),
     .bus_core_hold (bus_core_hold)
   );
 
@@ -96,6 +98,7 @@
   axil_slave u_axil (
     .axi_clock       (axi_clock),
     .bus_reset       (bus_reset),
+    .bus_clear_n     (bus_clear_n),
     .bus_core_hold   (bus_core_hold),
     .s_axil_awaddr   (s_axil_awaddr),
     .s_axil_awvalid  (s_axil_awvalid),
