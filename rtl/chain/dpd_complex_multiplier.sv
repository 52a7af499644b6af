// Complex gain multiplier

module dpd_complex_multiplier (
  input  logic        clk,
  input  logic [31:0] gain,
  input  logic [27:0] sample,
  output logic [61:0] product
);

  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [13:0] sample_i;
  logic signed [13:0] sample_q;

  // Partial products, named by gain part then sample part
  logic signed [23:0] ii_low;
  logic signed [22:0] ii_high;
  logic signed [23:0] qq_low;
  logic signed [22:0] qq_high;
  logic signed [23:0] iq_low;
  logic signed [22:0] iq_high;
  logic signed [23:0] qi_low;
  logic signed [22:0] qi_high;


  assign gain_i = gain[15:0];
  assign gain_q = gain[31:16];
  assign sample_i = sample[13:0];
  assign sample_q = sample[27:14];

  // Multiply by the low and high halves of the sample
  always_ff @(posedge clk) begin
    ii_low <= gain_i * signed'({1'b0, sample_i[6:0]});
    ii_high <= gain_i * signed'(sample_i[13:7]);
    qq_low <= gain_q * signed'({1'b0, sample_q[6:0]});
    qq_high <= gain_q * signed'(sample_q[13:7]);
    iq_low <= gain_i * signed'({1'b0, sample_q[6:0]});
    iq_high <= gain_i * signed'(sample_q[13:7]);
    qi_low <= gain_q * signed'({1'b0, sample_i[6:0]});
    qi_high <= gain_q * signed'(sample_i[13:7]);
  end

  // Sum the partial products into the real and imaginary parts
  always_ff @(posedge clk) begin
    product[30:0] <= (31'(ii_high) <<< 7) + 31'(ii_low) - (31'(qq_high) <<< 7) - 31'(qq_low);
    product[61:31] <= (31'(iq_high) <<< 7) + 31'(iq_low) + (31'(qi_high) <<< 7) + 31'(qi_low);
  end

endmodule
