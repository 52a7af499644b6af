// Feedback aligner

module feedback_aligner #(
  parameter int CHAINS = dpd_pkg::DPD_NUM_CHAINS
) (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              core_sync_n,
  input  logic [31:0]       s_axis_obs_tdata,
  input  logic              s_axis_obs_tvalid,
  output logic              s_axis_obs_tready,
  input  logic [7:0]        align_frac,
  input  logic [15:0]       align_gain_i,
  input  logic [15:0]       align_gain_q,
  input  logic              train_enable,
  input  logic [2:0]        train_select,
  output logic [CHAINS-1:0] fb_valid,
  output logic [31:0]       fb_data
);

  logic               accept;
  logic [4:0]         valid;
  logic signed [15:0] current_i;
  logic signed [15:0] current_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic [7:0]         frac;
  logic [8:0]         weight;
  logic signed [20:0] current_low_i;
  logic signed [20:0] current_low_q;
  logic signed [19:0] current_high_i;
  logic signed [19:0] current_high_q;
  logic signed [19:0] previous_low_i;
  logic signed [19:0] previous_low_q;
  logic signed [19:0] previous_high_i;
  logic signed [19:0] previous_high_q;
  logic signed [23:0] delayed_sum_i;
  logic signed [23:0] delayed_sum_q;
  logic signed [15:0] delayed_i;
  logic signed [15:0] delayed_q;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic signed [17:0] gain_i_triple;
  logic signed [17:0] gain_q_triple;
  logic signed [16:0] gain_i_negative;
  logic signed [16:0] gain_q_negative;
  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] qi_high;
  logic signed [32:0] rotated_sum_i;
  logic signed [32:0] rotated_sum_q;
  logic [16:0]        rotated_i;
  logic [16:0]        rotated_q;
  logic [CHAINS-1:0]  aligned_valid;
  logic [15:0]        aligned_i;
  logic [15:0]        aligned_q;
  logic [CHAINS-1:0]  output_valid;
  logic [31:0]        output_data;

  // Accept samples except while the core is in reset
  // Ready follows the synchronizer output, one cycle ahead of the hub, so that no sample is taken by a register in reset.
  always_ff @(posedge clk) begin
    s_axis_obs_tready <= core_sync_n;
  end

  assign accept = s_axis_obs_tvalid && s_axis_obs_tready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], accept};
    end
  end

  // Register the sample and keep the one before it
  always_ff @(posedge clk) begin
    current_i <= accept ? $signed(s_axis_obs_tdata[15:0]) : 16'sd0;
    current_q <= accept ? $signed(s_axis_obs_tdata[31:16]) : 16'sd0;
    previous_i <= current_i;
    previous_q <= current_q;
  end

  // Keep ALIGN_FRAC and 256 - ALIGN_FRAC ready as the weights of the two samples
  always_ff @(posedge clk) begin
    frac <= align_frac;
    weight <= 9'd256 - {1'b0, align_frac};
  end

  // Interpolate, stage one: partial products over the halves of each weight
  always_ff @(posedge clk) begin
    current_low_i <= current_i * $signed({1'b0, weight[4:0]});
    current_low_q <= current_q * $signed({1'b0, weight[4:0]});
    current_high_i <= current_i * $signed({1'b0, weight[8:5]});
    current_high_q <= current_q * $signed({1'b0, weight[8:5]});
    previous_low_i <= previous_i * $signed({1'b0, frac[3:0]});
    previous_low_q <= previous_q * $signed({1'b0, frac[3:0]});
    previous_high_i <= previous_i * $signed({1'b0, frac[7:4]});
    previous_high_q <= previous_q * $signed({1'b0, frac[7:4]});
  end

  // Interpolate, stage two: sum and drop the eight fraction bits
  assign delayed_sum_i = 24'(current_low_i) + (24'(current_high_i) <<< 5) + 24'(previous_low_i) + (24'(previous_high_i) <<< 4);
  assign delayed_sum_q = 24'(current_low_q) + (24'(current_high_q) <<< 5) + 24'(previous_low_q) + (24'(previous_high_q) <<< 4);

  always_ff @(posedge clk) begin
    delayed_i <= delayed_sum_i[23:8];
    delayed_q <= delayed_sum_q[23:8];
  end

  // Keep the gain multiples for the rotation ready
  // The gain is static, so 3g and -g are registered here rather than formed inside each product.
  always_ff @(posedge clk) begin
    gain_i <= $signed(align_gain_i);
    gain_q <= $signed(align_gain_q);
    gain_i_triple <= (18'($signed(align_gain_i)) <<< 1) + 18'($signed(align_gain_i));
    gain_q_triple <= (18'($signed(align_gain_q)) <<< 1) + 18'($signed(align_gain_q));
    gain_i_negative <= -17'($signed(align_gain_i));
    gain_q_negative <= -17'($signed(align_gain_q));
  end

  // Rotate, stage one: gain times the low and high bytes of the sample
  // Each byte is taken two bits at a time against the gain multiples, so a product has four rows instead of eight.
  // The names give the gain component first and the sample component second.
  always_ff @(posedge clk) begin
    ii_low <= byte_product(delayed_i[7:0], 1'b0, gain_i, gain_i_triple, gain_i_negative);
    ii_high <= byte_product(delayed_i[15:8], 1'b1, gain_i, gain_i_triple, gain_i_negative);
    qq_low <= byte_product(delayed_q[7:0], 1'b0, gain_q, gain_q_triple, gain_q_negative);
    qq_high <= byte_product(delayed_q[15:8], 1'b1, gain_q, gain_q_triple, gain_q_negative);
    iq_low <= byte_product(delayed_q[7:0], 1'b0, gain_i, gain_i_triple, gain_i_negative);
    iq_high <= byte_product(delayed_q[15:8], 1'b1, gain_i, gain_i_triple, gain_i_negative);
    qi_low <= byte_product(delayed_i[7:0], 1'b0, gain_q, gain_q_triple, gain_q_negative);
    qi_high <= byte_product(delayed_i[15:8], 1'b1, gain_q, gain_q_triple, gain_q_negative);
  end

  // Rotate, stage two: complex sum, keeping the bits above the 16 fraction bits
  assign rotated_sum_i = (33'(ii_high) <<< 8) + 33'(ii_low) - (33'(qq_high) <<< 8) - 33'(qq_low);
  assign rotated_sum_q = (33'(iq_high) <<< 8) + 33'(iq_low) + (33'(qi_high) <<< 8) + 33'(qi_low);

  always_ff @(posedge clk) begin
    rotated_i <= rotated_sum_i[32:16];
    rotated_q <= rotated_sum_q[32:16];
  end

  // Saturate and select the trained chain
  always_comb begin
    for (int k = 0; k < CHAINS; k++) begin
      aligned_valid[k] = valid[4] && train_enable && train_select == 3'(k);
    end
  end

  assign aligned_i = saturate(rotated_i);
  assign aligned_q = saturate(rotated_q);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      output_valid <= '0;
    end else begin
      output_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    output_data <= {aligned_q, aligned_i};
  end

  // Hub stage of the feedback spine
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fb_valid <= '0;
    end else begin
      fb_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    fb_data <= output_data;
  end

  // Select one row: the digit's multiple of the gain
  // The top digit of a signed byte weighs -2, so its codes 2 and 3 give -2g and -g.
  function automatic logic signed [17:0] gain_row(
    input logic [1:0]         digit,
    input logic               top,
    input logic signed [15:0] single,
    input logic signed [17:0] triple,
    input logic signed [16:0] negative
  );
    case ({top, digit})
      3'b001, 3'b101: return 18'(single);
      3'b010: return 18'(single) <<< 1;
      3'b011: return triple;
      3'b110: return 18'(negative) <<< 1;
      3'b111: return 18'(negative);
      default: return 18'sd0;
    endcase
  endfunction

  // Sum the four rows of one byte
  function automatic logic signed [23:0] byte_product(
    input logic [7:0]         sample_byte,
    input logic               signed_byte,
    input logic signed [15:0] single,
    input logic signed [17:0] triple,
    input logic signed [16:0] negative
  );
    logic signed [23:0] sum;
    sum = '0;
    for (int j = 0; j < 4; j++) begin
      sum = sum + (24'(gain_row(sample_byte[2*j +: 2], signed_byte && j == 3, single, triple, negative)) <<< (2 * j));
    end
    return sum;
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{!value[16]}}};
    end
    return value[15:0];
  endfunction

endmodule
