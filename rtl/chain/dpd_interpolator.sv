// Gain interpolator

module dpd_interpolator (
  input  logic        clk,
  input  logic [63:0] entry,
  input  logic [9:0]  frac,
  output logic [31:0] gain
);

  logic signed [15:0] slope_i;
  logic signed [15:0] slope_q;
  logic signed [15:0] gain_i_base;
  logic signed [15:0] gain_q_base;
  logic signed [21:0] slope_i_low;
  logic signed [21:0] slope_i_high;
  logic signed [21:0] slope_q_low;
  logic signed [21:0] slope_q_high;
  logic [17:0]        total_i;
  logic [17:0]        total_q;

  assign slope_i = entry[47:32];
  assign slope_q = entry[63:48];

  // Multiply the slopes by each half of the fraction
  always_ff @(posedge clk) begin
    slope_i_low <= slope_i * signed'({1'b0, frac[4:0]});
    slope_i_high <= slope_i * signed'({1'b0, frac[9:5]});
    slope_q_low <= slope_q * signed'({1'b0, frac[4:0]});
    slope_q_high <= slope_q * signed'({1'b0, frac[9:5]});
    gain_i_base <= entry[15:0];
    gain_q_base <= entry[31:16];
  end

  // Add the gain scaled up by 2^10, so that one floor shift of the total gives gain + (frac * slope) >>> 10
  assign total_i = 18'(((28'(gain_i_base) <<< 10) + (28'(slope_i_high) <<< 5) + 28'(slope_i_low)) >>> 10);
  assign total_q = 18'(((28'(gain_q_base) <<< 10) + (28'(slope_q_high) <<< 5) + 28'(slope_q_low)) >>> 10);

  // Saturate and register
  always_ff @(posedge clk) begin
    gain[15:0] <= saturate(total_i);
    gain[31:16] <= saturate(total_q);
  end

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
