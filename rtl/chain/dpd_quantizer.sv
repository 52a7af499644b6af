// Magnitude quantizer

module dpd_quantizer (
  input  logic        clk,
  input  logic [27:0] sample,
  input  logic [3:0]  mag_shift,
  output logic [5:0]  bin,
  output logic [9:0]  frac
);

  logic signed [13:0] sample_i;
  logic signed [13:0] sample_q;
  logic signed [21:0] square_i_low;
  logic signed [20:0] square_i_high;
  logic signed [21:0] square_q_low;
  logic signed [20:0] square_q_high;
  logic signed [27:0] power_sum;
  logic [27:0]        power;
  logic [27:0]        scaled;
  logic [15:0]        level;

  assign sample_i = sample[13:0];
  assign sample_q = sample[27:14];

  // Multiply each part by the low and high halves of itself
  always_ff @(posedge clk) begin
    square_i_low <= sample_i * signed'({1'b0, sample_i[6:0]});
    square_i_high <= sample_i * signed'(sample_i[13:7]);
    square_q_low <= sample_q * signed'({1'b0, sample_q[6:0]});
    square_q_high <= sample_q * signed'(sample_q[13:7]);
  end

  // Add the partial squares
  assign power_sum = (28'(square_i_high) <<< 7) + 28'(square_i_low) + (28'(square_q_high) <<< 7) + 28'(square_q_low);

  // Take the sum as unsigned, because full scale gives 2^27, the sign bit of a 28-bit signed word
  always_ff @(posedge clk) begin
    power <= power_sum;
  end

  // Scale and clamp to the top bin
  assign scaled = power >> mag_shift;
  assign level = (|scaled[27:16]) ? 16'hffff : scaled[15:0];

  assign bin = level[15:10];
  assign frac = level[9:0];

endmodule
