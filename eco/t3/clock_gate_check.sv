// Clock gate activity check

package clock_gate_check_pkg;

  // Levels whose test pins are watched, and how many of them have scan_en or test_mode high
  int levels = 0;
  int testing_levels = 0;

endpackage

// Test pins of one level
module clock_gate_test_pins (
  input logic scan_en,
  input logic test_mode
);

  bit testing = 1'b0;

  function automatic void update();
    bit now_testing;
    now_testing = !(scan_en === 1'b0 && test_mode === 1'b0);
    if (now_testing != testing) begin
      if (now_testing) clock_gate_check_pkg::testing_levels++;
      else clock_gate_check_pkg::testing_levels--;
      testing = now_testing;
    end
  endfunction

  initial begin
    clock_gate_check_pkg::levels++;
    update();
  end

  always @(scan_en or test_mode) update();

endmodule

// One clock gate cell
// While no level has scan_en or test_mode high, the gated clock may rise only on an edge whose enable was high. The enable
// is sampled at the falling clock edge and again at the gated edge, and only an edge with both samples low fails, so an
// enable that changes in the same instant as a clock edge is never judged.
module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic enable_at_fall = 1'bx;
  int   quiet_cycles = 0;
  int   open_edges = 0;
  int   errors = 0;

  // Sample the enable and the test pins
  always @(negedge clk) begin
    enable_at_fall = enable;
    if (clock_gate_check_pkg::levels > 0 && clock_gate_check_pkg::testing_levels == 0) begin
      if (quiet_cycles < 2) quiet_cycles++;
    end else begin
      quiet_cycles = 0;
    end
  end

  // Judge each gated edge
  always @(posedge gated_clk) begin
    if ($realtime > 0 && clock_gate_check_pkg::levels == 0 && errors == 0) begin
      errors++;
      $error("clock gate check: %m: no level's test pins are watched, so no edge can be judged");
    end
    if (quiet_cycles >= 2 && clock_gate_check_pkg::testing_levels == 0
        && enable_at_fall === 1'b0 && enable === 1'b0) begin
      open_edges++;
      if (errors < 4) begin
        errors++;
        $error("clock gate check: %m: gated clock rose with the enable low at %0.3f ns (test enable %b, scan_en and test_mode low)",
               $realtime / 1ns, test_enable);
      end
    end
  end

  final begin
    if (open_edges > 0) $display("clock gate check: %m: %0d gated edges with the enable low", open_edges);
  end

endmodule

// Check the kit's clock gate that the RTL instantiates
bind ICGx1_ASAP7_75t_R clock_gate_check u_clock_gate_check (.clk (CLK), .enable (ENA), .test_enable (SE), .gated_clk (GCLK));
