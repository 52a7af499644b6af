// LMS update term

module dpd_update_term (
  input  logic        clk,
  input  logic [33:0] error,
  input  logic [27:0] reference,
  input  logic [9:0]  frac,      // two cycles after error and reference
  input  logic [4:0]  mu_shift,
  output logic [63:0] step
);

  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic signed [13:0] reference_i;
  logic signed [13:0] reference_q;

  // Partial products, named by error part then reference part
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [24:0] qi_low;
  logic signed [23:0] qi_high;
  logic signed [24:0] iq_low;
  logic signed [23:0] iq_high;


  logic signed [31:0] correlation_i;
  logic signed [31:0] correlation_q;
  logic signed [31:0] scaled_i;
  logic signed [31:0] scaled_q;
  logic [9:0]         frac_delayed;
  logic signed [15:0] gain_step_i;
  logic signed [15:0] gain_step_q;
  logic signed [15:0] gain_step_i_held;
  logic signed [15:0] gain_step_q_held;
  logic signed [21:0] slope_i_low;
  logic signed [21:0] slope_i_high;
  logic signed [21:0] slope_q_low;
  logic signed [21:0] slope_q_high;
  logic [15:0]        slope_step_i;
  logic [15:0]        slope_step_q;

  assign error_i = error[16:0];
  assign error_q = error[33:17];
  assign reference_i = reference[13:0];
  assign reference_q = reference[27:14];

  // Multiply the error by each half of the reference
  always_ff @(posedge clk) begin
    ii_low <= error_i * signed'({1'b0, reference_i[6:0]});
    ii_high <= error_i * signed'(reference_i[13:7]);
    qq_low <= error_q * signed'({1'b0, reference_q[6:0]});
    qq_high <= error_q * signed'(reference_q[13:7]);
    qi_low <= error_q * signed'({1'b0, reference_i[6:0]});
    qi_high <= error_q * signed'(reference_i[13:7]);
    iq_low <= error_i * signed'({1'b0, reference_q[6:0]});
    iq_high <= error_i * signed'(reference_q[13:7]);
  end

  // Form e times the conjugate of the reference
  always_ff @(posedge clk) begin
    correlation_i <= (32'(ii_high) <<< 7) + 32'(ii_low) + (32'(qq_high) <<< 7) + 32'(qq_low);
    correlation_q <= (32'(qi_high) <<< 7) + 32'(qi_low) - (32'(iq_high) <<< 7) - 32'(iq_low);
  end

  // Scale by the step size and saturate
  assign scaled_i = correlation_i >>> mu_shift;
  assign scaled_q = correlation_q >>> mu_shift;

  always_ff @(posedge clk) begin
    gain_step_i <= saturate(scaled_i);
    gain_step_q <= saturate(scaled_q);
    frac_delayed <= frac;
  end

  // Multiply the gain step by each half of the fraction
  always_ff @(posedge clk) begin
    slope_i_low <= gain_step_i * signed'({1'b0, frac_delayed[4:0]});
    slope_i_high <= gain_step_i * signed'({1'b0, frac_delayed[9:5]});
    slope_q_low <= gain_step_q * signed'({1'b0, frac_delayed[4:0]});
    slope_q_high <= gain_step_q * signed'({1'b0, frac_delayed[9:5]});
    gain_step_i_held <= gain_step_i;
    gain_step_q_held <= gain_step_q;
  end

  // Sum and scale the slope step
  assign slope_step_i = 16'(((26'(slope_i_high) <<< 5) + 26'(slope_i_low)) >>> 10);
  assign slope_step_q = 16'(((26'(slope_q_high) <<< 5) + 26'(slope_q_low)) >>> 10);

  always_ff @(posedge clk) begin
    step[15:0] <= gain_step_i_held;
    step[31:16] <= gain_step_q_held;
    step[47:32] <= slope_step_i;
    step[63:48] <= slope_step_q;
  end

  function automatic logic [15:0] saturate(input logic [31:0] value);
    if (value[31:15] == '0 || value[31:15] == '1) begin
      return value[15:0];
    end
    return value[31] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
