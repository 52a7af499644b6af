// Stream input register

module dpd_chain_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_d,
  input  logic [27:0] s_axis_tx_tdata,
  input  logic        s_axis_tx_tvalid,
  output logic        s_axis_tx_tready,
  output logic        x_valid,
  output logic [27:0] x_data
);

  logic accept;

  assign accept = s_axis_tx_tvalid && s_axis_tx_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tx_tready <= 1'b0;
      x_valid          <= 1'b0;
    end else begin
      s_axis_tx_tready <= ready_d;
      x_valid          <= accept;
    end
  end

  always_ff @(posedge clk) begin
    x_data <= s_axis_tx_tdata;
  end

endmodule
