// Shadow to live table copy

module dpd_commit_sequencer #(
  parameter int NUM_TAPS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [NUM_TAPS*64-1:0] shadow_rdata_q,
  output logic                   busy,
  output logic                   reading,
  output logic [5:0]             shadow_raddr_d,
  output logic [NUM_TAPS*6-1:0]  live_waddr_d,
  output logic [NUM_TAPS-1:0]    live_wen_d,
  output logic [NUM_TAPS*64-1:0] live_wdata_d,
  output logic                   last_write
);

  logic [5:0] bin;
  logic [2:0] valid_pipe;
  logic [5:0] bin_pipe [3];

  // Read one bin per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      bin     <= 6'd0;
    end else if (start) begin
      reading <= 1'b1;
      bin     <= 6'd0;
    end else if (reading) begin
      reading <= bin != 6'd63;
      bin     <= bin + 6'd1;
    end
  end

  assign shadow_raddr_d = bin;

  // Follow each read to its read-data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 3'b000;
    end else begin
      valid_pipe <= {valid_pipe[1:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    bin_pipe[0] <= bin;
    bin_pipe[1] <= bin_pipe[0];
    bin_pipe[2] <= bin_pipe[1];
  end

  // Write every live table from the shadow read data
  assign live_waddr_d = {NUM_TAPS{bin_pipe[2]}};
  assign live_wen_d   = {NUM_TAPS{valid_pipe[2]}};
  assign live_wdata_d = shadow_rdata_q;
  assign last_write   = valid_pipe[2] && (bin_pipe[2] == 6'd63);

  assign busy = start || reading || (valid_pipe != 3'b000);

endmodule
