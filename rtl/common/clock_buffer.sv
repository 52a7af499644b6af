// Clock buffer at a generated-clock source

module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  // Keep a named cell here so that the generated clock has a fixed source pin
  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
