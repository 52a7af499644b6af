// Bin-update engine

module dpd_bin_update #(
  parameter int NUM_TAPS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   issue_enable,
  input  logic [4:0]             mu_shift,
  input  logic [3:0]             mag_shift,
  input  logic                   ref_valid,
  input  logic [27:0]            ref_data,
  input  logic                   fb_valid,
  input  logic [31:0]            fb_data,
  output logic [NUM_TAPS*6-1:0]  sh_raddr_d,
  output logic [NUM_TAPS-1:0]    sh_ren_d,
  input  logic [NUM_TAPS*64-1:0] sh_rdata_q,
  output logic [NUM_TAPS*6-1:0]  sh_waddr_d,
  output logic [NUM_TAPS-1:0]    sh_wen_d,
  output logic [NUM_TAPS*64-1:0] sh_wdata_d,
  output logic                   update_issued,
  output logic                   busy
);

  // Entry k is the update issued k cycles ago. Its read is presented at 3, its add is at 6,
  // and the macro writes it on the edge that moves it to 8.
  logic [8:0]         issue_valid;

  logic [27:0]        reference;
  logic [31:0]        feedback;
  logic signed [16:0] reference_i_wide;
  logic signed [16:0] reference_q_wide;
  logic signed [16:0] feedback_i_wide;
  logic signed [16:0] feedback_q_wide;
  logic [33:0]        error;
  logic [5:0]         bin_now;
  logic [9:0]         frac_now;

  // Reference delay lines, entry m holding sample n-m
  logic [27:0]        reference_tap [NUM_TAPS];
  logic [5:0]         bin_tap [NUM_TAPS];
  logic [9:0]         frac_tap [NUM_TAPS];

  logic [63:0]        step [NUM_TAPS];

  // Register the inputs and issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {issue_valid[7:0], issue_enable && ref_valid && fb_valid};
    end
  end

  always_ff @(posedge clk) begin
    reference <= ref_valid ? ref_data : '0;
    feedback <= fb_data;
  end

  assign update_issued = issue_valid[0];
  assign busy = |issue_valid[7:0];

  // Form the error against the feedback
  assign reference_i_wide = 17'(signed'(reference[13:0]));
  assign reference_q_wide = 17'(signed'(reference[27:14]));
  assign feedback_i_wide = 17'(signed'(feedback[15:0]));
  assign feedback_q_wide = 17'(signed'(feedback[31:16]));

  always_ff @(posedge clk) begin
    error[16:0] <= reference_i_wide - feedback_i_wide;
    error[33:17] <= reference_q_wide - feedback_q_wide;
  end

  dpd_quantizer u_quantizer (
    .clk       (clk),
    .sample    (reference),
    .mag_shift (mag_shift),
    .bin       (bin_now),
    .frac      (frac_now)
  );

  // Shift the reference lines every cycle, valid or not
  always_ff @(posedge clk) begin
    reference_tap[0] <= reference;
    bin_tap[0] <= bin_now;
    frac_tap[0] <= frac_now;
    for (int m = 1; m < NUM_TAPS; m++) begin
      reference_tap[m] <= reference_tap[m-1];
      bin_tap[m] <= bin_tap[m-1];
      frac_tap[m] <= frac_tap[m-1];
    end
  end

  // Update each tap's shadow table
  for (genvar m = 0; m < NUM_TAPS; m++) begin : g_tap
    dpd_update_term u_term (
      .clk       (clk),
      .error     (error),
      .reference (reference_tap[m]),
      .frac      (frac_tap[m]),
      .mu_shift  (mu_shift),
      .step      (step[m])
    );

    dpd_shadow_accumulator u_accumulator (
      .clk           (clk),
      .rst_n         (rst_n),
      .read_valid    (issue_valid[3]),
      .read_bin      (bin_tap[m]),
      .add_valid     (issue_valid[6]),
      .history_valid (issue_valid[8:7]),
      .step          (step[m]),
      .raddr_d       (sh_raddr_d[m*6 +: 6]),
      .ren_d         (sh_ren_d[m]),
      .rdata_q       (sh_rdata_q[m*64 +: 64]),
      .waddr_d       (sh_waddr_d[m*6 +: 6]),
      .wen_d         (sh_wen_d[m]),
      .wdata_d       (sh_wdata_d[m*64 +: 64])
    );
  end

endmodule
