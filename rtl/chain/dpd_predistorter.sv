// Memory-tap predistorter

module dpd_predistorter #(
  parameter int NUM_TAPS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   x_valid,
  input  logic [27:0]            x_data,
  input  logic [3:0]             mag_shift,
  input  logic                   tables_valid,
  output logic [NUM_TAPS*6-1:0]  live_raddr_d,
  output logic [NUM_TAPS-1:0]    live_ren_d,
  input  logic [NUM_TAPS*64-1:0] live_rdata_q,
  output logic                   m_axis_dac_tvalid,
  output logic [31:0]            m_axis_dac_tdata,
  output logic                   busy
);

  // Two guard bits keep the tap sum from wrapping for up to four taps
  localparam int SUM_WIDTH = 33;

  logic [11:1]       sample_valid;
  logic [10:3]       sample_tables_valid;
  logic [27:0]       sample_e1;
  logic [27:0]       sample_e2;
  logic [27:0]       sample_e3;
  logic [27:0]       sample_e4;
  logic [27:0]       sample_e5;
  logic [27:0]       sample_e6;
  logic [5:0]        level_bin;
  logic [9:0]        level_frac;
  logic [5:0]        bin_e2;
  logic [9:0]        frac_e2;
  logic [9:0]        frac_e3;
  logic [9:0]        frac_e4;
  logic              read_enable;

  // Tap delay lines, entry m holding sample n-m
  logic [5:0]        bin_line [NUM_TAPS-1];
  logic [9:0]        frac_tap [NUM_TAPS];
  logic [27:0]       sample_tap [NUM_TAPS];

  logic [31:0]       gain_e7 [NUM_TAPS];
  logic [61:0]       product_e9 [NUM_TAPS];
  logic signed [SUM_WIDTH-1:0] tap_sum_i;
  logic signed [SUM_WIDTH-1:0] tap_sum_q;
  logic signed [SUM_WIDTH-1:0] sum_i_e10;
  logic signed [SUM_WIDTH-1:0] sum_q_e10;
  logic [SUM_WIDTH-13:0] rounded_i;
  logic [SUM_WIDTH-13:0] rounded_q;

  // Track sample and table validity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= '0;
      sample_tables_valid <= '0;
      m_axis_dac_tvalid <= 1'b0;
    end else begin
      sample_valid <= {sample_valid[10:1], x_valid};
      sample_tables_valid <= {sample_tables_valid[9:3], tables_valid};
      m_axis_dac_tvalid <= sample_valid[10] && sample_tables_valid[10];
    end
  end

  assign busy = |sample_valid;

  dpd_quantizer u_quantizer (
    .clk       (clk),
    .sample    (x_data),
    .mag_shift (mag_shift),
    .bin       (level_bin),
    .frac      (level_frac)
  );

  // A cycle without a sample enters the taps as zero, with bin 0 and fraction 0. The quantizer
  // output is masked rather than its input, to keep the mask out of the first multiplier stage.
  assign bin_e2 = sample_valid[2] ? level_bin : '0;
  assign frac_e2 = sample_valid[2] ? level_frac : '0;

  // Carry the sample to the tap line
  always_ff @(posedge clk) begin
    sample_e1 <= x_valid ? x_data : '0;
    sample_e2 <= sample_e1;
    sample_e3 <= sample_e2;
    sample_e4 <= sample_e3;
    sample_e5 <= sample_e4;
    sample_e6 <= sample_e5;
    frac_e3 <= frac_e2;
    frac_e4 <= frac_e3;
  end

  // Shift the tap lines every cycle
  always_ff @(posedge clk) begin
    bin_line[0] <= bin_e2;
    frac_tap[0] <= frac_e4;
    sample_tap[0] <= sample_e6;
    for (int m = 1; m < NUM_TAPS; m++) begin
      frac_tap[m] <= frac_tap[m-1];
      sample_tap[m] <= sample_tap[m-1];
    end
    for (int m = 1; m < NUM_TAPS - 1; m++) begin
      bin_line[m] <= bin_line[m-1];
    end
  end

  // Address every tap's live table in the same cycle
  always_comb begin
    live_raddr_d[5:0] = bin_e2;
    for (int m = 1; m < NUM_TAPS; m++) begin
      live_raddr_d[m*6 +: 6] = bin_line[m-1];
    end
  end

  // Read while any sample that uses this read is valid
  assign read_enable = |sample_valid[NUM_TAPS+1:2];
  assign live_ren_d = {NUM_TAPS{read_enable}};

  // Interpolate and multiply each tap
  for (genvar m = 0; m < NUM_TAPS; m++) begin : g_tap
    dpd_interpolator u_interpolator (
      .clk   (clk),
      .entry (live_rdata_q[m*64 +: 64]),
      .frac  (frac_tap[m]),
      .gain  (gain_e7[m])
    );

    dpd_complex_multiplier u_multiplier (
      .clk     (clk),
      .gain    (gain_e7[m]),
      .sample  (sample_tap[m]),
      .product (product_e9[m])
    );
  end

  // Sum the taps
  always_comb begin
    tap_sum_i = '0;
    tap_sum_q = '0;
    for (int m = 0; m < NUM_TAPS; m++) begin
      tap_sum_i = tap_sum_i + SUM_WIDTH'(signed'(product_e9[m][30:0]));
      tap_sum_q = tap_sum_q + SUM_WIDTH'(signed'(product_e9[m][61:31]));
    end
  end

  always_ff @(posedge clk) begin
    sum_i_e10 <= tap_sum_i;
    sum_q_e10 <= tap_sum_q;
  end

  // Round, saturate and register the output
  assign rounded_i = (SUM_WIDTH-12)'((sum_i_e10 + SUM_WIDTH'(2048)) >>> 12);
  assign rounded_q = (SUM_WIDTH-12)'((sum_q_e10 + SUM_WIDTH'(2048)) >>> 12);

  always_ff @(posedge clk) begin
    m_axis_dac_tdata[15:0] <= saturate(rounded_i);
    m_axis_dac_tdata[31:16] <= saturate(rounded_q);
  end

  function automatic logic [15:0] saturate(input logic [SUM_WIDTH-13:0] value);
    if (value[SUM_WIDTH-13:15] == '0 || value[SUM_WIDTH-13:15] == '1) begin
      return value[15:0];
    end
    return value[SUM_WIDTH-13] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
