// Reference delay and feedback registers

module dpd_loop_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        x_valid,
  input  logic [27:0] x_data,
  input  logic [8:0]  loop_delay,
  input  logic        restart,
  input  logic        fb_valid,
  input  logic [31:0] fb_data,
  output logic [6:0]  raddr_d,
  output logic        ren_d,
  output logic [6:0]  waddr_d,
  output logic        wen_d,
  output logic [63:0] wdata_d,
  input  logic [63:0] rdata_q,
  output logic        ref_valid_q,
  output logic [27:0] ref_data_q,
  output logic        fb_valid_q,
  output logic [31:0] fb_data_q
);

  // Count sample positions
  logic [7:0] write_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position <= 8'd0;
    end else begin
      write_position <= write_position + 8'd1;
    end
  end

  // Pack two samples a word
  // The even position waits in the holding register and is written with the odd one.
  logic [28:0] holding;

  always_ff @(posedge clk) begin
    if (!write_position[0]) begin
      holding <= {x_valid, x_data};
    end
  end

  assign waddr_d = write_position[7:1];
  assign wen_d   = write_position[0];
  assign wdata_d = {6'd0, x_valid, x_data, holding};

  // Read the word of the sample due in four cycles
  // A sample enters the holding register, the port register and the macro before it can be read,
  // so a delay below 6 would read a word before its write.
  logic [7:0] read_position;

  assign read_position = write_position + 8'd4 - loop_delay[7:0];
  assign raddr_d       = read_position[7:1];
  assign ren_d         = !read_position[0];

  // Mark the output valid once the memory has refilled
  logic [7:0] fill_count;
  logic       filled;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fill_count <= 8'd0;
    end else if (fill_count != 8'hFF) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  assign filled = {1'b0, fill_count} >= (loop_delay - 9'd1);

  // Select the sample of this cycle from the word
  logic [28:0] sample;
  logic        sample_valid;

  assign sample       = read_position[0] ? rdata_q[28:0] : rdata_q[57:29];
  assign sample_valid = sample[28] && filled && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid_q <= 1'b0;
      fb_valid_q  <= 1'b0;
    end else begin
      ref_valid_q <= sample_valid;
      fb_valid_q  <= fb_valid;
    end
  end

  always_ff @(posedge clk) begin
    ref_data_q <= sample[27:0];
    fb_data_q  <= fb_data;
  end

endmodule
