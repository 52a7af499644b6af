// Shadow table read-modify-write

module dpd_shadow_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_valid,
  input  logic [5:0]  read_bin,
  input  logic        add_valid,
  input  logic [1:0]  history_valid,
  input  logic [63:0] step,
  output logic [5:0]  raddr_d,
  output logic        ren_d,
  input  logic [63:0] rdata_q,
  output logic [5:0]  waddr_d,
  output logic        wen_d,
  output logic [63:0] wdata_d
);

  logic [5:0]  macro_bin;
  logic [5:0]  compare_bin;
  logic [5:0]  add_bin;
  logic [2:0]  match;
  logic [3:0]  select;
  logic [63:0] base_word;
  logic [63:0] sum_word;

  // The last three sums, entry 0 the newest
  logic [5:0]  history_bin [2];
  logic [63:0] history_word [3];

  assign raddr_d = read_bin;
  assign ren_d = read_valid;

  // Carry the bin to the add
  always_ff @(posedge clk) begin
    macro_bin <= read_bin;
    compare_bin <= macro_bin;
    add_bin <= compare_bin;
  end

  // An update writes the macro three edges after it reads it, and a read on the edge of a write
  // returns old data, so a read misses the three updates issued just before it. Compare with those
  // three a cycle before the add, so that only a 4:1 multiplexer stands in front of it.
  assign match[0] = add_valid && add_bin == compare_bin;
  assign match[1] = history_valid[0] && history_bin[0] == compare_bin;
  assign match[2] = history_valid[1] && history_bin[1] == compare_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 4'b0001;
    end else begin
      select[0] <= match == 3'b000;
      select[1] <= match[0];
      select[2] <= match[1] && !match[0];
      select[3] <= match[2] && !match[1] && !match[0];
    end
  end

  // Take the newest copy of the entry
  assign base_word = ({64{select[0]}} & rdata_q)
                   | ({64{select[1]}} & history_word[0])
                   | ({64{select[2]}} & history_word[1])
                   | ({64{select[3]}} & history_word[2]);

  // Add gain and slope steps with saturation
  for (genvar k = 0; k < 4; k++) begin : g_field
    assign sum_word[k*16 +: 16] = add_saturated(base_word[k*16 +: 16], step[k*16 +: 16]);
  end

  // Shift the sums into the history
  always_ff @(posedge clk) begin
    history_word[0] <= sum_word;
    history_word[1] <= history_word[0];
    history_word[2] <= history_word[1];
    history_bin[0] <= add_bin;
    history_bin[1] <= history_bin[0];
  end

  assign waddr_d = add_bin;
  assign wen_d = add_valid;
  assign wdata_d = sum_word;

  function automatic logic [15:0] add_saturated(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] total;
    total = {left[15], left} + {right[15], right};
    if (total[16] == total[15]) begin
      return total[15:0];
    end
    return total[16] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
