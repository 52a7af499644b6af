// Test-mode multiplexer

module test_mux (
  input  logic in0,
  input  logic in1,
  input  logic select,
  output logic out
);

  logic select_n;

  // Keep named cells so that holding select low leaves no path from in1, which a merged gate can keep as a consensus term
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (in0),
    .A2 (select_n),
    .B1 (in1),
    .B2 (select),
    .Y  (out)
  );

endmodule
