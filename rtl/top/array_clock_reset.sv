// Array clocks and resets

module array_clock_reset (
  input  logic clk,
  input  logic tck,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic trst_n,
  input  logic test_mode,
  output logic axil_aclk,
  output logic axi_clock,
  output logic tap_clock,
  output logic tap_reset_n,
  output logic core_sync_n,
  output logic core_reset_n,
  output logic spine_reset_n,
  output logic phase_enable,
  output logic core_hold,
  output logic bus_reset,
  output logic bus_core_hold
);

  logic       core_pin_sync_n;
  logic       axil_pin_sync_n;
  logic       axil_sync_n;
  logic [3:0] divider_stop;
  logic       divider;
  logic [3:0] restart_count;
  logic       reset_taken;

  // Synchronize the core reset
  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_pin_sync_n)
  );

  // Bypass the synchronizer in scan so that the pin controls the reset
  test_mux u_core_reset_bypass (
    .in0    (core_pin_sync_n),
    .in1    (rst_n),
    .select (test_mode),
    .out    (core_sync_n)
  );

  // Hub register and first spine stage
  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
    spine_reset_n <= core_reset_n;
  end

  // Delay the divider stop
  always_ff @(posedge clk) begin
    divider_stop <= {divider_stop[2:0], !core_reset_n};
  end

  // Divide clk by two
  // The divider stops four cycles after the hub, so the slave has seen the hold on one axi_clk edge and dropped its readies.
  always_ff @(posedge clk) begin
    if (divider_stop[3]) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // Source of the generated clock axi_clk, forwarded on axil_aclk
  clock_buffer u_axi_clock_buffer (
    .clk_in  (divider),
    .clk_out (axil_aclk)
  );

  // Test clock multiplexers
  clock_mux u_axi_clock_mux (
    .clk0    (axil_aclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (axi_clock)
  );

  clock_mux u_tap_clock_mux (
    .clk0    (tck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (tap_clock)
  );

  // Keep the TAP out of reset in scan
  assign tap_reset_n = trst_n | test_mode;

  // Mark the clk edges that are not rising axi_clk edges
  // Registers read by the axi_clk domain change only on these edges, so the fixed-phase crossing has no same-edge race in simulation or silicon.
  assign phase_enable = divider || divider_stop[3];

  // Hold the register bus from the hub until eight axi_clk cycles after the restart
  // The count is loaded while the divider is stopped and runs out 15 clk cycles after the divider restarts.
  always_ff @(posedge clk) begin
    if (!core_reset_n || divider_stop != 4'd0) begin
      restart_count <= 4'd15;
    end else if (restart_count != 4'd0) begin
      restart_count <= restart_count - 4'd1;
    end
  end

  assign core_hold = restart_count != 4'd0;

  always_ff @(posedge clk) begin
    if (phase_enable) begin
      bus_core_hold <= core_hold;
    end
  end

  // Synchronize the register-bus reset on clk
  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_axil_reset_sync (
    .clk (clk),
    .d   (axil_rst_n),
    .q   (axil_pin_sync_n)
  );

  test_mux u_axil_reset_bypass (
    .in0    (axil_pin_sync_n),
    .in1    (axil_rst_n),
    .select (test_mode),
    .out    (axil_sync_n)
  );

  // Remember the register-bus reset while axi_clk is stopped
  // It is released only once the slave has been in reset on an edge outside the core hold, because axi_clk may not have run since.
  always_ff @(posedge clk) begin
    if (phase_enable) begin
      bus_reset <= !axil_sync_n || (bus_reset && !(reset_taken && !bus_core_hold));
    end
  end

  always_ff @(posedge axi_clock) begin
    reset_taken <= bus_reset;
  end

endmodule
