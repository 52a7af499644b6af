// Memory BIST controller

module bist_controller #(
  parameter int MACROS = dpd_pkg::DPD_NUM_MACROS,
  parameter int CHAINS = dpd_pkg::DPD_NUM_CHAINS,
  parameter int TOTAL = CHAINS * MACROS
) (
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  start_toggle,
  input  logic                  start_armed,
  input  logic [TOTAL-1:0]      start_mask,
  output logic [TOTAL-1:0]      bist_start,
  input  logic [TOTAL-1:0]      chain_done,
  input  logic [TOTAL-1:0]      chain_fail,
  input  logic [CHAINS-1:0]     chain_refused,
  output logic [2*TOTAL+CHAINS-1:0] status
);

  logic              toggle_sync;
  logic              toggle_seen;
  logic              start_edge;
  logic [CHAINS-1:0] chain_started;
  logic [TOTAL-1:0]  done_hub;
  logic [TOTAL-1:0]  fail_hub;
  logic [CHAINS-1:0] refused_hub;
  logic [TOTAL-1:0]  done_delay;
  logic [TOTAL-1:0]  status_done;
  logic [TOTAL-1:0]  status_fail;
  logic [CHAINS-1:0] status_refused;

  // Synchronize the start request from the TAP
  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_start_sync (
    .clk (clk),
    .d   (start_toggle),
    .q   (toggle_sync)
  );

  // Track the toggle through the core reset too, so that a request seen during reset is dropped, not replayed
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign start_edge = toggle_sync != toggle_seen;

  // Capture the mask on the synchronized edge
  // The TAP holds the mask and start_armed for at least one tck period after the toggle, far longer than the synchronizer takes.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bist_start <= '0;
    end else if (start_edge) begin
      bist_start <= start_armed ? start_mask : '0;
    end else begin
      bist_start <= '0;
    end
  end

  // Hub stage of the status spine
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_hub <= '0;
      fail_hub <= '0;
      refused_hub <= '0;
    end else begin
      done_hub <= chain_done;
      fail_hub <= chain_fail;
      refused_hub <= chain_refused;
    end
  end

  // Order done and fail for the synchronizers
  // Done rises a cycle after fail has settled and falls a cycle before fail is cleared, so a tck sample never pairs a new done with an old fail.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_delay <= '0;
      status_done <= '0;
      status_fail <= '0;
    end else begin
      done_delay <= done_hub;
      status_done <= done_hub & done_delay;
      status_fail <= (done_hub & fail_hub) | (status_done & status_fail);
    end
  end

  // Keep refused per chain until the next start sent to that chain
  always_comb begin
    for (int k = 0; k < CHAINS; k++) begin
      chain_started[k] = |bist_start[k*MACROS +: MACROS];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_refused <= '0;
    end else begin
      status_refused <= (status_refused & ~chain_started) | refused_hub;
    end
  end

  assign status = {status_refused, status_fail, status_done};

endmodule
