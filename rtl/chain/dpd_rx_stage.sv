// Receive bus register stage

module dpd_rx_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] rx_in_data,
  input  logic         rx_in_valid,
  output logic [255:0] rx_out_data,
  output logic         rx_out_valid
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_out_valid <= 1'b0;
    end else begin
      rx_out_valid <= rx_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_out_data <= rx_in_data;
  end

endmodule
