// Static clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select is a mode pin that never changes while either clock runs
  assign clk_out = select ? clk1 : clk0;

endmodule
